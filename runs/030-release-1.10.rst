Run 030: release 1.10, the join at reference A's frame end
==========================================================

Release 1.9 let a joining side place the neighbour's first row of the next
frame at reference A's next row as soon as A stood at a band end that the
scheduler had released, with no beat of A or the vectors offered. That state
also arises at an inner band end of a frame of two or more bands, and a
vector source that waits on ``n_vec_ready`` gives it by itself. When A then
began the row without its ``sof``, the block restarted onto the neighbour's
frame and the rest of the switching frame was lost. This run mends it in
every configuration, lays every configuration out again and signs each one
off with ``--record``.

Cause and mend
--------------

At a released band end the block cannot tell from its ports whether A's
frame goes on, and under the fetch order it must take the neighbour's first
row without waiting for A's next row. The interface now carries the frame
end: on reference A, the last beat of a row names the frame of the next row,
so the frame's last row carries ``fid`` + 1 there (the interface
specification, section Reference streams). The pins do not change. The
writer registers ``frame_end`` when A takes a last beat whose ``fid`` is not
its frame's, and the join takes the held ``sof`` once A has taken the joined
frame's ``sof`` or that beat. Under the fetch order the neighbour's first row
of a frame is sent only after A's last row of the frame before, so the link
is not held there.

The first form of the mend left ``pending`` set when the neighbour's ``sof``
reached the halo head in exactly the cycle in which A took the next frame's
``sof``, and the block restarted at the following frame's ``sof``. A take of
that ``sof`` in the same cycle now confirms the row at once
(``edge_*_join_sof_offsets`` sweeps the offset from -12 to +12 cycles).

Cases
-----

Each case below runs on the base, under ECO 1, on the grade (at 833.3 ps)
and at REACH 4. On release 1.9's writer (commit 866b7b9) with this release's
benches, every band-pause case fails in every configuration, and passes on
this release's:

=========================================  ==========================================  ==============================
case                                       release 1.9                                 release 1.10
=========================================  ==========================================  ==============================
block ``edge_west_join_band_pause``,       the link carries ten beats of frame 3's     frame 2's second band comes
``edge_east_join_band_pause``, their       first row before A takes frame 2's last     out with the fill; the side
``_late`` and ``_ready`` forms             beat (base, cycle 43101 west, 43081 east)   joins at frame 3's first row
                                                                                       with no restart
pair ``seam_clear_band_pause_west``,       copy 1 (west ahead) or copy 0 (east ahead)  the paused copy finishes the
``_east``                                  takes vector 5120 with 28 of the 35 rows    switching frame, both join at
                                           it reads delivered: the restart lost them   the next frame, no restart
pair ``seam_clear_band_pause_ready``,      a restart notice on a halo output (base,    no notice, every output beat
``outer_west_join_band_pause``,            cycles 44197, 33134, 33144 and 33134)       equals the case's
``outer_east_join_band_pause``,
``outer_west_join_band_pause_ready``
block ``edge_west_join_sof_offsets``,      pass                                        pass; the first form of the
``edge_east_join_sof_offsets``                                                         mend restarts at offset 0
pair ``seam_clear_order_mirrored_1``,      pass                                        pass; with ``frame_end`` held
``_2`` (the fetch order east to west)                                                  at 0 they stop at the
                                                                                       switching frame's end, as
                                                                                       ``seam_clear_order_1`` and
                                                                                       ``_2`` do
=========================================  ==========================================  ==============================

With ``frame_end`` held at 1, ``seam_clear_band_pause_east`` restarts as on
release 1.9. The benches check their own reference A source: a row start
fails the run when the last beat before it named the wrong frame.

Layout
------

Every configuration was laid out again from the mended RTL with the flow as it
was (``make final eco`` and the ECO 1, grade and derivative chains, side by
side at four threads each). The base ECO's first extraction read -192.8 ps
against its aim (constraints/mbc_eco.sdc, at the SRAM ``ce_in`` pins) and its
repair resized 25 cells to +0.9 ps, with 174 hold buffers. The grade's ECO
started at +8.4 ps and added 110 hold buffers; the derivative's two rounds
left +0.8 ps against its aim and 125 hold buffers. Sign-off's ``slack`` alone
then read +37.4 / +7.8 ps (base), +15.6 / +8.9 ps (grade) and +51.6 / +8.3 ps
(derivative) for setup at SS and hold at FF.

