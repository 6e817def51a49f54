Run 019: the source rule, the cases at its bounds and the mutant draws
======================================================================

Release 1.3's RTL stopped in the bench's ``lag`` run at some clock periods
(run 017). We traced every wait between the reference streams, the halo links,
the row release, the merge slot and the output (the specification, section
Liveness) and stated what a reference source may wait on (the interface
specification, section Source rule). The benches then got cases at the rule's
bounds, directed cases for the surviving mutants and a clock gate check. No
layout changed. The bench files are those of commit 89e62d2, and the runs
below were made on it.

The outcome
-----------

``lag`` holds reference A before the frame's last two rows until both
neighbours have sent all their halo, a lead of two rows. Release 1.3 keeps one
west-halo part a reference, so it takes a lead of one row, and ``lag`` lies
outside its rule. It stops at 0.80, 0.85, 1.1 and 1.25 ns and passes at 0.90
and 1.0 ns, where the first beat of the held row was already on offer when the
hold began. No case within the rule stops release 1.2, release 1.3 or the
grade at any period. Release 1.3 therefore has no stop of its own, and no ECO
is planned.

The first statement of the grade's rule allowed a lead of two rows at every
seam of a row of copies. The pair's ``live_band_chain_2`` refuted it: with
both copies waiting two rows on their west neighbour, the west copy holds its
row 7 for outer halo of row 8, which its row release takes only once the east
copy's row 6 is in, and the east copy holds that row for the west copy's row 7::

    FAIL BENCH FAIL no progress for 40000 cycles at cycle 44751: outputs 0 and 0 of 5120 and 5120

The rule for a row of copies is therefore release 1.3's in the grade too, a
lead of one row from the west and none from the east, which a fetch unit that
serves each row to the six copies west to east gives. The grade's second part
serves a copy whose neighbours wait on nothing of it, with a lead of two rows,
and a single copy that runs a row ahead of its east neighbour.
``live_band_chain_2`` stays in the pair bench and is reported, not judged, by
``make live`` and ``make period_sweep``.

Lead bounds
-----------

Probes held one input at a row start and read the indices once nothing moved.
With reference A held at row k and both neighbours free, the largest lead that
lets the block go on (rows, as the benches count it):

=====================  ===============  ===============  ====================
lead                   at a band start  inside a band    at a frame's end
=====================  ===============  ===============  ====================
west, release 1.3      1                1                1
west, grade            2                2                2
east, both             8                2 (8 − i while   2
                                        i ≤ 5)
=====================  ===============  ===============  ====================

At the stops the indices agree with the analysis, for example ``live_stop_lead_3``
on the grade (A held at row 28 for a lead of three) stops with the west halo at
row 30 beat 21, two parts queued, and the east halo at row 36 beat 6, eight rows
from row 28. Release 1.2 and release 1.3 give the same fail cycles in every run.

Cases at the bounds
-------------------

The block bench's cases (tb/mbc_tb_live.svh) hold A before a row until the
neighbours have delivered the lead; the pair's (tb/mbc_pair_tb_live.svh) put
both copies' A and B sources under the rule with a lead across the seam and on
the outer links. ``_2`` cases use the grade's lead and run on the grade only.
``make live`` ran every case at each configuration's clock, 63 runs, with the
directed cases:

=========================  ============================================  ======  =====  =====
case                       what it holds                                 base    ECO 1  grade
=========================  ============================================  ======  =====  =====
``live_late_first``        A late by 4,000 cycles, waiting on nothing    pass    pass   pass
``live_band_inside``       lead 1 at rows 5, 10, 20                      pass    pass   pass
``live_band_start``        lead 1 at row 14, a band start in a frame     pass    pass   pass
``live_frame_start``       lead 1 at rows 14 and 28 of frames3           pass    pass   pass
``live_frame_end``         lead 1 at each frame's last row               pass    pass   pass
``live_edge_west``         east lead 7, 2, 2 in a west edge copy         pass    pass   pass
``live_edge_east``         lead 1 in an east edge copy                   pass    pass   pass
``live_stop_lead_2``       lead 2 at row 10, must stop                   pass    pass   --
``live_stop_lead_3``       lead 3 at row 28, must stop                   pass    pass   pass
``live_*_2`` (block, 5)    the grade's lead of 2 at the same rows        --      --     pass
pair ``live_band``,        the rule on both copies inside a band, at     pass    pass   pass
``_east``, ``_start``,     row 28, at frame ends, at the outer edges,
``frame_end``, ``edges``,  and a late first A beat in each copy
``late_first``
pair ``live_*_2`` (4)      a lead of two rows across one seam            --      --     pass
pair                       a lead of two rows at both seams              --      --     stops,
``live_band_chain_2``                                                                   reported
``directed_west_merge``    west halo's last beat stepped across word 5   pass    pass   pass
``directed_seam_merge``    the same through the pair's seam              pass    pass   pass
=========================  ============================================  ======  =====  =====

