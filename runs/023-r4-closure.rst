Run 023: the derivative mbc_r4 closed
=====================================

This run closed the derivative and its pair from the RTL freeze of run 022,
with a clock tree designed for ten SRAMs. The layouts come from commit 5b34813
(block and pair settings), the views and benches from a8c299e, at eight
threads. The RTL did not change. Every class that run 022 left open is below,
each with its cause, its fix and the figures before and after. Placement
trials ran in build folders of their own from the same netlist.

Clock tree
----------

Cause
~~~~~

The tree builder roots its tree at the sinks' centre, so every branch runs
from the north clock pin down to the middle of the core and out again. Of the
13,365 register sinks, 12,469 sit behind 75 clock gates, and the builder
reached the gates early (160 ps before their last register) to make up for
the subtrees behind them. The gates are instantiated ICGx1 cells that the
flow's cell list kept the builder from sizing, though the largest drive 1,200
registers each: behind the reference capture and align gates the subtree took
110 ps after a 26 to 45 ps gate. The ungated registers near the pin were then
padded down to the gated ones with BUFx4 stages of 38 to 53 ps, which routed
slower than the builder had estimated. The SRAM clock pins were hung on the
ungated nets above their own registers, which for the bottom row lie in the
writer at the top of the core: ``g_b[4]`` was fed from
``clkbuf_leaf_22_clk`` at (154.2, 316.3) through about 280 µm of branch, and
arrived 76 ps after its registers.

Fix
~~~

* The builder may size the clock gates (ICGx1 to ICGx5). The DC variants stay
  barred, since they add a latch output that no check reads.
* The builder pads with BUFx6f at the least.
* Each SRAM hangs on an ungated, upright tree net within 50 µm of its clock
  pin, chosen as before by the arrival that puts it about 40 ps ahead of its
  registers, with a wire estimate of 0.5 ps per µm.
* The own clock check counts the SRAM clock pins as sinks, judges SS, TT and
  FF, and holds the Liberty view's ``max_clock_tree_path`` at SS to the
  350 ps limit (``make r4-check_clock_tree``). On the run 022 layout it fails
  as it must (402.1 ps and 116.3 ps of skew at SS, 399.5 ps on the arc).

In trials on the run 022 placement the builder's latency fell from 294 to
315 ps with the gates fixed, to 288 to 304 ps with them sized, and to 284 to
298 ps with BUFx6f as the smallest buffer. Cloning the gates
(``-clone_clock_gates``) made about 570 gates and gave 300 to 317 ps.

Structure
~~~~~~~~~

The trunk leaves the north pin at (112.6, 340.1) and runs down the west
aisle, through BUFx12f stages at (77.1, 280.9) and (77.5, 193.5), to the
sinks' centre, and fans out from there to 504 leaf buffers. The ungated tree
has up to seven levels from the pin to a gate's input, and each of the 75
sized gates has a subtree of two to three levels of its own. Each SRAM clock
buffer hangs beside its macro on a tree net within 50 µm, six of them through
a tap buffer. The latest register sits in the writer near the pin
(``g_side_acc[1].high[21]``, 316.5 ps), behind an ICGx2 whose clock arrives
at 222.8 ps, because the trunk reaches the north band by way of the centre.

===================================  ====================  ====================
figure at SS                         run 022               run 023
===================================  ====================  ====================
builder latency                      310.1 to 327.4 ps     282.6 to 302.8 ps
sinks, tree buffers                  13,365, 640           13,365, 616
tree wire                            31,102 µm             31,507 µm
path depth                           8 to 11               9 to 10
registers, routed                    311.6 to 356.4 ps     285.2 to 316.7 ps
skew of the registers                44.8 ps               31.5 ps
every sink with the SRAM pins        285.8 to 402.1 ps     251.3 to 316.7 ps
skew with the SRAM pins              116.3 ps              65.4 ps
SRAM pins ahead of the clk mean      −75.6 to +40.6 ps     +20.9 to +52.2 ps
Liberty ``max_clock_tree_path``      399.5 ps              300.0 ps
===================================  ====================  ====================

