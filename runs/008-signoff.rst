Run 008: the block signed off, the pair's open items closed but one
===================================================================

The block was rebuilt from the frozen RTL and outline at 8 threads (``make final views``)
and came out with the same figures as run 007. Its bench gained a check in the ``lag``
run, and ``signoff run signoff/mbc.toml`` then passed every check at commit d11a4f5::

    PASS  slack        42 of 42 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS mbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run before it, at commit 193e585 with ``--record``, wrote runs/signoff.csv and failed
only on the pending row of the record, which was then removed.

Block
-----

=============================  ===============  ===============
figure                         run 007          run 008
=============================  ===============  ===============
setup slack, SS                +34.0 ps         +34.0 ps
hold slack, FF                 +7.4 ps          +7.4 ps
clock skew (sign-off)          --               29.5 ps
mutants, all / control         29/30, 19/20     29/30, 20/20
lines / branches covered       --               100 % / 98.9 %
IR drop                        --               1.02 %
power                          77.6 mW          77.6 mW
placed cells / area            --               58,663 / 9,129 um2
=============================  ===============  ===============

Mutant 90 (``u_writer.part_done`` counting on while idle) is now caught. It only shows
when the scheduler waits for a row and no more input comes, so the ``lag`` run ends with
a pass that delivers a row at a time and holds reference A back for one turn of the
6-bit count. The new check failed on the mutant (``BENCH FAIL vector 7680 still waits``).
The same fault in the other three parts of a row is not caught by it.

Mutant 10 survives: it ties the test enable of one clock gate (``u_gather_b``) high, and
that pin already follows ``test_mode``. With ``test_mode`` low the extra loads copy values
that the registers already hold, and with it high the mutant changes nothing. We found
no defined behaviour at the ports that tells it apart.

Own checks on this layout, all passing, with the same figures as run 007:

================================  ==========================  ======
check                             result                      limit
================================  ==========================  ======
clock insertion, SS (max)         296.3 ps                    350 ps
clock skew, SS / FF               31.1 ps / 21.6 ps           80 ps
port registers from mean, SS      13.7 ps                     50 ps
SLVT share                        4.68 %                      28 %
Liberty against layout, SS/TT/FF  0.71 / 0.67 / 0.54 ps       5 ps
scan shift, 16 chains             16 passed
================================  ==========================  ======

Pair
----

Four of run 007's five open items were fixed:

* Seam nets. The router leaves abutted pins without a wire, so extraction gave 177 nets
  no parasitics. A short wire on the pins' layer now joins each pin pair after detailed
  routing (``flow/pair/seam_wires.tcl``).
* IR drop. The M9 straps drawn across the copies are now the pair's supply pins over
  their whole length, as the block's are. The drop fell from 0.69 % to 0.38 % (limit 0.5 %).
* Crossings. Both resets are listed, with scheme ``other``, since their synchronizers sit
  inside the copies, where this level cannot see them.
* Mutants. Six bench runs were added (outer edges, stalls, a lagging stream, ring
  updates, resets, a copy one frame ahead), which catch 27 of 30 (bar 26) and 19 of 20 in
  control logic. Survivors 18, 25 and 33 change only write timing or idle state.

A partial run on the rebuilt pair then found 582 M7 and 14 M6 width markers and 5 V7
enclosure markers in the margins, which run 007's sampled DRC windows had missed. The
margin stacks from M2 to M9 and from M5 to M8 left landing pads 1.5 um wide on M6 and M7,
against 0.64 um. The via arrays are now kept to four cuts across those layers.

The flat timing in the seam check now also times the pair's ports, with budgets from the
copies' registers. It failed once on the resets' bounded path through the block's reset
bypass (-3.2 ps at SS, behind a port buffer and a repeater), so the resets now get the
clocks' strong buffer at the seam. With a 900 ps input budget it fails (-464.9 ps).

==================================  ===============  ===============
flat timing (``make check_seam``)   SS               FF
==================================  ===============  ===============
seam setup / hold                   +485.7 / +228.1  +736.5 / +93.4
input setup / hold                  +34.6 / +48.2    +264.7 / +14.9
output setup / hold                 +83.5 / +105.0   +274.3 / +45.2
==================================  ===============  ===============

The pair's port slack at sign-off remains open under a 'tool:' row: its budgets count
from the pair's clock port, because the mean arrival finds no registers outside the
copies' views, whose arcs carry the copies' insertion. Hold misses by 216 ps and output
setup by 203 ps there. The flat timing above stands in.

``signoff run signoff/mbc_pair.toml --record`` at commit d11a4f5, with the block's run
above in place, left only that row open::

    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    OPEN  slack        28 of 36 items passed
    SIGNOFF OPEN mbc_pair (not signed off): 27 passed; open: slack

Its figures went to runs/signoff.csv: die 139,970 um2, 131.7 um2 of port and clock
buffers, 155.4 mW for both copies. The DRC deck ran on 291 of the pair's 1,452 windows
and on 131 of the block's 651, so it judged about a fifth of each die. A second draw of
windows (``--only drc --seed 2``) passed on both layouts too.

``make ci`` passed all nine steps at commit 0434231 (5.5 minutes at 8 threads).

``make signoff NUM_CORES=8`` in a clean clone of commit 0434231, with no build products,
rebuilt both levels to GDS and gave the same verdicts (``SIGNOFF PASS mbc``, ``SIGNOFF
OPEN mbc_pair`` on slack alone). Every own check passed there too: floorplan, clock tree,
SLVT, views, seam and port timing, and scan shift.
