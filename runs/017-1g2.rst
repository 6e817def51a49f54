Run 017: the 1.2 GHz grade
==========================

The grade is release 1.3's block with ``clk`` at 833.3 ps (specification, 1.2
GHz grade). Its constraints, flow settings, RTL patch and views stand in
grade/1g2. ``signoff/mbc_1g2.toml`` was signed off with ``--record`` at commit
0fb41c5, and ``signoff/mbc_pair_1g2.toml`` at the same commit. Setup is at SS,
hold at FF.

Release 1.3's RTL at 833.3 ps
-----------------------------

Release 1.3's sources (the frozen RTL with ECO 1's patch) were synthesized at
833.3 ps and placed with the grade's constraints and the block's flow settings,
scan flops, clock gates, OCV and uncertainty included (``make 1g2-place
GRADE=build/1g2/first GRADE_PATCHES=eco/eco1/eco1.patch``). ``make
1g2-path_classes`` grouped the failing setup ends by start and end register.

At placement (ideal clocks) 71 ends failed in 13 classes, worst −53.6 ps, TNS
−772 ps:

=========================================================  =======  ====  ======
class                                                      slack    ends  stages
=========================================================  =======  ====  ======
``u_writer.g_write[].data[]`` to ``scan_out[]``            −53.6    1     7
``u_writer.g_queue[].skid[]`` to ``scan_out[]``            −49.4    1     9
``n_vec_pix[]`` to ``u_sched.in_pix[]``                    −28.6    4     6
``scan_in[]`` to ``u_mix.g_buffer[].entry[]``              −25.0    1     7
``u_mix.side_read[]`` to ``u_mix.beat[]``                  −21.8    42    23
``u_gather_b.step[]`` to ``u_gather_b.lane_chroma[]``      −20.3    1     10
``u_halo_west.g_entry[].entry[]`` to ``scan_out[]``        −18.2    1     9
``u_mix.side_read[]`` to ``u_mix.blend[]``                 −16.4    15    23
``u_writer.g_merge[].own_part[]`` to ``scan_out[]``        −9.5     1     8
``u_gather_a.tap_count[]`` to ``u_filter_a.filtered_*``    −6.4     2     22
``u_mix.blended`` to ``u_mix.beat[]``                      −6.3     1     22
``u_sched.stage2_minor[]`` to ``u_sched.stage3_step_y[]``  −0.4     1     22
=========================================================  =======  ====  ======

Synthesis at 833.3 ps had already shortened the deep classes. The review's
estimate (taken from the 1.0 GHz routed paths) showed once the tree stood: after
the flow's clock tree and its repair, 273 ends failed in 31 classes, worst
−83.4 ps, TNS −10.2 ns. The worst of them:

=================================================================  =======  ====  ======
class                                                              slack    ends  stages
=================================================================  =======  ====  ======
``u_gather_b.tap_data[]`` to ``u_filter_b.sum[]``                  −83.4    20    17
``u_mix.side_read[]`` to ``u_mix.beat[]``                          −79.0    67    25
``u_gather_a.tap_data[]`` to ``u_filter_a.sum[]``                  −77.2    19    19
``u_sched.stage2_recip[]`` to ``u_sched.stage3_step_y[]``, ``_x``  −76.3    18    21
``u_mix.side_read[]`` to ``u_mix.blend[]``                         −62.9    57    24
``u_sched.in_mvx[]`` to ``u_sched.stage2_taps[]``                  −57.7    2     21
``n_vec_fid[]`` to the ``u_sched.u_gate_in`` clock gate            −57.3    1     8
``u_filter_b.sum[]`` to ``u_filter_b.partial[]``                   −53.4    13    16
``n_vec_fid[]`` to the ``u_config.u_working_gate`` clock gate      −48.8    1     9
``u_halo_west.g_entry[].entry[]`` to ``scan_out[]``                −36.4    1     9
``u_gather_b.tap_count[]`` to ``u_filter_b.filtered_*``            −34.8    10    19
``s_ready`` to ``u_mix.s_pix[]``                                   −8.3     6     7
=================================================================  =======  ====  ======

In the worst path the launch flop sits behind a clock gate and two more tree
levels (301 ps) against 254 ps at the capture, and the sum is a chain of
FAx1 cells whose carry outputs switch at 100 to 125 ps of slew. Synthesis
without FAx1 was tried once and was 30 to 80 ps worse at placement, so it
was dropped.

Flow settings
-------------

Three causes were found in the paths and fixed in the grade's flow before any
RTL change:

* The router's repair after the tree stopped early: "further steps gained less
  than they cost", with 287 % of the cell area free. Run on the same database
  with a price of 20 % of area per 1 % of period and the high effort, it went
  from −83.4 ps and −10.2 ns of TNS to −8.0 ps and −13.6 ps, the worst end at
  ``n_vec_fid`` into the ``u_sched.u_gate_in`` gate. The grade sets both after the floorplan
  (tools/repair_settings.tcl).
