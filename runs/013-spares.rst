Run 013: spare cells, tapped SRAM branches and the views' SPEF
===============================================================

Release 1.1 carried no spare cells, so any change to its function after tape-out would
need every mask again. This run puts 50 clusters of 17 spare gates and flops into the base
layout, so that a later fix can be made in the metal masks alone, and signs the result off
with ``--record`` at commit 33a9c55. The RTL, outline, pins, ports and budgets are those of
release 1.1. The run also finds the cause of the gap between the flat and the block's own
setup reading inside a copy, and fixes the views' part of it.


The spare set
-------------

Each cluster holds the same 17 spares and two tie cells (doc/plan.rst, Spare cells). The
flow inserts them before detailed placement (``flow/spares.tcl``) and lists them after
placement and again from the final layout (``build/mbc/results/asap7/mbc/eco/spares.txt``).
The list has one line a cell with its instance, master, cluster, unit and location in um::

    spare_c00_tie_gates TIELOx1_ASAP7_75t_L spare_c00 u_config 61.290 217.620
    spare_c00_tie_flops TIELOx1_ASAP7_75t_L spare_c00 u_config 62.370 217.890
    spare_c00_inv2 INVx2_ASAP7_75t_R spare_c00 u_config 61.560 217.620
    ...
    spare_c49_delay HB3xp67_ASAP7_75t_R spare_c49 u_sched 64.584 151.470
    spare_c49_flop0 SDFHx1_ASAP7_75t_R spare_c49 u_sched 66.744 152.010
    spare_c49_flop1 SDFHx1_ASAP7_75t_R spare_c49 u_sched 65.394 152.280

The share of 1% of the placed cells gave 34 clusters and coverage added 16:

================  ======  ========  ========
unit              cells   by share  in all
================  ======  ========  ========
``u_writer``      11,640  7         8
``u_sched``       3,383   2         9
``u_gather_a``    12,708  7         8
``u_gather_b``    12,710  8         8
``u_filter_a``    2,745   2         3
``u_filter_b``    2,655   2         2
``u_mix``         3,839   2         5
``u_halo_west``   1,460   1         2
``u_halo_east``   1,439   1         2
``u_config``      739     1         2
``u_ring``        714     1         1
total             54,058  34        50
================  ======  ========  ========

A cluster added for coverage belongs to the unit that most of the registers it covers
belong to. The scheduler's registers reach down the aisles, which is why it gained seven.

``make check_spares`` on the routed block::

    check_spares: 950 cells in 50 clusters, widest 7.5 um
    check_spares: kind inv2   INVx2_ASAP7_75t_R        50
    ...
    check_spares: kind flop1  SDFHx1_ASAP7_75t_R       50
    check_spares: cluster spare_c00  19
    ...
    check_spares: 11941 registers, farthest u_sched.stage2_recip\[9\]$_DFF_P_ (aoi22) at 28.6 um (limit 30.0)
    check_spares: PASS

Every kind counts 50 and every cluster 19 cells. The spares' share of the block, from
``flow/spare_share.tcl`` at TT (``make report_record``)::

    spare_share: cells    spares    950.000 of    56107.000     (1.69 %)
    spare_share: area     spares    121.014 of     8933.283 um2 (1.35 %)
    spare_share: leakage  spares      0.131 of       64.923 uW  (0.20 %)

The check was seen to fail. ``make check_spares_bad`` breaks two copies of the routed
block with ``tests/spares/break.tcl`` and passes only when the check fails both: a spare
NAND2 whose output drives a logic NAND2's input gives ``MISS: spare_c10_nand2/Y drives
spare_fault_net``, and cluster 10 removed from the layout and the list gives 362 coverage
misses, the first ``u_gather_a.first_word[724] has no inv2 within 30.0 um (nearest
31.2 um)``. On the second trial's layout (below) the check failed a split cluster:
``MISS: spare_c41 spreads over 74.5 um (half-perimeter, limit 10.0)``. On the placed
database of the fourth it failed 1,900 supply pins (``MISS: spare_c00_tie_gates/VDD is on
no supply net``), which CI's placement check had found first.

The hold-cell report leaves the spares out and says so (``hold_cells: spares 950 (not
counted above)``). They carry no timing path, since every input is tied and the flops'
clock pins too.


Trials
------

Each trial rebuilt the block from detailed placement on, in about three minutes at eight
threads, and the fourth from the ECO round on.

