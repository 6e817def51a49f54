Run 028: release 1.9, the join's frame start, the stale halo head and the missed-sof rule
=========================================================================================

Release 1.8 left three faults in the writer that every configuration shares,
and its base ECO did not aim the core reset's paths. This run mends them,
adds the cases that show them, lays every configuration out again and signs
each one off with ``--record``.

Faults and cases
----------------

Each case below fails on release 1.8's RTL (commit 999a83f) and passes on
commit 130f77a's, on the base, under ECO 1, on the grade and at REACH 4.

=========================================  ==========================================  ==============================
case                                       release 1.8                                 release 1.9
=========================================  ==========================================  ==============================
block ``edge_west_join_stale``,            a notice at cycle 17785 (west) and 17743    the side joins at frame k+1's
``edge_east_join_stale``; pair             (east): the join taken on the empty FIFO's  first row on the neighbour's
``seam_clear_stale``                       stale head restarts the copy                own beats, no restart
block ``edge_west_join_ahead``,            a notice at cycle 16753 / 16713: the row    the neighbour waits on the
``edge_east_join_ahead``, rewritten        placed at A's next row, which A begins      link until A takes frame k+1's
``edge_*_join_early``; pair                without its ``sof``                         ``sof``, no restart
``seam_clear_ahead``, ``_ahead_bands``
block ``reset_b_behind``, ``_row_3``;      a notice at cycle 1762 / 1602 (block),      B discards frame 0, the copy
pair ``reset_b_behind_west``, ``_east``    2804 / 2644 (pair): frame 1 given up        locks on frame 1
and ``_row_3`` forms
pair ``seam_clear_order_1`` to ``_3``      pass                                        pass; a copy of the RTL that
                                                                                       only holds the join stops
                                                                                       them at the switching frame's
                                                                                       end (row 42, 56, 84)
=========================================  ==========================================  ==============================

The mends, in the writer:

* The join needs a valid halo head. An empty receive FIFO's head is the entry
  written eight beats before the last one, or one never written, and was taken
  as a beat. No other decision of the frame lock reads a head without its
  valid.
* A joining side holds the neighbour's ``sof`` of the next frame at its FIFO's
  head, and the link's ready holds the rest, until reference A has taken that
  frame's ``sof`` (the row goes where A started the frame), or until A waits
  at a band end that the scheduler has released while neither A nor the
  vector stream offers a beat (the row goes to A's next row). A first version
  held until A's ``sof`` alone; it stopped the pair's seam join under the
  fetch order, because a copy is served its row only after its west
  neighbour has sent that row's east halo (a scratch form of ``seam_clear_1``
  under the order, and later ``seam_clear_order_1`` to ``_3``). A second
  version joined when the vector port offered the next frame's ``sof``; the
  bench's vectors follow each copy's reference ``sof``, so it stopped the
  scratch form as well. The writer now registers the vector port's valid and
  ``sof``.
* After a core reset, a waiting reference whose row start carries the
  target's ``fid`` without its ``sof`` has missed that ``sof``, and the copy
  gives the target up; an older frame's row start is discarded. The
  interface now asks every reference source for the frame's ``fid`` on each
  row start.

In the layout, the base's ECO repairs against constraints/mbc_eco.sdc, which
bounds the paths from ``rst_n`` at 820 ps as the derivative's ECO does.

Layout
------

Every configuration was laid out again from the mended RTL with the flow as
it was (``make final eco`` and the ECO 1, grade and derivative chains, about
25 minutes side by side at five threads each). The base ECO's first extraction
read -174.8 ps against the reset aim (the core reset's paths to the writer's
part counts), and its repair resized 29 cells to +2.1 ps against the aim, with
hold at +8.1 ps. The pairs' flat timing then passes every session:

==========================  ====================  ====================
pair                        reset feed at SS,     reset feed at SS,
                            release 1.8           release 1.9
==========================  ====================  ====================
base (``make check_seam``)  -9.6 ps               +48.4 ps
ECO 1                       -9.4 ps               +48.8 ps
grade                       +61.3 ps              +40.3 ps
derivative                  +28.6 ps              +39.3 ps
==========================  ====================  ====================

The 37 own checks of the four configurations (floorplan, clock tree, ports,
Vt, views, seam, scan shift, spares, ECO 1's layers and the pair's frozen
layout) pass on these layouts. Hold cells on ECO 1's layout are 813 (494
north, 170 halo, 6 scan, 143 other). ``make ci`` passed 20 of 20 steps
locally at commit 09258a8 (four threads), before the later cases.

Sign-off
--------

Each sign-off ran with ``--record``, one at a time, in a worktree of the commit
named (so7 at 310fd0a, so8 at 09258a8, so9 at 6c506c5):