* With those settings the repair took CKINVDC clock inverters for data
  inverters on a scan input, and the tree step stopped ("chain 0 reaches 0
  scan inputs"), since the chain check walks only buffers and plain inverters.
  The grade bars CKINVDC.
* The stitch ends the upper chains up to 290 um from their ``scan_out`` pins on
  the south edge, and the repair spent its rounds on those ends. Each core
  chain now ends on the free flop nearest its pin (11 to 14 um, the output
  registers ``u_mix.s_pix``). With that alone, after the tree, the failing ends
  fell from 175 in 22 classes (worst −112.9 ps) to 4 in 4 classes:

=========================================================  =======  ====  ======
class                                                      slack    ends  stages
=========================================================  =======  ====  ======
``n_vec_fid[]`` to the ``u_config.u_working_gate`` gate    −38.6    1     10
``n_vec_fid[]`` to the ``u_sched.u_gate_in`` gate          −18.5    1     8
``u_gather_a.tap_data[]`` to ``u_filter_a.sum[]``          −0.2     1     16
``u_mix.side_read[]`` to ``u_mix.beat[]``                  −0.0     1     27
=========================================================  =======  ====  ======

Routed with the ECO round, release 1.3's RTL then met setup by the router's
estimate (+14.8 ps, 12.5 % SLVT, 1,337 hold cells, 93.43 mW by sign-off's
power check). The margin rests on sizing and SLVT, and the deep classes are
still 16 to 27 stages, so the RTL patch went in as planned.

RTL patch
---------

grade/1g2/1g2.patch cuts each class at its cause (specification, 1.2 GHz
grade, RTL changes; grade/1g2/README.rst). The north vector inputs are
registered at the pins, which removes ``n_vec_fid`` from both gate enables. The
blend and the mix get a product and a sum stage each, the filter adds the lanes
a cycle ahead of the sum and decodes the tap count at ``tap_last``, the
scheduler registers the step product and the absolute vector, the gather
registers its lane controls, and ``s_ready`` reaches only ``s_valid``. Latency
is 22 cycles (limit 24).

The bench at 833.3 ps also showed a fault of release 1.3: ``test=lag`` stopped
with "no progress for 40000 cycles at cycle 92408: refa 6400, refb 6402, vec
7040, out 7040 of 7680", on release 1.3's RTL as on the patched one. It holds
reference A two rows before the frame's end until both halo inputs finish. The
writer kept one west-halo part of word 5 a reference, so the second row's last
west A beat waited for the held row's first own beat and the link stopped for
good. At 1.0 GHz the held row's first beat was already offered when the hold
began and went through. The writer now keeps two rows' parts, and the bench
passes.

Reset
-----

The first sign-off of the patched layout passed every check but the views'
rebuild, with setup +11.8 ps and hold +8.2 ps. Its pair then failed the flat
seam check at SS on the core reset: −94.8 ps from ``rst_n`` through the reset
assertion logic and tree to ``u_mix.s_fid``, bounded by one period. The pair's
feed to the copies' pins took 151 ps (61 ps of later mean arrival, the port
buffer, a BUFx2 wire repeater of 56.6 ps and the copy's input buffer), and the
block kept 56.6 ps. The grade's flow now aims the reset tree at 683.3 ps
(grade/1g2/mbc_1g2_flow.sdc), and the routed block keeps 182.2 ps. Sign-off
keeps the 833.3 ps bound.

Sign-off
--------

``signoff run signoff/mbc_1g2.toml --record -j 12`` at commit 0fb41c5 gave
SIGNOFF PASS, 30 checks passed, in 16.2 minutes::

    PASS  frozen       4 of 4 items passed, 222 s
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  rebuilt      5 of 5 items passed
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS mbc_1g2: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` found 0 changes of ports, pins, pin order and outline against
release 1.3's routed block. ``rebuilt`` found the committed views equal to
the rebuilt ones. ``equiv`` proved all 12,758 registers against the netlist,
and ``rtl`` 12,549 of them against the RTL, with no difference in 64 random
runs.

==========================================  ===============================
figure                                      run 017
==========================================  ===============================
setup, func, SS / TT / FF                   +18.0 / +172.0 / +214.9 ps
hold, func, SS / TT / FF                    +22.6 / +14.2 / +8.3 ps
shift, setup SS / hold FF                   +770.0 / +8.3 ps
clock latency (mean) / skew, SS             283.1 / 39.6 ps
port registers from the mean, SS            28.5 ps (limit 41.7)
clock slew, TT                              34.9 ps
power, TT, workload                         93.20 mW (limit 97.8)
IR drop, VDD / VSS                          1.43 / 1.39 %
placed cells / cell area                    61,178 / 9,710.0 um2
latency / pixels per kcycle / over bands    22 / 800 / 735.9
coverage, lines / branches                  941 of 941 / 355 of 358
mutants                                     93.3 % (survivors 3 and 10),
                                            control 100 %
DRC, router markers                         0
==========================================  ===============================

The worst setup path runs from ``u_mix.side_head[50]`` to
``u_mix.mix_product[110]``, the mix's multiplier, and the worst hold from
``hw_in_data[15]`` to its pin register. The bench runs ``clk`` at 0.834 ns,
which the command notes against the 0.8333 ns that it signs off.

Own checks
----------

Each ran on the grade's layout at the grade's numbers and passed:

=========================  ======================================================
check                      result
=========================  ======================================================
``1g2-check_floorplan``    passed, utilization 51.5 %
``1g2-check_clock_tree``   insertion max 334.4 / 261.7 / 223.0 ps, skew 43.3 /
                           38.6 / 38.2 ps at SS / TT / FF; every port and
                           reset-fed register within 31.1 ps of the mean
                           (limit 50)
``1g2-check_ports``        every interface meets in func and shift at SS, TT
                           and FF (README, Release 1.4)
``1g2-check_views``        worst gap 0.75 / 0.67 / 0.49 ps (limit 5)
``1g2-check_vt``           SLVT 10.38 % of 61,178 cells (limit 28 %)
``1g2-scan_shift``         16 of 16 chains
``1g2-check_spares``       passed, farthest register 28.1 um from a spare kind
``1g2-check_seam``         passed in func and shift at SS, TT and FF
hold cells                 1,115 (allowance 2,000), 601 of them on north inputs
=========================  ======================================================

Placed timing of the final layout
---------------------------------

The final layout's placement (before the tree's repair) shows 180 ends in 27
classes under +30 ps, worst −97.6 ps (``u_gather_a.tap_data[]`` to
``u_filter_a.total[]``, 17 ends, 17 stages), and the mix products at −24 to
−12 ps. The patch's own placements gave −17.9 ps at worst. The aim of about
42 ps at placement was met there and not in the final build's placement,
which the repair after the tree and at global route then closed. Placements of
the same RTL move single classes by 20 to 30 ps.

The pair
--------

``make 1g2-pair`` built the pair around the grade's views and GDS, with the
pair's constraints at 833.3 ps. ``make 1g2-check_seam`` passed in func and
shift at SS, TT and FF: the seam +322.2 ps of setup at SS and +84.3 ps of hold
at FF, north inputs +15.4 ps of hold at FF, south outputs +68.9 ps of setup at
SS, resets +30.9 ps at SS, and inside the copies +17.6 ps setup at SS and
+7.3 ps hold at FF.

``signoff run signoff/mbc_pair_1g2.toml`` at commit 0fb41c5 failed on ``slack``,
and on ``record`` because the pair had no recorded row. With the 'tool:' row
that the commit of this record adds to signoff/pending, ``--record`` on the
same layouts then gave SIGNOFF OPEN on
``slack`` alone, 27 checks passed, ``levels`` finding the grade's run::

    OPEN  slack        27 of 36 items passed, 15 s
        fail output_setup/func/SS: -0.24849 ns (at least 0), u_east/he_out_data[59] to he_out_data[59]; 380 of 385 endpoints miss, by 76.64 ns in all [open: t
        fail hold/func/FF: -0.17417 ns (at least 0), n_refa_data_0[4] to u_west/n_refa_data[4]; 1101 of 1278 endpoints miss, by 173.6 ns in all [open: tool: a
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN mbc_pair_1g2 (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, goals, faults, record

The misses are those of the base pair (runs 013 and 015): the budgets count
from the pair's clock port, since the mean arrival finds no register outside
the copies' views, and the views' arcs carry the copies' insertion. Input hold
misses by up to 253 ps and output setup by up to 248 ps at SS, near the
grade's 225 to 330 ps of ``min_clock_tree_path`` and ``max_clock_tree_path``.
The same row for ``mbc_pair`` was run again this session with ``--only
slack`` and failed as before (hold −244.5 ps at FF, setup −184.7 ps, signoff
1.6d). It stays a 'tool:' row, ``mbc_pair_1g2:slack`` in signoff/pending,
with ``make 1g2-check_seam`` standing in.

What failed or went unchecked
-----------------------------

* Release 1.3 itself stops in ``test=lag`` when the bench runs ``clk`` at
  0.85 ns or less; at 1.0 GHz the run passes because a beat was already
  offered. The fix is in the grade's patch only, since release 1.3's RTL is
  released.
* Mutant 3 survives: ``count_three`` stuck at 1 changes only tap counts above
  3, which REACH 3 never gives. No test can kill it at this REACH.
* The final build's placement was not within 42 ps of the period (above).
* The plan gives 30 ps for port registers. Sign-off's ``clocks`` judges 28.5 ps
  at SS. The own clock-tree check also counts every register that a reset
  reaches and reads 31.1 ps there, against its limit of 50 ps.
* After the output change, ``s_valid`` falls for a cycle after each transfer
  under back-pressure. The bench's stall runs pass; a composer that counts on
  back-to-back beats would see half the rate while a backlog drains.
* The pair's port slack at sign-off (a 'tool:' row, above).
* The pair's mutant draw passes with survivors 18, 24, 28, 103 and 108. 103
  ties ``merge_halo_count == 1`` low in the writer's new halo queue, the case in
  which a west part arrives while the waiting one merges, which no run of the
  locked benches produces. 24 holds bit 3 of a mix product at 0, below the
  rounding. The benches are locked, and no own test of the writer was added.