At TT every sink lies between 196.1 and 247.0 ps (skew 50.9 ps), at FF
between 166.9 and 213.0 ps (46.0 ps). The insertion meets the 320 ps target
at SS with 3.3 ps in hand.

The tree moves the SRAMs' launch and capture, so the SRAM paths were timed
before and after at SS (``make r4-read_slack``):

===================================  ============  ============
worst slack at SS                    run 022       run 023
===================================  ============  ============
read paths out of an SRAM            317.1 ps      358.8 ps
write paths into an SRAM, setup      89.3 ps       157.3 ps
write paths into an SRAM, hold       81.6 ps       94.9 ps
===================================  ============  ============

Slew on test_mode
-----------------

The flow's constraints held ``test_mode`` at 0 by case analysis, and repair
leaves a net that is held constant alone. The net kept the buffers and
inverters that synthesis built and the one port buffer that the flow adds
before routing (12 cells), and in the taller derivative their wires
reached 334.5 ps at 15 clock gate test enables (limit 320 ps). The base and
the grade build the same net with 10 and 9 cells in an outline 10% lower and
8% narrower, and sign-off read no slew over 254.9 and 244.1 ps on any of
their pins (run 021). With ``TEST_MODE_FREE`` set for the derivative, the
flow leaves ``test_mode`` free and untimed, as it does ``scan_en``, and repair
builds a tree of 20 cells to the 75 test enables. Sign-off's ``electrical``
now passes, with its worst pin at 317.5 ps. The router's own timer reads only
102.5 ps at the worst test enable of run 022; the difference to sign-off's
reading was not explained.

Read-data placement
-------------------

Each capture register takes one bit from every SRAM of its reference and
feeds the row alignment, whose paths bind placement. The placer therefore
puts many capture registers near the filters at the foot of the core and
spends the wire on the read paths, which keep over 300 ps of setup slack. We
made four attempts at placement and kept the first:

=========================================  ==========  ===========  ===============
attempt                                    longest     read nets    setup at SS
=========================================  ==========  ===========  ===============
run 022, stacked arrangement               148.3 µm    87.6 mm      −3.4 ps placed
run 022, middle arrangement                162.7 µm    103.2 mm     +9.3 ps placed
soft blockage on each empty slot (kept)    167.4 µm    82.2 mm      +38.3 ps routed
region at the middle row, read cells       122.1 µm    123.4 mm     −83.6 ps routed¹
region at the middle row, registers only   173.4 µm    158.5 mm     not routed
region over the top two rows, read cells   126.9 µm    141.1 mm     −425.0 ps placed
=========================================  ==========  ===========  ===============

¹ On the routed layout before the ECO round. The tree step's repair had added
3,807 cells there, against 1,533 in the kept layout.

The blockage moved reference B's registers out of the empty slot into the
aisle beside it (``first_word[452]`` at 190.0, 78.4 µm), 165 µm from
``g_b[1]``'s read pins. The regions shorten the read wires but pull the
alignment's paths apart (``window_offset`` to ``row`` and ``first_word`` to
``row``). The longest read wire stays open, with 167.4 µm against the stacked
arrangement's 148.3 µm. The regions remain in derivative/r4/floorplan.tcl
behind ``CAPTURE_ROWS`` and ``CAPTURE_CELLS`` so that the trials can be
repeated.

The pair's gate simulation
--------------------------

From start state 1 the pair's RTL and its netlist both fail once the copies
are named alike: the netlist names them ``u_u_west`` and ``u_u_east``, so the
simulator draws other start values for them. The first signal that matters is
``n_refa_ready`` at time 0. The benches declared ``rst_n`` low from time zero,
which is no event, so the reset synchronizer of a copy
(``u_core_reset.stage2``) kept its random start value of 1 until the first
clk edge. The writer then reloaded ``ref_ready_q`` from a random
``cfg_enable`` at the first edge, and at the second the bench's source took
beat 0 of frame 0 while the copy was being reset. The copy locked a frame late,
and the scheduler's dropping of stale vectors tripped the bench's five-cycle
check (``n_vec_ready_0 high twice within five cycles at cycle 7072``).

