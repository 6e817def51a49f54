Runs
====

Each run of the block's flow that decided something has a record here. Slack is at SS for
setup and at FF for hold. The figures come from the flow's own estimate up to run 003 and
from sign-off from run 004 on, except where the record says otherwise. Area and cells
count standard cells only, without fill, taps and SRAMs.

The commit is the one checked out at the run. The flow's own files were not yet
committed for runs 002 to 006, and the RTL of runs 003 to 005 was a little ahead of its
commit. Each record says what changed.

====  ============  ========  ==========  ==========  ========  ========  =====  ========  ======
run   commit        stage     WNS         TNS         hold WNS  overflow  DRC    area um2  cells
====  ============  ========  ==========  ==========  ========  ========  =====  ========  ======
000   5c4c5c8       synth     +1 ps       --          --        --        --     --        47,266
001   2c59bfa       place     -35 ps      -950 ps     +4 ps     --        --     8,144     53,745
002   2c59bfa       cts       -252 ps     -42.5 ns    +10.0 ps  --        --     --        --
003   b686afe       route     +24.8 ps    0           +10.0 ps  0         8      8,993     56,422
004   b686afe       final     +27.1 ps    0           +8.8 ps   0         0      9,184     59,062
005   5c4c5c8       final     +18.5 ps    0           +10.0 ps  0         0      9,165     58,843
006   833a8be       sign-off  +23.6 ps    0           +9.3 ps   0         0      9,196     59,048
007   c826204       sign-off  +34.0 ps    0           +7.4 ps   0         0      9,129     --
008   d11a4f5       sign-off  +34.0 ps    0           +7.4 ps   0         0      9,129     58,663
009   e58909e       sign-off  +34.0 ps    0           +7.4 ps   0         0      9,129     58,663
010   3a7c540       release   +34.0 ps    0           +7.4 ps   0         0      9,129     58,663
011   e9f1a01       sign-off  +42.7 ps    0           +3.5 ps   0         0      8,815     55,317
012   3e667d7       release   +42.7 ps    0           +3.5 ps   0         0      8,815     55,317
013   33a9c55       sign-off  +97.1 ps    0           +4.9 ps   0         0      8,933     56,107
014   c5cfe3b       release   +97.1 ps    0           +4.9 ps   0         0      8,933     56,107
015   15fd6e4       ECO 1     +96.6 ps    0           +5.3 ps   0         0      8,933     56,107
016   c2368c3       release   +96.6 ps    0           +5.3 ps   0         0      8,933     56,107
017   0fb41c5       1.2 GHz   +18.0 ps    0           +8.3 ps   0         0      9,710     61,178
018   4ea3093       release   +18.0 ps    0           +8.3 ps   0         0      9,710     61,178
019   89e62d2       bench     +18.0 ps    0           +8.3 ps   0         0      9,710     61,178
020   6ef67e4       release   +18.0 ps    0           +8.3 ps   0         0      9,710     61,178
====  ============  ========  ==========  ==========  ========  ========  =====  ========  ======

* 000: synthesis at REACH 2, 3 and 4; the slack is the synthesis tool's estimate, and the
  cells include the SRAMs (``000-reach-cells.rst``).
* 001: placement of the flow as committed; the worst paths ran from ``u_mix.side_read``
  to ``u_mix.s_pix`` through 26 cells. No record.
* 002: first clock tree. Insertion 414 to 433 ps, SRAMs hung far up the tree, and a
  false setup miss from ``scan_en`` into the ``ring_clk`` registers
  (``002-first-tree.rst``). On ``clk`` alone setup missed by 14 ps.
* 003: SLVT tree and SRAM clock buffers; the route left 8 markers between stacked SRAMs
  (``003-slvt-tree.rst``).
* 004: first GDS; sign-off of timing alone (``004-first-gds.rst``).
* 005: SRAM clock buffers on far tree nets gave 81 ps of skew (``005-far-sram-taps.rst``).
* 006: full sign-off; every layout check passed (``006-signoff.rst``).
* 007: full sign-off of both levels at the frozen RTL and outline; the block passed all
  but the record, the pair failed five checks (``007-signoff.rst``).
* 008: the block signed off; the pair's seam wires, supply pins, reset crossings, bench
  runs and margin vias (``008-signoff.rst``, picture ``008-pair-layout.png``).
* 009: final sign-off of both levels with ``--record`` on run 008's layouts, with the
  die-area goal, three mutant draws, DRC window coverage, worst paths and hold cells
  by class (``009-signoff.rst``).
* 010: release 1.0 from a clean clone, ``make signoff`` and both levels with
  ``--release`` (``010-release.rst``).
* 011: hold-cell recovery: causes by class, chains ordered after the tree, delay cells
  for hold repair, a 3 ps margin, SRAM clocks tried on their registers' tree and an ECO
  round; 814 hold cells against 4,154, both levels with ``--record`` on the block
  (``011-hold-recovery.rst``).
* 012: release 1.1 from a clean clone, ``make signoff`` and both levels with
  ``--release`` (``012-release.rst``).
* 013: spare cells, 50 clusters of 17 sited by unit and coverage; tapped SRAM clock
  branches; the views' SPEF and the ECO round on sign-off's extraction; both levels with
  ``--record`` (``013-spares.rst``).
* 014: release 1.2 from a clean clone, ``make signoff`` and both levels with
  ``--release`` (``014-release.rst``).