``make live_bad`` ran the nine ``_2`` cases on release 1.3, where each stops,
for example ``live_band_inside_2``::

    BENCH FAIL no progress for 40000 cycles at cycle 42292: refa 800, refb 802, vec 0, out 0 of 5120

No case has three bands in one frame, so row 28 is the first row of frames3's
third frame, and the bench's neighbours send a frame's halo only after the
block's own ``sof``. The frame-start cases let both neighbours run a frame ahead
while A is held, as a fetch unit that serves them first does.

Period sweep
------------

``make period_sweep`` ran ``lag``, the pair's two lag runs and every case on
release 1.2, release 1.3 and the grade at 0.80, 0.85, 0.90, 1.0, 1.1 and 1.25 ns (P pass, F fail, in
that order):

=========================  ==========  ==========  ==========
run                        base        ECO 1       grade
=========================  ==========  ==========  ==========
``lag``                    FFPPFF      FFPPFF      PPPPPP
every case within the      all P       all P       all P
rule, both benches
pair ``pair_lag``,         all P       all P       all P
``outer_edges_lag``
``live_band_chain_2``      --          --          FFFFFF
=========================  ==========  ==========  ==========

``lag``'s stops read ``no progress for 40000 cycles at cycle 92485: refa 6400,
refb 6402, vec 7040, out 7040 of 7680`` at 0.80 ns (92403 at 0.85, 92108 at
1.1 and 91993 at 1.25 ns).

Clock gate check
----------------

tb/mbc_gate_rule.sv binds a checker into every ``mbc_clock_gate`` (75 in the
block). At each edge it compares the gated clock's pulses with the enable and
test enable latched before the edge, and a gate that never closes in a run
fails. Sign-off's design check refuses the bind::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/mbc_gate_rule.sv:65 bind mbc_clock_gate

so the check runs outside sign-off. ``make check_gates`` ran the 24 runs of
record of both benches with it on the three configurations, 72 runs, all
passing. ``make check_gates_bad`` ties the descriptor gate's enable high in a
copy of the RTL. The bench's own checks pass there, and the gate check fails
the run::

    gate rule: mbc_tb.dut.u_gather_a.u_descriptor_gate.u_gate_rule never closed in 29496.000 ns, enable 1 and test enable 0

Block mutant 10 (the test enable of ``u_gather_b``'s descriptor gate stuck at
1) fails the gate check from the first cycle on a copy of the RTL, and on the
draw's own mutated netlist with the checker bound to the gate cell. Sign-off's
draw still counts it a survivor, since its bench carries no bound check. Block
mutant 29 of this release's draw is caught by the bench (a gather window bit).

Mutant draws
------------

Each draw before is the last release's bench (a worktree of 764d04b), and each
draw after is this bench, whose new cases count as an extra bench. The block's
seeds 2 and 3 are the draws whose survivors the last release listed (7, 12, 29,
92, 94 and 107). Caught of 30 over all modules and of 20 in control logic:

===============================  ===========  ==============  ==============  ==========================
configuration                    draw         before          after           survivors after
===============================  ===========  ==============  ==============  ==========================
``mbc``                          default      29, 20          29, 20          10
``mbc``                          seed 2       --              29, 19          7, 107
``mbc``                          seed 3       --              28, 18          12, 29, 92, 94
``mbc_eco1``                     default      29, 20          29, 20          10
``mbc_1g2``                      default      28, 20          28, 20          3, 10
``mbc_pair``                     default      27, 19          27, 19          18, 25, 33, 108
``mbc_pair``                     seed 2       25, 20          25, 20          2, 4, 13, 27, 28
``mbc_pair_eco1``                default      27, 19          27, 19          18, 25, 33, 108
``mbc_pair_eco1``                seed 2       25, 20          25, 20          2, 4, 13, 27, 28
``mbc_pair_1g2``                 default      27, 18          27, 19          18, 24, 28, 108
``mbc_pair_1g2``                 seed 2       25, 20          25, 20          2, 4, 13, 27, 28
===============================  ===========  ==============  ==============  ==========================