The fault lies in the benches. Both now lower ``rst_n`` 1 ps into the run.
From the zero start every run is cycle for cycle as before. In trials outside
sign-off the pair's netlist passed 60 of 60 runs from the zero, ones and
random starts 1 to 3 (37 before) and 216 of 216 from starts 4 to 19. The
released designs share the benches and reach the same state in simulation:
the released pair failed 45 of 252 runs from starts 4, 10, 17 and 19, and
the released block's bench every run from start 10, while sign-off's starts
1 to 3 pass there. Silicon can't reach it, because a low reset pin clears the
synchronizer before any clock edge. The benches of every configuration now
carry the fix.

The pair's IR drop
------------------

The derivative is 341.28 µm high, which is 13.17 strap pitches of 25.92 µm,
so the pair's M8 pattern put a 14th strap pair (VSS at 353.16, VDD at
356.36 µm) into the north margin (349.92 to 358.56 µm). There the straps blocked the grid's stacks
from the margin's M1 and M2 rails up to M9, and the rails of the clock port
buffer at the seam (234.4, 356.1) were fed only from the side margins'
M5 straps, 230 µm away. The released pairs' buffer stands at the same place,
at the seam in the north margin (216.9, 322.1), but there the next strap pair
would fall at 327.24 and 330.44 µm, outside the die of 324.0 µm, so every
M9 strap has its stacks in the margin. The derivative's width (8.67 pitches) also put the east
copy's M9 pins off the pair's single M9 pattern. The pair now stops its M8
pattern at the copies' last strap and draws an M9 pattern per copy.

==============  ===========  ===========
drop at SS      run 022      run 023
==============  ===========  ===========
VDD             18.0 %       0.30 %
VSS             22.9 %       0.30 %
==============  ===========  ===========

In a trial with the M8 pattern stopped alone, VSS still read 0.61 %, since
the nearest VSS strap stood 10.8 µm from the buffer.

The pair's port slack
---------------------

Sign-off's own reports show the cause of the released pairs' 'tool:' rows.
Its effective constraints give each input a minimum delay of 0 ps from the
clock port::

    set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay [get_ports {n_vec_conf_1[5]}]

and its worst hold path of the closed pair starts at the port at 0 ps, with
no network latency, and ends on a library hold time of the copy::

    0.0000    0.0000   clock network delay (propagated)
    0.0000    0.0000 v input external delay
    0.0233    0.0245 v input1089/Y (BUFx3_ASAP7_75t_SL)
    0.0030    0.0591 ^ u_west/clk (mbc_r4)
    0.2130    0.2801   library hold time
             -0.2539   slack (VIOLATED)

The block's own sign-off times the same port against the mean arrival of its
registers (288.0 ps at SS) and finds +33.8 ps of hold, so the pair's miss is
that slack less the mean arrival, within 0.4 ps. The misses follow the copies'
insertion: from run 022 to run 023 the views' ``min_clock_tree_path`` at SS
fell by 32 ps (262.7 to 230.6 ps), the worst input hold miss by 20 ps
(−273.9 to −253.9 ps) and the worst output setup miss by 10 ps (−274.7 to
−264.6 ps). ``mbc_pair_r4:slack`` therefore takes the released pairs' row,
and the flat timing of ``make r4-check_seam`` stands in.

The flat timing first failed on the closed layout: the core reset's path to
``u_mix.s_sol`` missed by 2.4 ps at SS, because the pair's feed to each
copy's ``rst_n`` pin took 157 ps of the 155 ps that the routed block had left.
As for the grade, the routed block's ECO now repairs the core reset against a
bound of 820 ps (derivative/r4/mbc_r4_eco.sdc), which resized 16 cells.

=================================  ============  ============
flat timing of the pair            run 022       run 023
=================================  ============  ============
inputs hold, worst at FF           +13.0 ps      +11.8 ps
outputs setup, worst at SS         not recorded  +53.8 ps
resets setup at SS                 +13.2 ps      +27.6 ps
inside the copies, hold at FF      +8.6 ps       +8.4 ps
=================================  ============  ============

Tests
-----

