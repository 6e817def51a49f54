Run 011: hold-cell, area and power recovery
===========================================

Release 1.0 signed the block off with 4,154 hold cells, twice the 2,000 that the plan
allows, and with +7.4 ps of hold at FF. RTL, outline, pins, ports and budgets stayed as
released. We read the causes on the released layout first, then changed the flow, judged
each change after the clock tree and global route, and signed the result off with
``--record`` at commit e9f1a01::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    figures: ... cell_area_um2=8814.9 ... power_mw=77.579 period_ns=1 setup_slack_ns=0.042731 hold_slack_ns=0.003459
    SIGNOFF PASS mbc: 29 passed; not applicable: frozen, antenna, levels, faults, record


Causes
------

``flow/hold_causes.tcl`` (in ``make report_record``) times the worst path through each
hold cell at FF on sign-off's parasitics and keeps each end once. For every end it splits
the hold requirement into the skew between launch and capture clock (derates included),
the part of that skew which the 5 % early and late derates add after pessimism removal,
the library hold time and the 8 ps uncertainty, against the data delay without hold cells.
It also counts the ends that would miss hold with no cells at all (*missed*) and those that
would meet hold but not the flow's margin (*padded*). On the released layout (run 010,
func mode; shift mode gave the same ends and cells), in ps:

=====  =====  =====  ======  ======  ====  ====  ======  ====  ====  =====
class  cells  ends   missed  padded  need  skew  derate  hold  data  slack
=====  =====  =====  ======  ======  ====  ====  ======  ====  ====  =====
north  1,057  406    401     5       19.5  24.3  17.2    7.4   20.3  22.9
halo   389    170    170     0       16.2  22.1  17.2    5.2   19.1  20.4
scan   1,911  1,592  201     1,047   -6.2  27.2  5.5     8.8   38.5  25.5
ring   1      1      0       1       -1.6  9.2   10.1    5.6   24.5  16.1
SRAM   64     60     6       39      -6.6  27.9  0.8     50.0  75.9  33.6
other  732    471    261     42      -1.4  26.9  13.2    6.5   38.9  27.7
=====  =====  =====  ======  ======  ====  ====  ======  ====  ====  =====

*Need* is the delay that an end lacked without its cells, *slack* what it kept with them,
*skew* the late capture clock less the early launch clock, *derate* the part of that skew
that the derates add, *hold* the library's hold time, and *data* the path's delay without
its hold cells, each a mean over the class's ends. *Other* in the trials table below holds
the ring and SRAM cells too. Release 1.0 published 796 cells as other, which were the 732 and the 64 before SRAM inputs.

* North inputs and halo pins. The budget's minimum of 0 ps counts from the reference
  register's early clock arrival, and the port register captures on its late one. The
  two paths share the trunk, but the port's reference gets no pessimism removal, so the
  derates alone open 17 ps, and the port registers sit behind clock gates a few ps later
  than the reference. With 5 to 7 ps of library hold and 8 ps of uncertainty against
  19 to 20 ps from the port to D, nearly every port lacked 16 to 20 ps. The repair added
  BUFx2 and BUFx4 cells of 15 to 20 ps each, aimed 10 ps past zero, which came to 2.3 to
  2.6 cells a port and left 20 to 23 ps over.
* Scan shift. The chains were stitched by location before the tree existed, and 5,627 of
  the 11,938 hops joined flops on different leaves, mostly under different clock gates.
  Every scan end with a hold cell was such a hop. Still, 1,047 of the 1,592 ends met hold
  without their cells and needed them only for the 10 ps margin, and 344 more were clear
  of it on the final layout. The flow's repair also kept a reserve of its own beyond the
  margin (below).
* SRAM inputs. The SRAM clock buffer looked for a tree net only within 30 um of itself,
  which found leaves, so three SRAM clocks came after the register mean and one 96 ps
  ahead at SS.
* Other. Register-to-register hops between gated branches, with 27 ps of skew; 261 of
  471 ends missed without cells.


Changes
-------

* Delay cells for hold repair only (``flow/hold_repair.tcl``). Setup repair runs first
  with the platform's cells. Hold repair then sees HB2xp67 to HB4xp67, which the platform's
  list bars with every ``*xp*`` cell, with the plain buffers barred meanwhile, and picks
  HB3xp67: about 30 to 39 ps at FF for 0.087 um2, against 15 ps and 0.073 um2 for BUFx2.
  The same wrapper serves the repair after the tree, at global route and in the ECO round.