Two own checks failed on the derivative's first layout:

* ``make r4-check_clock_tree``: skew at SS 88.1 ps over every sink (limit
  80 ps). The clock of ``u_linebuf.g_b[4]`` arrived at 248.3 ps, 62.6 ps ahead
  of the registers' mean of 310.9 ps, and the latest registers (the vector
  input registers ``u_sched.in_pix``, behind their clock gate) at up to
  336.3 ps. The flow hangs each SRAM's clock buffer about 40 ps ahead of its
  registers' mean, and this one landed higher in the tree. A step after the
  ECO rounds (flow/sram_clock_swap.tcl, ``SRAM_AHEAD_MAX`` = 50 ps for the
  derivative) swaps such a buffer to its LVT and then RVT twin, which keep the
  footprint and the routing. BUFx6f_ASAP7_75t_R put the SRAM at 266.0 ps
  (44.9 ps ahead) and the skew at 73.9 ps. In a trial on the routed block the
  SRAM's own paths kept over 130 ps of slack at SS and FF before and after.
* ``make r4-check_floorplan_bad``: the bad input's middle flop of chain 3
  took its D from another chained flop, so the loose SI forked the chain and
  the check failed on the fork without naming the flop. The break now takes
  the first flop on from the middle whose D comes from logic.

The base pair's sign-off then failed ``ir``: 0.551 % of VDD at its clock port
buffer below the ``clk`` pin (limit 0.5 %), where release 1.9's base pair had
read 0.383 %. Every pair now holds that buffer between the M9 supply straps
nearest its pin, as the grade's pair did since run 029. Sign-off's ``power``
and ``ir`` alone then read 0.258 / 0.197 % for the base pair and
0.288 / 0.181 % for the derivative's. The first sign-off of the base pair was
stopped there, and every pair was signed off on the rebuilt pairs.

ECO 1 on the new base rerouted 23 nets where its goal allows the patch's 22.
The patch changed the 22 nets that it names (spare_eco.log), and the router,
clearing two spacing markers of its first pass, also moved ``net5399``, an
unrelated net of the base: an M4 run near (57.6, 199.2) µm took a 0.3 µm jog
through two more M5 stubs. Holding every other net at dont_touch during the
edit, or keeping the patch's nets on M2 to M4, tried on scratch copies, left
23 again (``net5399``, then ``net8729``). The goal stays at 22, so
``mbc_eco1`` gives SIGNOFF FAIL on ``goals`` alone; every other check of it
passes.

The grade's sign-off failed ``electrical``: ten pins of the ``test_mode`` net
had up to 360.2 ps of slew at SS against 320 ps (``rebuffer1188/A`` and the SE
pins of six clock gates among them). Sign-off holds ``test_mode`` at 0 and
still judges its slew. The base's and the derivative's ECOs leave
``test_mode`` free (``TEST_MODE_FREE``), so that their repair buffers the net,
but the grade's constraints hold it at 0 in its ECO too, and its repair saw
nothing to do. Leaving it free in the grade's ECO was tried: its first timing
then read -337.6 ps and the repair resized 3,362 cells and added 614 buffers,
far beyond the net it was meant for, so that change was taken back (commit
b38bfb5) and the grade's layout rebuilt byte for byte as signed off (DEF
digest 637483434ac6). The slew stays open.

Sign-off
--------

Each sign-off ran with ``--record``, one at a time, in a worktree (signoff
1.6d). A first sign-off of the base pair was stopped after its ``ir`` failed,
and the pairs were built again before their sign-offs.

=======================  ==========  ==============  ==============================================
configuration            commit      verdict         notes (run 030)
=======================  ==========  ==============  ==============================================
``mbc``                  58b2ee1     SIGNOFF PASS    29 passed; setup +37.4 ps SS, hold +7.8 ps FF,
                                                     mutants 29 / 20 of 30 / 20
