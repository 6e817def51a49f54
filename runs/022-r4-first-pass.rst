Run 022: the derivative mbc_r4, first full pass
===============================================

The derivative runs release 1.3's function at REACH 4, with ten SRAMs, on an
outline of its own (doc/plan.rst, section Derivative at REACH 4). This run took
it from its first synthesis to GDS, views and its pair, at commits 59a34e5 to
dab9562, with eight threads for the layout.

Bench and netlist
-----------------

Sign-off's bench passes all twelve runs of ``mbc_r4`` and of ``mbc_pair_r4``
on the RTL, against the model's cases at REACH 4 (16 of 16 items each). The
rate over a band is 717.6 pixels per kcycle (727 planned, limit 664), 800
within a band, and the latency 18 cycles. At the default seed, with the cases
at the source rule's bounds as an extra bench:

=================  ======  ========  ==============  ================
design             lines   branches  mutants caught  control mutants
=================  ======  ========  ==============  ================
``mbc_r4``         100 %   99.2 %    26 of 30        18 of 20
``mbc_pair_r4``    100 %   98.9 %    26 of 30        18 of 20
=================  ======  ========  ==============  ================

The survivors are 7, 9, 11, 21, 107 and 109 at the block and 11, 20, 28, 95
and 107 at the pair. Block 21, block 109 and pair 28 are equivalent by
reasoning, block 9 and 11 at both levels differ only in test or scan mode, and
block 7, block 107, pair 20, pair 95 and pair 107 are neither caught nor shown
equivalent. The released ``lag`` hold of two rows stops the block at REACH 4 at
every period from 0.80 to 1.25 ns::

    no progress for 40000 cycles at cycle 94516: refa 7360, refb 7362, vec 7040, out 7040 of 7680

A lead of two rows lies outside the source rule, so under ``MBC_R4`` the run of
record ``lag`` holds one row and passes, and the two-row hold runs as
``lag_lead_2``, which ``make r4-live_bad`` requires to stop.

The first synthesis gives 60,687 cells (sign-off's ``size`` counts 60,506)
against the estimate of about 60,000, and 36,562 µm² with the SRAMs. The
outline at 48% and 1.5 times the width is a die of 224.640 × 341.280 µm
(76,665.1 µm²) and a core of 222.480 × 339.120 µm.

Floorplan
---------

Both arrangements were placed from the same netlist and settings. The
distances come from the macro's LEF: read pins 0.05 to 36.8 µm up the 84 µm
pin edge, mirrored in a flipped macro.

===================================  ==================  ==================
figure                               stacked             middle (kept)
===================================  ==================  ==================
three-high stacks                    outer columns       inner columns
orientation from the top             up, flip, up        up, flip, flip
third row's read pins from the top   131 to 168 µm       84 to 121 µm
pair's meeting point
worst read pin from the middle row   126 µm              79 µm
longest placed read-data wire        148.3 µm            162.7 µm
read-data nets, half-perimeter       87.6 mm             103.2 mm
placed setup slack at SS             −3.4 ps             +9.3 ps
===================================  ==================  ==================

.. image:: 022-stacked.png
   :width: 200

.. image:: 022-middle.png
   :width: 200

We keep the middle arrangement, with the shorter worst read-pin distance and
the better placed slack. On the placed blocks its longest read-data wire is
the longer one: the placer puts part of reference B's capture registers (for
example ``first_word[456]`` of ``g_b[1]``) into the free space below the
two-high stack, 140 µm below the macro. No read path is within 50 ps of
failing in either arrangement, so the capture registers stay in the gather.

The flow's repair at placement took clock inverters (CKINVDC) for the scan
hop from ``scan_in[2]``, which the chain check does not walk through, and the
tree step stopped. As for the grade, the derivative bars them from data paths.
Placed again with that setting, the middle arrangement reads −5.3 ps at SS
(46 endpoints of ``u_mix.side_read`` to ``u_mix.beat``), within 5% of the
period. The path classes near zero:

=============================================================  ========  =====
class                                                          slack     ends
=============================================================  ========  =====
``u_mix.side_read[]`` -> ``u_mix.beat[]``                      −5.3 ps   46
``u_mix.g_side[].entry[]`` -> ``u_mix.beat[]``                 −2.9 ps   6
``u_sched.stage3_step_x[]`` -> ``u_sched.b_tap_chroma[]``      −1.1 ps   2
``u_mix.side_read[]`` -> ``u_mix.blend[]``                     −0.8 ps   24
``u_writer.g_merge[].own_part[]`` -> ``scan_out[]``            +2.0 ps   1
``u_filter_b.filtered_luma[]`` -> ``u_mix.beat[]``             +3.0 ps   3
=============================================================  ========  =====