1. 47 clusters at a planning reach of 27 um, SRAM branches as in 1.1. Sign-off failed
   gatesim, equiv, rtl, structure, crossings, power, IR, parasitics and record: each tie
   net had its tie cell's name (``spare_c00_tie_flops``), which a Verilog netlist cannot
   hold. The nets are now named ``spare_c<n>_low_<group>``. The clock tree read 329.6 ps
   of insertion and 49.1 ps of skew at SS (1.1: 304.2 and 37.0). A 236 um branch from
   ``clknet_leaf_8_clk`` to the clock buffer of ``g_b[3]`` gave that net 82.5 ps of slew,
   and its subtree, a gated writer branch, came 21 ps late.
2. Tap buffers on SRAM branches (``flow/cts_post.tcl``): each candidate net is also tried
   through a buffer at its nearest pin, and the delay that a branch adds to the net's other
   loads counts against it, ps for ps. Sign-off passed (setup +34.2 ps at SS, hold +7.2 ps
   at FF) with 318.4 ps of insertion and 38.8 ps of skew at SS. Cluster 41 had been sited
   on a cell that global placement had left over the SRAMs, and legalization split it into
   halves 70 um apart. The check then gained its span limit.
3. Sites 3 um clear of every macro. 50 clusters, widest 7.5 um. Sign-off with
   ``--record`` passed, but hold at FF closed with +0.6 ps: the ECO round had repaired to
   5 ps on the router's own extraction, which read the worst end 4.4 ps better than
   sign-off's.
4. The ECO round reads the routed DEF's extraction by ``flow/views/extract.tcl``, equal to
   sign-off's. Repaired to 5 ps, sign-off's slack check alone read +2.4 ps, since the
   reroute of the repaired nets costs a few ps. Repaired to 8 ps (14 cells), it read
   +4.9 ps. CI's placement check then found the spares' supply pins unconnected in the
   placed database: the insertion had not run ``global_connect``, and a later stage
   connected them. With that fixed (commit 33a9c55) the routed DEF is the same. This is
   the layout of the record.