``mbc_eco1``             6e54224     SIGNOFF FAIL    29 passed; failed: goals (23 nets rerouted,
                                                     at most 22); setup +37.4 ps SS, hold +7.8 ps
                                                     FF, mutants 29 / 20 of 30 / 20
``mbc_1g2``              4f81328     SIGNOFF FAIL    29 passed; failed: electrical (slew of the
                                                     ``test_mode`` net, 360.2 ps at SS, limit
                                                     320 ps); setup +15.6 ps SS, hold +8.9 ps FF,
                                                     mutants 28 / 20 of 30 / 20
``mbc_r4``               4f81328     SIGNOFF PASS    29 passed; setup +51.6 ps SS, hold +8.3 ps FF,
                                                     mutants 26 / 17 of 30 / 20
``mbc_pair``             4f81328     SIGNOFF OPEN    27 passed; mutants 28 / 19 of 30 / 20;
                                                     IR 0.26 / 0.20 %; open: slack ('tool:' row)
``mbc_pair_eco1``        --          not run         not signed off on release 1.10's layouts
``mbc_pair_1g2``         --          not run         not signed off on release 1.10's layouts
``mbc_pair_r4``          --          not run         not signed off on release 1.10's layouts
=======================  ==========  ==============  ==============================================

==============================================  ============  =======================================================
figure (run 030)                                limit         base / ECO 1 / grade / ``mbc_r4``
==============================================  ============  =======================================================
setup slack at SS, func                         0             +37.4 / +37.4 / +15.6 / +51.6 ps
hold slack at FF, func                          0             +7.8 / +7.8 / +8.9 / +8.3 ps
power at TT on the workload                     reported      77.75 / 77.75 / 93.53 / 98.13 mW
placed cells                                    reported      57,746 / 57,746 / 62,720 / 72,599
static IR drop, worst supply                    2.5 %         1.27 / 1.27 / 1.17 / 0.99 %
mutants caught of 30 / 20                       85 % / 70 %   29, 20 / 29, 20 / 28, 20 / 26, 17
lines, branches covered                         90 %, 90 %    99.2, 98.3 % / 99.2, 98.3 % / 99.3, 98.3 % / 99.2, 98.3 %
clock skew at SS / TT / FF (own)                80 ps         71.2 / 54.6 / 44.9 ; the same ; 73.0 / 60.1 / 54.2 ;
                                                              73.9 / 59.0 / 55.9 ps
clock insertion at SS (own)                     350 ps        298.3 / 298.3 / 308.3 / 336.3 ps
SLVT share of cells (own)                       28 %          5.89 / 5.89 / 12.66 / 7.33 %
views, worst gap (own)                          5 ps          0.77 / 0.77 / 0.64 / 3.42 ps
==============================================  ============  =======================================================

Every own check of ``make signoff``'s lists passes on these layouts (logs of
``make check_*``, ``eco1-*``, ``1g2-*`` and ``r4-*``), after the two changes
above for the derivative. The pairs' flat timing (``make check_seam`` and its
forms) passes every session on the rebuilt pairs:

==========  ===================  ====================  ===================
pair        input hold, FF       output setup, SS      reset feed, SS
==========  ===================  ====================  ===================
base        +16.4 ps             +53.4 ps              +42.5 ps
ECO 1       +16.0 ps             +51.2 ps              +41.1 ps
grade       +15.7 ps             +61.8 ps              +35.6 ps
derivative  +13.7 ps             +26.9 ps              +31.9 ps
==========  ===================  ====================  ===================

Not run
-------

* The sign-offs of the pairs of ECO 1, the grade and the derivative on this
  release's layouts; their last are release 1.9's (runs 028 and 029). The
  derivative's pair had sign-off's ``power`` and ``ir`` alone (above).
* A whole ``make signoff`` and ``make ci`` at one commit. The ci steps live,
  live-bad, r4-live, r4-cases, gates, gates-bad, xcheck and 1g2-function
  passed with this release's RTL and benches; the rest were stopped to free
  the machine for the sign-offs.