* Flow margin 3 ps (``HOLD_SLACK_MARGIN``). Run 009 read the worst hold end 2.6 ps
  worse at sign-off than the flow's global-route estimate.
* No reserve beyond the margin. The router's hold repair padded ends that already met the
  margin: at global route it put 793 cells on 6 failing ends. tools/flow.mk turns that off.
* Scan chains ordered again after the tree (``flow/scan_reorder.tcl`` in
  ``flow/cts_post.tcl``): by clock gate, leaf and location, each chain keeping its length,
  the net from its ``scan_in`` and its last flop. 586 hops cross leaves now. The script walks
  every chain from port to port before it writes ``scan_chains_cts.txt``; with one scan
  input disconnected by hand it stopped ("chain 3 reaches 0 scan inputs").
* SRAM clocks (``flow/cts_post.tcl``). The candidates are the ungated tree nets above
  the SRAM's own registers at any distance, the six best by estimate are tried in turn on
  the placement, and two passes run, so that each choice sees the others.
* ECO round on every build (``make eco``, ``flow/eco.tcl``). It extracts the routed block
  with the rules that sign-off uses, repairs hold with delay cells to 5 ps, and routes
  the touched nets again. This extraction read the worst end 3.1 ps better than sign-off.
* Port buffers (``flow/route_pre.tcl``) accept a delay cell as a lone buffer and carry no
  bus brackets in their names.


Trials
------

Each trial rebuilt the block from the clock tree on.

====================================  =====  ====  =====  =====  =====  ==============
trial                                 north  halo  scan   other  total  sign-off slack
====================================  =====  ====  =====  =====  =====  ==============
release 1.0 (run 010)                 1,057  389   1,911  797    4,154  pass, +7.4 ps
margin 3, delay cells, chains, SRAMs  654    285   16     662    1,617  not run
and no reserve past the margin        437    185   6      200    828    hold -1.9 ps
and the ECO round                     437    185   6      200    828    pass, +2.3 ps
and the chains keep their last flop   443    170   8      193    814    pass, +3.5 ps
====================================  =====  ====  =====  =====  =====  ==============

The trials were judged after the clock tree and global route, where the repair logs the
cells it adds. In the second trial the repair after the tree added 787 hold cells (1.0:
2,458) and the one at global route 41 (1.0: 1,696), where the first trial's global route
had added 823, 793 of them padding 6 failing ends. On the run 011 layout the two added 788
and 26. Each trial then ran to GDS in about two
minutes at eight threads, and sign-off's slack and electrical checks (3 minutes) judged it.

The first scan reorder moved the repeaters between each chain's last flop and
``scan_out``. One of them also drove ``ring_out_update``, and sign-off's equivalence
found one output and 119 registers changed (``4b4d1f9`` keeps the last flops). The first
``--record`` run of the last layout failed parasitics, power and IR: 94 inputs that now
ended on a delay cell had got a port buffer named after the bus port, and the brackets did
not survive into the parasitics. Both runs were stopped or repeated and are not in
runs/signoff.csv.


After
-----

On the run 011 layout, in ps, func mode at FF (shift gave the same):

=====  =====  ====  ======  ======  ====  ====  ======  ====  ====  =====
class  cells  ends  missed  padded  need  skew  derate  hold  data  slack
=====  =====  ====  ======  ======  ====  ====  ======  ====  ====  =====
north  443    397   397     0       22.6  29.5  17.3    5.4   20.3  16.2
halo   170    170   170     0       20.2  27.4  17.4    3.2   18.4  13.7
scan   8      6     5       1       11.1  29.2  12.9    8.3   29.9  20.7
other  193    189   187     1       13.3  29.2  17.2    5.8   29.7  15.3
=====  =====  ====  ======  ======  ====  ====  ======  ====  ====  =====

================  ==============  ====================================================  =====
class             1.0 (run 010)   fix                                                   011
================  ==============  ====================================================  =====
north inputs      1,057           one delay cell a port, margin 3 ps, no reserve        443
halo pins         389             as north                                              170
scan shift        1,911           chains by gate and leaf, margin 3 ps, no reserve      8
ring ports        1               margin                                                0
SRAM inputs       64              SRAM clocks tried on their registers' tree            0
other             732             delay cells, no reserve                               193
total             4,154                                                                 814
================  ==============  ====================================================  =====

The layout has 820 delay cells: the 814 hold cells and 6 buffers that the ECO's hold
repair sized up to delay cells. Every port and every other class needs about 13 to 23 ps,
so one HB3xp67 now serves each end and leaves 14 to 21 ps. The port registers' clocks were
not moved earlier. That would save at most one cell a port and spend setup of the north
inputs, which is 74.6 ps at SS (``make check_ports``, into the clock gate behind
``n_vec_fid``).

