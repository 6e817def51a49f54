Run 026: release 1.7, the grade closed and the pairs signed off
================================================================

Run 025 left the 1.2 GHz grade 3.7 ps short of setup at SS and three pairs
without a sign-off. This run closes the grade's setup with a last ECO step,
runs the pairs' sign-offs, mends an output slew fault of the derivative that
the derivative's pair showed, and adds three bench cases for a surviving
mutant. The base and ECO 1 layouts are run 025's.

Grade setup
-----------

The grade's three ECO rounds (run 025) took the worst setup at SS from
−21.5 ps to −3.7 ps. The third round's repair worked on the ends of the reset
aim, the flow's tighter bound from ``rst_n`` (683.3 ps), where it read
−11.6 ps and every cell was SLVT already. It stopped there, as each further
step gained less than its area price, and the mix's adders that sign-off
reads (``u_mix.side_head`` to ``mix_product`` and ``blend_product``) were
left short. Most of their cells were LVT or RVT::

     1.8508    0.0692    0.0373    0.6100 ^ _066153_/CON (FAx1_ASAP7_75t_L)
     2.1146    0.0561    0.0381    0.6481 v _066161_/CON (FAx1_ASAP7_75t_L)
     0.6419    0.0450    0.0413    0.7223 v _088938_/CON (FAx1_ASAP7_75t_R)
                                    -0.0037   slack (VIOLATED)

A step after the rounds (flow/vt_swap.tcl) now walks every path below an aim
of 12 ps at the slow corner and swaps its LVT and RVT logic cells to their
SLVT twins. The twins have the same footprint and pins, so no wire moves and
only the GDS is streamed again. A swap that would take a hold end below 8 ps
at the fast corner is taken back; none was. On the grade it swapped 351
cells in one pass. The reset aim's ends stay at −11.3 ps against 683.3 ps,
which is +138.7 ps against sign-off's 833.3 ps.

=====================================  ==============  ==============
grade, figure                          run 025         run 026
=====================================  ==============  ==============
setup slack at SS, sign-off            −3.67 ps        +12.6 ps
hold slack at FF, sign-off             +7.0 ps         +7.0 ps
power at TT on the workload            93.46 mW        93.47 mW
SLVT share of cells (*own*)            11.32 %         11.88 %
flat setup inside the pair's copies    −4.0 ps         +12.5 ps
minimum period in the SS view          760.8 ps        746.6 ps
mutants caught, all / control          28 / 19         28 / 20
=====================================  ==============  ==============

The first sign-off of the swapped grade failed ``frozen`` alone, because the
worktree it ran in held no copy of ECO 1's DEF, which is the check's start.
``--only frozen`` with the DEF in place passed 4 of 4, and the whole
sign-off was run again.

Derivative output slew
----------------------

The first sign-off of the derivative's pair failed ``electrical`` on four
pins: ``u_west/scan_out[15]`` and the buffer it drives, 0.385 ns at SS
against 0.32 ns. In the routed derivative that port hung on a 289 µm wire
from one BUFx4 placed at the ring, 352.6 ps at the pin at SS with no load.
The block's own sign-off does not judge the slew at its ports, and the
constraints set no slew limit at the outputs, so no repair saw it. The base
and the grade have 178 and 167 ps at their worst output.

The derivative's ECO constraints now set a 200 ps limit at every output. The
ECO buffered the port (one buffer, one resize) and routed 526 nets again
against run 025's 523. The worst output transition in the SS view is now
154.9 ps (``hw_out_data[17]``).

Bench cases
-----------

The derivative's draw kept mutant 98, the restart term of a running stream
held at 0 for the east halo. Hand-made copies with the term held at 0 for
one stream at a time showed that no case reached it for reference B or the
east halo either. Three block cases send a newer ``sof`` in mid-band on one
stream: ``restart_ref_a``, ``restart_ref_b`` and ``restart_halo_east``
(``core_reset`` does so for the west halo). Each passes on the base, ECO 1,
the grade and the derivative, and fails on its stream's mutant copy. The
derivative's draw with ``--only mutants`` then caught 46 of 50, 20 of 20 in
control logic, with 98 caught by ``restart_halo_east``. ``make live`` (117
runs) and ``make r4-live`` (41 runs) report 0 runs failed.