* 015: ECO 1 in metal alone on run 014's routed block: eight spares rewired, 22 nets
  rerouted, M2 to M5 and V1 to V4 changed; the block's ECO configuration with ``--record``
  and the pair's (``015-eco1.rst``, picture of the patch's nets ``015-patch.png``).
* 016: release 1.3 from a clean clone, ``make signoff`` with ECO 1 and all four
  configurations with ``--release`` (``016-release.rst``).
* 017: the 1.2 GHz grade at 833.3 ps: failing classes of release 1.3's RTL at
  placement and after the tree, the grade's flow settings, RTL patch and reset aim, the
  grade's configuration with ``--record`` and its pair (``017-1g2.rst``, picture
  ``017-layout.png``). Area and cells are the grade's; WNS at SS is against 833.3 ps.
* 018: release 1.4 from a clean clone, ``make signoff`` with ECO 1 and the grade, both
  grade configurations with ``--release`` and ``make ci`` (``018-release.rst``).
* 019: the source rule, the cases at its bounds on release 1.2, release 1.3 and the grade
  at their own clocks and at 0.80 to 1.25 ns, the clock gate check, and every
  configuration's mutant draws before and after (``019-liveness.rst``). No layout changed;
  the figures are the grade's of run 017, and the DEF digests of a clean build equal run
  018's.
* 020: release 1.5 from a clean clone, ``make signoff`` with ECO 1 and the grade, ECO 1's
  and the grade's configurations with ``--release`` and ``make ci`` (``020-release.rst``).
* 021: the released configurations from a clean clone of the commit that adds the
  derivative, with ``make signoff``, their DEF digests, and the view checks again after the
  harness fix (``021-released.rst``).
* 022: the derivative ``mbc_r4`` and its pair, first full pass: bench at REACH 4, first
  synthesis, both SRAM arrangements placed, clock tree, routing, views, both sign-offs and
  the own checks (``022-r4-first-pass.rst``, with ``022-layout.png``, ``022-middle.png``
  and ``022-stacked.png``).
* 023: the derivative and its pair closed: clock tree for ten SRAMs, ``test_mode``, read-data
  placement trials, the benches' reset, the pair's grid and port slack, directed cases, views,
  both sign-offs with ``--record`` (``023-r4-closure.rst``, with ``023-layout.png``,
  ``023-clock.png`` and ``023-pair.png``).
* 024: release 1.6 from a clean clone: ``make signoff`` with the derivative's phase, DEF
  digests, ``--release`` (``024-release.rst``).
* 025: release 1.7: the frame lock, halo receive, reset and edge switch faults mended in the
  shared RTL, their cases, the clock, view and scan checks made as strong as their targets,
  every configuration laid out again and signed off with ``--record``
  (``025-release-1.7.rst``, picture ``025-layout.png``).
* 026: release 1.7 closed where it could be: the grade's setup by an SLVT swap after its ECO
  rounds, the derivative's output slew, three restart cases for a surviving mutant, and the
  sign-offs of the grade, the derivative and the pairs with ``--record``
  (``026-release-1.7-closure.rst``).
* 027: release 1.8: the frame lock's band-start restart, the seam join, the reset split and the
  halo readies mended in the shared RTL with their cases, every configuration laid out again,
  the ECO stage's ``test_mode`` repair and the derivative's second ECO round, and the block
  sign-offs with ``--record`` (``027-release-1.8.rst``, picture ``027-layout.png``).
* 028: release 1.9: the join's stale halo head and frame start and the missed-sof rule mended
  in the shared writer with their cases, the base ECO's reset aim, every configuration laid
  out again and signed off with ``--record`` (``028-release-1.9.rst``, picture
  ``028-layout.png``).
* 029: the grade's pair's clock port buffer moved between the M9 supply straps for its IR drop,
  the grade signed off again and its pair with ``--record`` (``029-grade-pair-supply.rst``,
  pictures ``029-pair-margin-before.png`` and ``029-pair-margin.png``).
* 030: release 1.10: the join at reference A's frame end, named by the ``fid`` of A's last
  beat of a row, mended in the shared writer with its cases, every configuration laid out
  again, the derivative's SRAM clock buffer step, every pair's clock buffer between the
  straps, and the sign-offs with ``--record`` of the base, ECO 1, the grade, the derivative
  and two pairs (``030-release-1.10.rst``, picture ``030-layout.png``).
* 031: release 1.10 closed: ECO 1's patch held to the change's 22 nets by a layer range of
  its own for one net, the grade's ``test_mode`` net repaired for slew by a last ECO step, and
  the sign-offs with ``--record`` of ECO 1, the grade and the pairs of ECO 1, the grade and the
  derivative (``031-release-1.10-closure.rst``, pictures ``031-patch.png`` and
  ``031-grade-layout.png``).

The clock check and the SLVT check of the flow each failed once: the clock check on run
005's layout (352.8 ps and 81.4 ps at SS) and again on run 006's with a skew limit of
40 ps, the SLVT check on run 006's with a limit of 1%. The derivative's clock check, which
counts the SRAM clock pins and the Liberty arc, failed on run 022's layout (402.1 ps and
116.3 ps at SS, 399.5 ps on the arc) in run 023. Counting the SRAM clock pins in every
configuration, the block's clock check failed on release 1.2's layout (110.2 ps of skew at
SS) in run 025.
