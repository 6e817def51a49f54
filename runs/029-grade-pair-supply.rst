Run 029: the grade's pair, its clock port buffer's supply and its sign-off
==========================================================================

A clean ``make signoff`` of release 1.9 (commit 2326072) failed two items of
``mbc_pair_1g2`` that signoff/pending does not cover::

    mbc_pair_1g2:ir:drop/VDD: 0.69757 % (at most 0.5), 4.88 mV at clk_port_buffer1 (217.35, 322.11)
    mbc_pair_1g2:record:setup_slack_ns: -0.24376, recorded as -0.26928 (within 0.0167)

This run repeats both on a fresh build of that commit, mends the first, and
signs the grade and its pair off again, the pair with ``--record``, and then
the derivative and its pair, whose record was also release 1.7's. Every
build here ran at the default NUM_CORES of 4.

The drop
--------

Sign-off's ``power`` and ``ir`` alone on the grade's pair of commit 2326072
gave the same figures: VDD 0.698 % (4.88 mV) and VSS 0.449 % (3.14 mV), both
at ``clk_port_buffer1``. That buffer is the pair's own clock port buffer, a
BUFx12f placed below the ``clk`` pin at the seam (lower left 216.864,
322.110 µm), which drives the two clock leaf buffers of the pair's tree. On
the workload it draws 18.6 µW (8.0 internal, 10.5 switching), the largest of
the pair's own cells. The north margin's M1 and M2 rails reach the M9 supply
pins only through the stacks under the M9 straps, which stand at 223.56 µm
(VSS) and 226.76 µm (VDD) near the seam, so the buffer's VDD current ran
about 9 µm along an 18 nm rail. The base pair's buffer stands at the same
place and draws 14.7 µW at 1.0 GHz, and drops 0.38 %.

The copies' M9 pins are the pair's supply pins over their whole length and
the ideal supply of the analysis, so the copies' own power does not enter
this figure.

The mend (commit 1258676): a setting ``PAIR_BUFFERS_AT_STRAPS`` in the pair's
floorplan names the ports whose buffer is centred in the gap between the VSS
and VDD straps of M9 nearest the pin, set on its row's site grid and held
there (FIRM), since the placer had drawn the buffer back to its pins' centre
in a first try. The grade's pair names ``clk``; the other pairs are built as
before.

=================================  ==========================  ==========================
figure (grade's pair)              below the pin (2326072)     between straps (1258676)
=================================  ==========================  ==========================
clock port buffer, lower left      216.864, 322.110 µm         224.694, 321.570 µm
drop, VDD                          0.698 %, clk_port_buffer1   0.318 %, clock leaf buffer
                                                               west (139.86, 317.79)
drop, VSS                          0.449 %, clk_port_buffer1   0.277 %, clock leaf buffer
                                                               east (284.63, 317.52)
the buffer's own drop, VDD / VSS   4.88 / 3.14 mV              1.46 / 1.64 mV
the buffer's power                 18.6 µW                     18.4 µW
=================================  ==========================  ==========================

.. image:: 029-pair-margin-before.png

.. image:: 029-pair-margin.png

The north margin from 208 to 236 µm, at commit 2326072 (first picture) and
at commit 1258676 (second), drawn by flow/pair/margin_image.tcl (``make
1g2-pair-margin-image``) with M9 hidden: the short blue marks are the stacks
under the VSS strap (left) and the VDD strap (right), and the buffer is the
outlined cell, first at 217 µm and then between the stacks.

The other pairs, with sign-off's ``power`` and ``ir`` alone on this
session's builds: the base pair 0.383 % on VDD and 0.356 % on VSS, and the
derivative's 0.355 % and 0.316 %, each at its clock port buffer.

The record
----------

runs/signoff.csv held the grade's pair at release 1.7's figures (run 026),
because release 1.9's sign-off of that pair was not run (run 028). Release
1.9's layout gave -0.24376 ns of setup, outside the record's 2 % of the
period. The pair's setup and hold figures are those of its 'tool:' row, port
budgets counted from the pair's clock port.

Flat timing
-----------

``make 1g2-check_seam`` on the mended pair passes every session in func and
shift at SS, TT and FF. Worst input hold +13.5 ps at FF, output setup
+58.0 ps at SS, input setup +8.9 ps at SS (north inputs), resets +38.1 ps at
SS, seam hold +83.8 ps at FF.

Sign-off
--------

Each in a worktree, one at a time: the grade and its pair at commit
1258676, the derivative at 1258676 and its pair at 26d6219 (neither changes
the derivative):

================  ===============  ================================================================
configuration     verdict          notes (run 029)
================  ===============  ================================================================
``mbc_1g2``       SIGNOFF PASS     31 passed, ``record`` among them; setup +14.7 ps SS, hold
                                   +8.9 ps FF, 93.57 mW, IR 1.23 %: run 028's figures
``mbc_pair_1g2``  SIGNOFF OPEN     27 passed; open: slack ('tool:' row), with ``--record``;
                                   output setup -246.0 ps SS, input hold -237.2 ps SS;
                                   IR 0.318 / 0.277 %; 187.33 mW; mutants 27 of 30, 18 of 20
``mbc_r4``        SIGNOFF PASS     30 passed, ``record`` among them; setup +23.8 ps SS, hold
                                   +7.4 ps FF, 98.04 mW: run 028's figures
``mbc_pair_r4``   SIGNOFF OPEN     28 passed without ``--record`` (``record`` within 16.5 of
                                   20 ps on setup), then 27 with it; open: slack ('tool:' row);
                                   output setup -268.4 ps SS, input hold -245.5 ps SS; IR
                                   0.355 / 0.316 %; 196.23 mW; mutants 26 of 30, 18 of 20
================  ===============  ================================================================

Excerpt of ``mbc_pair_1g2``'s log::

    PASS  ir           2 of 2 items passed, 510 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN mbc_pair_1g2 (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, goals, faults, record

The grade's pair's draw left 20 (``fill_count`` stuck at 0 under an east
fill's grant), 27 (a bit of ``mix_product`` stuck at 0), 31 (``complete[2]``
stuck at 0 in the row-done compare) and control mutants 104 (``stage_halves``
bit inverted) and 105 (the east copy's ``rebase`` inverted). The derivative's
pair's left 2 (the west copy's writer term ``pending[e] && !stopping &&
own_valid[0]`` stuck at 0), 11
(``~shift_hold`` stuck at 1 at an SRAM's read enable), 27 (bit 0 of the
``fid`` distance stuck at 0 in ``match``), 28 (bit 0 of the mix's weighted
difference stuck at 0) and control mutants 95 (the scheduler's ``reading``
stuck at 0 in its busy term) and 100 (``!merge_waits`` inverted). None has a
case or a written reason from this run.

``make r4-check_seam`` passes every session, with run 028's figures (input
hold +12.7 ps FF, output setup +29.2 ps SS, resets +39.3 ps SS).

Not done here
-------------

* The base, ECO 1 and derivative pairs keep the buffer below the pin. The
  base and ECO 1 pairs' layouts and sign-offs are run 028's; they were not
  signed off again here.
* ``make ci`` ran in a clean clone of commit 26d6219 at NUM_CORES=4: 20 of 20
  steps passed.
* A whole ``make signoff`` was not run; each configuration it touches here
  was built and signed off on its own as above.