Three survivors are caught by new directed cases, counted as an extra bench:
block 7 by ``directed_config_waiting``, pair 20 and pair 107 by
``directed_first_row`` (derivative/r4/mutants.rst). Block 107 and pair 95
have neither a case nor a proof. ``make r4-lockstep`` runs the block beside
copies of both mutants and compares every output in every cycle: 68 runs
agree, among them runs in which mutant 107 holds a row back for up to 25,336
cycles, and only a run that breaks the halo link rule on purpose differs, in
the cycle at which the readies rise after a restart. Block mutant 107 can only
hold a row back before a band's first group, and pair mutant 95 can only move
a restart's flush, which the interface leaves open.

``live_band_start_east`` holds the east halo 10 rows ahead at a band start
(case ``edge_west_bands_r4``) and passes in ``make r4-live``;
``live_band_start_east_11`` stops in ``make r4-live_bad``, with no progress for
40,000 cycles.

On the way the lockstep runs found a stop of the design itself: a west edge
copy switched to ``edge_west`` = 0 at a frame whose ``fid`` equals its lock
frame keeps the halo counters it had as an edge, and stops in that frame. The
RTL is shared with the released block. It was not changed in this run.

Views
-----

``make r4-views-commit`` copied the LEF, the Liberty models at SS, TT and FF
and the pin order into derivative/r4/mbc_r4, and three ``[[rebuilt]]``
entries hold them to the built views. ``make r4-check_views`` finds every
port's timing within 0.71 ps of the routed block at SS, 0.66 ps at TT and
0.56 ps at FF.

Own checks
----------

=================================  ===============================================
check                              result
=================================  ===============================================
``r4-check_floorplan``             pass, utilization 51.6 %
``r4-check_clock_tree``            pass at SS, TT and FF, and the Liberty arc
``r4-check_ports``                 pass in func and shift at SS, TT and FF
``r4-check_vt``                    pass, SLVT 5.54 % of cells
``r4-check_views``                 pass, worst gap 0.71 ps at SS
``r4-scan_shift``                  pass, 16 chains (15 of 890 flops, one of 226)
``r4-check_spares``                pass, farthest register 28.1 µm
``r4-check_seam``                  pass in func and shift at SS, TT and FF
=================================  ===============================================

Sign-off
--------

Both runs were made with ``--record`` at commit a8c299e, whose rows are in
runs/signoff.csv. ``mbc_r4``::

    PASS  slack        42 of 42 items passed, 400 s
    PASS  electrical   13 of 13 items passed, 393 s
    PASS  rebuilt      5 of 5 items passed, 3 s
    PASS  mutants      2 of 2 items passed, 1212 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... synth_cells=60506 die_area_um2=76665 cell_area_um2=11067 power_mw=97.891 setup_slack_ns=0.038316 hold_slack_ns=0.008055
    SIGNOFF PASS mbc_r4: 29 passed; not applicable: frozen, antenna, levels, faults, record

``mbc_pair_r4``::

    OPEN  slack        28 of 36 items passed, 22 s
            fail hold/func/SS: -0.25388 ns (at least 0), scan_in_0[9] to u_west/scan_in[9]; 1096 of 1278 endpoints miss [open: tool: ...]
    PASS  gatesim      24 of 24 items passed, 160 s
    PASS  ir           2 of 2 items passed, 212 s
    PASS  drc          3 of 3 items passed, 1714 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN mbc_pair_r4 (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, goals, faults, record

At that commit the block's draw caught 26 of 30 mutants (18 of 20 in control
logic), since the directed cases came in e25224d. With them, ``--only
lock,design,bench,coverage,mutants`` runs on the same RTL caught 27 of 30 and
18 of 20 at the block and 28 of 30 and 19 of 20 at the pair.

The block's worst slew at SS is 317.4 ps on a data net (``_068607_/Y``),
against 320 ps. The DRC deck ran on sampled windows, 161 of 805 at the block
and 339 of 1,692 at the pair.

.. image:: 023-layout.png
   :width: 240

.. image:: 023-clock.png
   :width: 240

.. image:: 023-pair.png
   :width: 400

Not run in this run: ``make ci``, ``make r4-record`` and ``make
r4-period_sweep``. The clean-clone ``make signoff`` of release 1.6 follows in
run 024.