At placement and global route the third trial read (logs of the flow's stages):

=====================================  ==========  =========================================
stage                                  figure      note
=====================================  ==========  =========================================
detailed placement                     50.2 %      utilization; mean displacement 0.2 um
after the tree, estimate               +19.4 ps    setup; hold +3.1 ps, 727 hold cells added
global route                           797,737 um  wire; 61 hold cells added, no overflow left
ECO round, sign-off's extraction       +0.2 ps     hold before repair; 14 cells added, +8.4 ps
                                                   after
=====================================  ==========  =========================================

Detailed routing started only after that and ended with no violation.


Results
-------

``signoff run signoff/mbc.toml --record`` at 33a9c55 passed every check (29 passed; the
record check is not applicable while recording)::

    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  rebuilt      5 of 5 items passed
    SIGNOFF PASS mbc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check passed on the same layout: ``make check_spares`` and
``check_spares_bad``, ``check_clock_tree``, ``check_ports`` (6 of 6 sessions),
``check_views``, ``check_vt``, ``check_floorplan``, ``scan_shift`` (16 of 16 chains)
and ``check_seam`` (6 of 6 sessions).

The views were rebuilt and committed (``rebuilt`` passed), and the pair was built again
from them. ``signoff run signoff/mbc_pair.toml --record`` at 33a9c55 is open on its 'tool:'
row alone, which we tried again with signoff 1.6d and which fails as before::

    OPEN  slack        28 of 36 items passed
        fail output_setup/func/SS: -0.18466 ns (at least 0), u_east/scan_out[12] to scan_out_1[12] [open: tool: ...]
        fail hold/func/SS: -0.24453 ns (at least 0), n_vec_fid_1[0] to u_east/n_vec_fid[0] [open: tool: ...]
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN mbc_pair (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, goals, faults, record

The pair's IR drop is 0.46 / 0.36 % (limit 0.5 %), its power 155.4 mW, and its mutants
27 of 30 (control 19 of 20). A first pair run had failed ``levels`` and ``record``, because
it ran before the block's own run had judged the new GDS; the block now runs first.

==========================================  ===============  ===============
figure                                      1.1 (run 012)    run 013
==========================================  ===============  ===============
spare cells                                 none             950 in 50
                                                             clusters
hold cells (north / halo / scan / other)    814 (443 / 170   802 (430 / 171
                                            / 8 / 193)       / 6 / 195)
placed cells (sign-off ``placement``)       55,317           56,107
cell area                                   8,814.9 um2      8,933.3 um2
power, TT, workload                         77.58 mW         77.62 mW
setup, func, SS / TT / FF                   +42.7 / +212.3   +97.1 / +224.6
                                            / +292.3 ps      / +295.1 ps
hold, func, SS / TT / FF                    +26.0 / +12.9 /  +22.9 / +12.9 /
                                            +3.5 ps          +4.9 ps
scan shift, setup SS / hold FF              +742.4 / +3.5    +722.8 / +4.9
                                            ps               ps
clock insertion, SS / TT / FF               304.2 / 232.6 /  315.6 / 236.7 /
                                            195.6 ps         196.7 ps
clock skew, SS / TT / FF                    37.0 / 27.7 /    40.6 / 28.8 /
                                            25.1 ps          25.0 ps
port registers from the mean, SS            12.8 ps          9.0 ps
SLVT share                                  5.79 %           7.51 %
IR drop, VDD / VSS                          1.19 / 1.00 %    1.04 / 1.08 %
wire length                                 659,203 um       662,543 um
Liberty views against the block, SS/TT/FF   0.72 / 0.61 /    0.76 / 0.65 /
                                            0.48 ps          0.51 ps
flat setup inside a copy, SS                +33.8 ps         +106.1 ps
==========================================  ===============  ===============

The spares add 950 cells, 121.0 um2 and 0.13 uW of leakage at TT; power rose 0.04 mW,
which is more than their leakage, and we did not trace it further (the tap buffers and
the longer clock wire switch every cycle). The worst setup path is now the input
``n_vec_fid[0]`` into the working configuration's clock gate (+97.1 ps). The ``u_mix``
paths that bound release 1.1 read +112 ps or more here; we did not trace why. Insertion
grew 11 ps at SS with the two tapped branches. The SLVT share grew by 1.7 points.

Worst paths
-----------

From ``make report_record`` on the sign-off reports. The worst setup path is an input
into the working configuration's clock gate, and the worst hold paths at FF start at input
ports:

func mode, setup at SS:

==========  =======================================  =====================================  ======  ==========
slack (ps)  startpoint                               endpoint                               stages  path group
==========  =======================================  =====================================  ======  ==========
      97.1  ``n_vec_fid[0]``                         ``u_config.u_working_gate.u_icg/ENA``      11  clk
     106.1  ``u_gather_b.tap_data[282]$_DFF_P_/QN``  ``u_filter_b.sum[38]$_DFF_P_/D``           19  clk
     110.2  ``u_filter_a.sum[57]$_DFF_P_/QN``        ``u_filter_a.partial[15]$_DFF_P_/D``       17  clk
     110.9  ``u_gather_b.tap_data[271]$_DFF_P_/QN``  ``u_filter_b.sum[77]$_DFF_P_/D``           20  clk
     112.2  ``s_ready``                              ``u_mix.s_pix[10]$_DFFE_PP_/D``             9  clk
==========  =======================================  =====================================  ======  ==========

func mode, hold at FF:

==========  ====================  ===========================================  ======  ==========
slack (ps)  startpoint            endpoint                                     stages  path group
==========  ====================  ===========================================  ======  ==========
       4.9  ``n_vec_mvy[0]``      ``u_sched.in_mvy[0]$_DFF_P_/D``                   2  clk
       5.1  ``hw_in_data[1]``     ``u_halo_west.pin_beat[1]$_DFF_P_/D``             2  clk
       5.6  ``n_vec_fid[0]``      ``u_sched.in_fid[0]$_DFF_P_/D``                   2  clk
       5.6  ``n_refb_data[154]``  ``u_writer.g_queue[1].skid[154]$_DFF_P_/D``       2  clk
       5.6  ``n_refb_data[155]``  ``u_writer.g_queue[1].skid[155]$_DFF_P_/D``       2  clk
==========  ====================  ===========================================  ======  ==========

shift mode, setup at SS:

==========  ======================================  =================================================  ======  ==========
slack (ps)  startpoint                              endpoint                                           stages  path group
==========  ======================================  =================================================  ======  ==========
     722.8  ``u_config.acknowledge$_SDFF_PP0_/QN``  ``u_ring.u_acknowledge_sync.stage1$_SDFF_PP0_/D``       3  path delay
     788.2  ``u_ring.shadow[64]$_DFFE_PP_/QN``      ``u_config.pending[64]$_DFF_P_/D``                      2  path delay
     789.4  ``u_ring.shadow[84]$_DFFE_PP_/QN``      ``u_config.pending[84]$_DFF_P_/D``                      2  path delay
     790.9  ``u_ring.shadow[63]$_DFFE_PP_/QN``      ``u_config.pending[63]$_DFF_P_/D``                      2  path delay
     794.0  ``u_ring.shadow[62]$_DFFE_PP_/QN``      ``u_config.pending[62]$_DFF_P_/D``                      2  path delay
==========  ======================================  =================================================  ======  ==========

shift mode, hold at FF:

==========  ====================  ===========================================  ======  ==========
slack (ps)  startpoint            endpoint                                     stages  path group
==========  ====================  ===========================================  ======  ==========
       4.9  ``n_vec_mvy[0]``      ``u_sched.in_mvy[0]$_DFF_P_/D``                   2  clk
       5.1  ``hw_in_data[1]``     ``u_halo_west.pin_beat[1]$_DFF_P_/D``             2  clk
       5.6  ``n_vec_fid[0]``      ``u_sched.in_fid[0]$_DFF_P_/D``                   2  clk
       5.6  ``n_refb_data[154]``  ``u_writer.g_queue[1].skid[154]$_DFF_P_/D``       2  clk
       5.6  ``n_refb_data[155]``  ``u_writer.g_queue[1].skid[155]$_DFF_P_/D``       2  clk
==========  ====================  ===========================================  ======  ==========

Hold-cell ends at FF, func mode, in ps (``flow/hold_causes.tcl``)::

    class   cells  ends missed padded   need   skew derate   hold    unc   data   held  slack   crpr   same
    north     430   399    390      5   14.7   21.1   17.9    5.5    8.0   19.8   32.4   17.7    0.0   0.00
    halo      171   170    161      8   12.7   19.0   18.0    4.3    8.0   18.5   29.3   16.5    0.0   0.00
    scan        6     6      4      0    6.1   20.1   16.3    8.2    8.0   28.5   22.6   16.5    1.7   0.00
    other     195   188    140     28    4.1   23.6   17.0    6.3    8.0   32.9   22.5   18.5    0.9   0.00



Flat reading inside a copy
--------------------------

In release 1.1 the pair's flat timing read the copies' inner setup at SS as +33.8 ps
against +42.7 ps at the block's sign-off, on the same path. We took it apart on that path,
one setting at a time, with both layouts and parasitics copied aside:

===========================================================  =======  =======
setting                                                      slack    change
===========================================================  =======  =======
block sign-off                                               42.7 ps
block alone in the router's timer, sign-off's SPEF           42.1 ps  −0.6 ps
block alone, the views' SPEF of release 1.1                  33.8 ps  −8.3 ps
both copies flat under the pair, the views' SPEF             33.8 ps  0.0 ps
===========================================================  =======  =======

The views' SPEF was the router's own extraction, with 7.2% more capacitance over all nets
than sign-off's extraction of the same DEF (112.05 pF against 104.57 pF). Its coupling
threshold, cut resistances and older engine versions did not close the gap. The pair's
clock adds about 50 ps to both clock paths and pessimism removal takes it out again. The
views now take their SPEF from ``flow/views/extract.tcl``, which extracts as sign-off does,
and the file equals sign-off's below its header.

On this layout the flat reading inside each copy is +106.1 ps at SS on
``u_gather_b.tap_data[282]`` to ``u_filter_b.sum[38]``, the same path and slack as at the
block's sign-off. On trial 2's layout the flat worst path ``u_mix.side_read[0]`` to
``u_mix.beat[29]`` read +31.8 ps flat and +31.8 ps with the block alone in the router's
timer, so the pair added nothing, against +38.0 ps at sign-off. 5.3 ps of the 6.2 ps came
from one AO331x1 stage (A2 to Y) with the same input slew (42.3 ps) and load (4.62 fF) in
both timers, which points at their choice among the cell's conditional arcs. That part is
the timer's, not the views'. doc/integration.rst has the same account for the chip's team.


Not run or not judged
---------------------

* The mutant draws with other seeds and the DRC draws beyond the default one were not
  repeated on this layout.
* The spares' routing to a fix in metal alone is not tried here; that is a later change.
* The tree builder was not run with ``dont_touch`` on the spare flops in the flow. A trial
  by hand on a placed copy with tied clock pins built the tree without an error, but the
  flow keeps the flops free until the tree stands, as planned.