The delay cells pass on the routed layout. Detailed routing ended with no violation and no
pin without an access point, in the flow and in the ECO round, and sign-off's ``drc`` and
``lvs`` passed. The deck's draw of 131 of the 651 windows held 206 of the 820 delay cells,
with no marker (``DRC_WINDOWS_DEF`` in ``flow/drc_windows.py``).

SRAM clock arrival against the clock mean (``make check_clock_tree``): 13.4 to 46.2 ps
ahead at SS, and -14.6 to +21.6 ps at FF. The four SRAMs far from their registers' upper
tree reach only 13 to 17 ps at SS, because a long branch loads the net that it hangs on.
No hold cell stands before an SRAM input.

==========================================  ===============  ===============
figure                                      1.0 (run 010)    run 011
==========================================  ===============  ===============
hold cells                                  4,154            814
placed cells (sign-off ``placement``)       58,663           55,317
cell area                                   9,129.0 um2      8,814.9 um2
power, TT, workload                         77.63 mW         77.58 mW
setup, func, SS                             +34.0 ps         +42.7 ps
hold, func, FF                              +7.4 ps          +3.5 ps
clock insertion, SS / TT / FF               296.3 / 225.7 /  304.2 / 232.6 /
                                            188.8 ps         195.6 ps
clock skew, SS / TT / FF                    31.1 / 23.9 /    37.0 / 27.7 /
                                            21.6 ps          25.1 ps
port registers from the mean, SS            11.0 ps          12.8 ps
SLVT share                                  4.68 %           5.79 %
IR drop, VDD / VSS                          1.02 / 0.98 %    1.19 / 1.00 %
wire length                                 642,378 um       659,203 um
==========================================  ===============  ===============

Insertion grew 8 ps at SS, since the SRAM branches now hang higher on the tree and load it.
The wire length grew with those branches and the reordered chains. Power fell by 0.05 mW
only: 64 mW of the 77.6 mW is the SRAMs' set figure. Hold at FF is closer to zero than in
1.0 on purpose, since the margin is gone; the flat timing of the pair reads the copies'
hold at FF no worse (below).


Worst paths
-----------

From ``make report_record`` on the sign-off reports. Setup at SS, func mode:

==========  ========================================  ============================  ======  ==========
slack (ps)  startpoint                                endpoint                      stages  path group
==========  ========================================  ============================  ======  ==========
      42.7  ``u_mix.side_read[1]$_SDFFE_PP0P_/QN``    ``u_mix.beat[46]$_DFF_P_/D``      27  clk
      43.7  ``u_mix.side_read[1]$_SDFFE_PP0P_/QN``    ``u_mix.beat[44]$_DFF_P_/D``      27  clk
      47.9  ``u_mix.side_read[0]$_SDFFE_PP0P_/QN``    ``u_mix.beat[38]$_DFF_P_/D``      28  clk
      49.3  ``u_mix.side_read[1]$_SDFFE_PP0P_/QN``    ``u_mix.beat[49]$_DFF_P_/D``      27  clk
      49.6  ``u_mix.g_side[0].entry[50]$_DFF_P_/QN``  ``u_mix.beat[56]$_DFF_P_/D``      29  clk
==========  ========================================  ============================  ======  ==========

Hold at FF, func and shift modes alike:

==========  ==========================================  ============================================  ======  ==========
slack (ps)  startpoint                                  endpoint                                      stages  path group
==========  ==========================================  ============================================  ======  ==========
       3.5  ``n_vec_mvx[4]``                            ``u_sched.in_mvx[4]$_DFF_P_/D``                    1  clk
       3.7  ``u_writer.part_done[47]$_SDFFE_PP0P_/QN``  ``u_writer.own_row[11]$_SDFFE_PP0P_/SI``           1  clk
       4.2  ``n_vec_mvx[5]``                            ``u_sched.in_mvx[5]$_DFF_P_/D``                    1  clk
       4.6  ``u_sched.a_tap_chroma[20]$_DFF_P_/QN``     ``u_gather_a.chroma_position[20]$_DFF_P_/D``       2  clk
       4.9  ``n_vec_mvy[9]``                            ``u_sched.in_mvy[9]$_DFF_P_/D``                    1  clk
==========  ==========================================  ============================================  ======  ==========


Not run
-------

The extra mutant and DRC draws of run 009 were not repeated; the default draws passed.