Sign-off
--------

Each sign-off ran with ``--record`` in a worktree of the commit named.

==================  ==========  ==============  =============================================
configuration       commit      verdict         notes
==================  ==========  ==============  =============================================
``mbc_pair``        4a8d423     SIGNOFF OPEN    27 passed; open: slack, 'tool:' row (input
                                                hold −233.1 ps, output setup −192.8 ps at SS);
                                                mutants 28 of 30, control 19 of 20
``mbc_pair_r4``     4a8d423     SIGNOFF FAIL    26 passed; failed: electrical (the slew above);
                                                open: slack, 'tool:' row
``mbc_1g2``         8b1b09a     SIGNOFF FAIL    29 passed; failed: frozen (start DEF missing)
``mbc_1g2``         8b1b09a     SIGNOFF PASS    30 passed, again with the DEF in place
``mbc_r4``          8b1b09a     SIGNOFF PASS    29 passed; setup +44.3 ps, hold +9.0 ps;
                                                mutants 26 of 30, control 20 of 20
``mbc_pair_r4``     8b1b09a     SIGNOFF OPEN    27 passed; open: slack, 'tool:' row (input
                                                hold −243.4 ps, output setup −284.9 ps at SS);
                                                mutants 26 of 30, control 18 of 20
``mbc_pair_1g2``    8b1b09a     SIGNOFF FAIL    26 passed; failed: levels; open: slack,
                                                'tool:' row (input hold −245.9 ps, output
                                                setup −269.3 ps at SS)
==================  ==========  ==============  =============================================

The grade's pair ran between the grade's two runs, so its ``levels`` check
read the first, failed run of ``mbc_1g2``. Its other 26 checks passed. After
the grade's second run, ``--only levels`` passed 1 of 1. The pair's whole
sign-off was not run again.

Own checks on the new layouts pass: the grade's clock tree, ports, views,
SLVT share, scan shift (16 of 16 chains), spares, floorplan and its pair's
flat timing in func and shift at SS, TT and FF; the same for the derivative
(SLVT 5.33 %). ``make report_record`` on run 025's base counted 816 hold
cells (448 behind the north inputs, 174 at the halo pins). ``make ci`` at
commit 8b1b09a passed 20 of 20 steps in 36 minutes, run locally at three
threads. The later commits (``edge_west_clear`` and the documents) were not
run through ``make ci`` here; ``make r4-live`` passed with the new case.

Excerpts from the sign-off logs::

    FAIL  electrical   7 of 13 items passed, 40 s
            fail slew/func/SS: 4 pins over; worst u_west/scan_out[15] 0.3847 ns (at most 0.32), ...
    SIGNOFF FAIL mbc_pair_r4 (not signed off): 26 passed; failed: electrical; open: slack
    FAIL  levels       0 of 1 items passed, 0 s
            fail mbc: build/signoff/mbc_1g2/report.json says FAIL
    SIGNOFF PASS mbc_1g2: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS mbc_r4: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN mbc_pair_r4 (not signed off): 27 passed; open: slack

Not run or still open
---------------------

* Fault 7 of release 1.7 (a shared core reset inside a frame's first row
  under the documented fetch order) is not mended.
* The derivative pair's draw kept 18, 28, 29 and 98 besides the explained 11
  and 95. ``edge_west_clear`` (pair) now catches 18 and fails on its
  hand-made copy; 28 and 29 are equivalent by reasoning, and 98 has neither a
  case nor a proof (derivative/r4/mutants.rst). The sign-off of record ran
  before ``edge_west_clear`` was added.
* ``mbc_pair_1g2``'s whole sign-off was not run again after the grade's pass;
  only ``--only levels`` was.
* The base, ECO 1 and ECO 1's pair keep run 025's sign-offs, which ran on
  benches before the three cases above.
* Power of the base and ECO 1 stays 0.12 mW over release 1.0's figure.