At a release only the design's own bench counts. There ``mbc_pair_1g2``'s
default draw reads 18 of 20 in control logic, since only the extra bench
catches 103. Every survivor, with its outcome:

=========  =========================================  ==============================================
mutant     change                                     outcome
=========  =========================================  ==============================================
10         a descriptor gate's test enable stuck at   fails the gate check from the first cycle, on
           1 (block, default)                         a copy of the RTL and on the draw's netlist
                                                      with the checker bound to the gate cell
29         a lane gate's enable stuck at 1 (block,    fails the gate check ("never closed") on the
           seed 3)                                    draw's netlist with the checker bound
103        the grade's merge queue takes no part in   caught by ``directed_seam_merge`` (east copy
           the cycle that its waiting part merges     output beat 1600) and ``directed_west_merge``
3          ``count_three`` forced in the filter's ×9  equivalent at REACH 3: the tap count is
           branch (grade)                             clamped to 3, so the branch is never taken
2          bit 19 into the ×9 adder stuck at 0        equivalent at REACH 3: that branch sees
                                                      values below 2^19 at n = 3
24         bit 3 of a mix product stuck at 0 (grade)  equivalent: bits 0 to 6 reach the rounded
                                                      sum unchanged and never borrow into bit 8
25, 28     A's word 5 counter compared without bit 2  equivalent by order: A's word 5 is never the
           of ``complete`` (28 in the grade's draw)   last part missing while B's row is complete
4          A's word 5 counter bit 4 flipped while     equivalent by the same order, the counter
           idle                                       stays right modulo 16
107        the west part's count left out of a row's  equivalent by order: the west part always
           completion (block, seed 2)                 completes before word 5
33         ``stage3_valid`` left out of the           equivalent by reasoning: stage 3 is busy at
           scheduler's idle                           the wait's end only if a vector was taken
                                                      as a claim arrived, which cannot happen
28         the fid of B's beats on the seam           equivalent at the pair's ports: B's seam
           (seed 2)                                   beats carry no sof, so their fid is never read
12         a bit of the working configuration's       equivalent: every load replaces it before
           reset value (block, seed 3)                ``enable`` lets traffic in
92, 94     the stop condition of ``frame_run`` and    equivalent by order: the events that these
           the west fill term of ``own_go`` (block,   terms guard are already settled when they
           seed 3)                                    are read
7, 13      ``scan_en`` in an SRAM's hold, stuck or    differ only in test mode, where the block
           inverted                                   defines no stream behaviour
18, 108,   the east fill's end, the seam link's beat  timing only, which the interface leaves open
27         spacing inside the pair, the restart
           flush while the scheduler is idle
=========  =========================================  ==============================================

Layout
------

A clean clone of 87ce49d built every layout at eight threads (the layout
inputs are those of release 1.4). The DEF digests equal run 018's: base
947853b9, ECO 1 2782700b, base pair ddc3517f, grade c3b2f2cd.

What failed or went unchecked
-----------------------------

* ``live_band_chain_2`` stops the grade's pair, as the narrowed rule predicts.
* Mutants 18, 108 and 27 change only timing that the interface leaves open
  (the east fill's end, the seam link's beat spacing inside the pair, the
  restart flush while the scheduler is idle), and 13 changes only test mode.
  A test could tell them apart only by fixing that timing or scan capture.
  The pair's second draw stays at 25 of 30 against its bar of 26.
* The equivalences of 2, 4, 12, 24, 25, 28, 33, 92, 94 and 107 rest on
  reasoning about the writer, the filter, the mix and the configuration, with
  the draws' own netlists passing every run, not on a proof.
* The gate check runs outside sign-off, so sign-off's draws keep mutant 10.
* No case has three bands in one frame.