None of them calls for an RTL change. After the tree, routing and the ECO
round, setup slack at sign-off is +43.2 ps.

Clock tree
----------

The tree is a copy of the base's (SLVT buffers, skew bound 60 ps, SRAM clock
pins hung on the register tree afterwards). ``make r4-check_clock_tree`` fails
at SS::

    slow       clk       13365    311.6    326.5    356.4     44.8     28.7 u_mbc.u_sched.frame_slot[2]$_SDFF_PP0_
    FAIL: clk insertion 356.4 ps over 350 ps

The tree builder reports 310 to 327 ps for 13,365 sinks and 31.1 mm of wire,
against 272 to 292 ps, 11,713 sinks and 25.7 mm in the base. The slowest
registers, near the clock pin, hang three levels below a leaf buffer
(``clkbuf_leaf_22_clk``, then a one-load BUFx4 of 53 ps), which the builder
added to bring them level with the far branches. The SRAM taps of the bottom
row land 58 and 76 ps after their registers. The Liberty view's
``max_clock_tree_path`` at SS starts at 399.5 ps, over the 350 ps the own
checks hold. The tree was not designed again in this run.

Own checks and sign-off
-----------------------

=================================  ===============================================
check                              result
=================================  ===============================================
``r4-check_floorplan``             pass, utilization 51.7% placed
``r4-check_clock_tree``            fail, 356.4 ps at SS (above)
``r4-check_ports``                 pass in func and shift at SS, TT and FF; worst
                                   north input setup +85.5 ps, south output setup
                                   +180.5 ps at SS
``r4-check_vt``                    pass, SLVT 5.78% of cells
``r4-check_views``                 pass, worst gap 0.79 ps at SS
``r4-scan_shift``                  pass, 16 chains (15 of 890 flops, one of 226)
``r4-check_spares``                pass, 58 clusters, farthest register 28.2 µm
``signoff/mbc_r4.toml``            SIGNOFF FAIL, 27 passed; failed: electrical,
                                   record
=================================  ===============================================

::

    fail slew/func/SS: 15 pins over; worst u_mbc.u_filter_b.u_chroma_gate.u_icg/SE 0.3345 ns (at most 0.32)
    error run: runs/signoff.csv has no row for mbc_r4: run once with --record, and commit it
    figures: ... synth_cells=60506 die_area_um2=76665 core_area_um2=75447 cell_area_um2=11056 power_mw=98.029 setup_slack_ns=0.043234

The slew misses are the ``test_mode`` net at the clock gates' test enables,
which no repair step buffered. ``record`` has no row yet, since no
``--record`` run of the derivative was made.

.. image:: 022-layout.png
   :width: 240

The pair
--------

``mbc_pair_r4`` abuts two copies from the derivative's views (224.640 µm
wide each) inside the pair's 8.64 µm margin, and routed in about a minute.
``signoff/mbc_pair_r4.toml`` gives SIGNOFF FAIL, 24 passed; failed: gatesim,
ir, slack, levels, record. ``levels`` fails because the block's own run
failed, and ``record`` for want of a row. DRC and LVS pass::

    fail output_setup/func/SS: -0.27473 ns (at least 0), u_east/scan_out[12] to scan_out_1[12]
    fail hold/func/SS: -0.2739 ns (at least 0), n_vec_conf_1[5] to u_east/n_vec_conf[5]
    fail synth/test=ring,cases=cases: fails from seed1, seed3: BENCH FAIL n_vec_ready_0 high twice within five cycles at cycle 7072
    fail drop/VDD: 18.025 % (at most 0.5), 126 mV at clk_port_buffer1 (234.414, 356.13)

* Slack: the port misses have the size and the ports of the released pairs'
  'tool:' rows (input hold −274 ps, output setup −275 ps at SS), against
  copies whose arcs carry 311 to 356 ps of insertion. We have not shown the
  cause for this configuration, so no row is added to signoff/pending for
  it.
* Gate simulation: the pair's netlist with the copies' RTL fails every run of
  record from start states 1 and 3, while the RTL bench of the pair and the
  block's gate simulation of its synthesized and final netlists (24 of 24)
  pass. The cause is not found.
* IR drop: 18% on VDD and 23% on VSS at the clock port buffer in the
  north margin, above the copies' top edge at 349.9 µm. The released pairs
  pass this check with the same margin grid, and the cause has not been
  analysed.

The flat timing of the pair, ``make r4-check_seam``, with the port budgets
counted from the copies' registers, passes every session in func and shift at
SS, TT and FF: worst seam hold +186.7 ps and north input hold +33.9 ps at SS,
east halo input hold +13.0 ps at FF, resets setup +13.2 ps at SS, and hold
inside the copies +8.6 ps at FF. Port-register skew is not judged there.