=======================  ==========  ==============  ==============================================
configuration            commit      verdict         notes (run 028)
=======================  ==========  ==============  ==============================================
``mbc``                  09258a8     SIGNOFF PASS    29 passed; setup +33.4 ps SS, hold +7.0 ps FF,
                                                     mutants 29 / 19 of 30 / 20
``mbc_eco1``             310fd0a     SIGNOFF PASS    30 passed; setup +33.4 ps SS, hold +7.0 ps FF,
                                                     mutants 29 / 19 of 30 / 20
``mbc_1g2``              6c506c5     SIGNOFF PASS    30 passed; setup +14.7 ps SS, hold +8.9 ps FF,
                                                     mutants 28 / 20 of 30 / 20
``mbc_r4``               6c506c5     SIGNOFF PASS    29 passed; setup +23.8 ps SS, hold +7.4 ps FF,
                                                     mutants 26 / 17 of 30 / 20
``mbc_pair``             09258a8     SIGNOFF OPEN    27 passed; mutants 26 / 18 of 30 / 20; open:
                                                     slack ('tool:' rows)
``mbc_pair_eco1``        09258a8     SIGNOFF OPEN    27 passed; mutants 26 / 18 of 30 / 20; open:
                                                     frozen, slack ('tool:' rows)
``mbc_pair_1g2``         --          not run         not run on release 1.9 (time)
``mbc_pair_r4``          --          not run         not run on release 1.9 (time)
=======================  ==========  ==============  ==============================================

::

    SIGNOFF PASS mbc_eco1: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF OPEN mbc_pair_eco1 (not signed off): 27 passed; open: frozen, slack; not applicable: antenna, rebuilt, goals, faults, record
    SIGNOFF PASS mbc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN mbc_pair (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, goals, faults, record
    SIGNOFF PASS mbc_1g2: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS mbc_r4: 29 passed; not applicable: frozen, antenna, levels, faults, record

============================================  ============  ====================================================================================
figure (run 028)                              limit         base / ECO 1 / grade / ``mbc_r4``
============================================  ============  ====================================================================================
setup slack at SS, func                       0             +33.4 / +33.4 / +14.7 / +23.8 ps
hold slack at FF, func                        0             +7.0 / +7.0 / +8.9 / +7.4 ps
power at TT on the workload                   reported      77.67 / 77.67 / 93.57 / 98.04 mW
placed cells                                  reported      57,458 / 57,458 / 64,678 / 73,218
static IR drop, worst supply                  2.5 %         0.96 / 0.96 / 1.23 / 1.22 %
mutants caught of 30 / 20                     85 % / 70 %   29, 19 / 29, 19 / 28, 20 / 26, 17
lines, branches covered                       90 %, 90 %    99.0, 97.6 % / 99.0, 97.6 % / 99.3, 98.3 % / 99.2, 98.3 %
clock skew at SS / TT / FF (*own*)            80 ps         71.1 / 50.4 / 41.2 ; 71.1 / 50.4 / 41.2 ; 64.9 / 52.8 / 46.5 ; 73.4 / 58.0 / 55.5 ps
clock insertion at SS (*own*)                 350 ps        292.9 / 292.9 / 316.5 / 313.1 ps
SLVT share of cells (*own*)                   28 %          5.31 / 5.31 / 12.94 / 7.67 %
views, worst gap (*own*)                      5 ps          0.73 / 0.73 / 0.63 / 0.92 ps
============================================  ============  ====================================================================================

The derivative's draw left, with neither a case nor a written reason in
this release:

* 9: a clock gate's test enable stuck at 0 (``u_mix.g_buffer[3].u_entry_gate``)
* 11: ``~shift_hold`` stuck at 1 in an SRAM's read data (``g_b[0]``)
* 15: ``edge_q[0]`` stuck at 0 in ``stream_ignored``
* 23: the filter's ``normalize`` reset condition stuck off
* 90 (control): a bit of ``side_count`` kept at a flush
* 93 (control): ``!side_hold[e]`` stuck at 1 in ``side_active``
* 97 (control): ``join_start[0]`` stuck at 0 where it turns the link

Not run or open
---------------

* ``mbc_pair_1g2`` and ``mbc_pair_r4`` were not signed off on these layouts
  (time); their flat timing passes every session.
* The pairs' port slack and ECO 1 pair's ``frozen`` stay on their 'tool:'
  rows (signoff/pending).
* The cases added after a sign-off's commit (``edge_*_join_band_pause``,
  ``edge_east_clear``, ``seam_sof_offsets`` and the notice timing check in
  ``restart_seam``) did not take part in that sign-off's draw; they catch the
  survivors named in the README on hand-made copies, and the draws were not
  repeated.
* A join placed at a released band end stays a guess when A and the vectors
  both pause there inside the switching frame (README, Open after release
  1.9).
