Horsens-MBC integration notes
=============================

The block ``mbc`` is a hard macro of 207.36 x 306.72 um. The chip places six
copies in a row, unrotated and abutted west to east, copy 0 at the west end of
the panel and copy 5 at the east end. Neighbours connect pin to pin across each
seam, with no routing between them. ``mbc_pair`` abuts two copies from the
block's views and is our proof of the seam.


Views
-----

================  =====================  ===========================================  ==========
view              file                   written by                                   committed
================  =====================  ===========================================  ==========
LEF abstract      ``mbc.lef``            flow/views/write_views.tcl, SS session       views/
Liberty           ``mbc_SS.lib``,        flow/views/write_views.tcl, one session      views/
                  ``mbc_TT.lib``,        a corner
                  ``mbc_FF.lib``
pin order         ``mbc_pins.txt``       flow/views/write_views.tcl, SS session       views/
GDS               ``mbc.gds``            copied from build/mbc/final                  no
netlist           ``mbc.v``              flow/views/write_views.tcl, SS session       no
SPEF              ``mbc_SS.spef``, ...   flow/views/extract.tcl, one session for      no
                                         all corners
SDC per mode      ``mbc_func.sdc``,      flow/views/write_mode_sdc.tcl, SS            no
                  ``mbc_shift.sdc``      libraries
================  =====================  ===========================================  ==========

``make views`` writes every view into build/mbc/views/ from the routed block
(build/mbc/results/asap7/mbc/base/6_final.odb, copied first so that every
session reads the same layout). It depends on ``make final``, so it rebuilds a
stale layout first. The sessions read these libraries:

======  =================================================================
corner  libraries
======  =================================================================
SS      ``SLOW_LIB_FILES`` of the flow (ASAP7 SS cells and the SRAM)
TT      ``TC_NLDM_LIB_FILES`` and ``ADDITIONAL_LIBS`` (TT cells and the SRAM)
FF      ``FAST_LIB_FILES`` (FF cells and the SRAM)
======  =================================================================

The Liberty models are written from the functional constraints without driving
cells, derates and clock uncertainty (build/mbc/views/mbc_model.sdc), so the
chip applies its own. The netlist, the abstract and the pin order come from the
SS session. The three SPEF files are one extraction by OpenROAD from the
routed DEF, with the platform's cut resistances, and equal the extraction that
the block is signed off with (below). The mode SDCs are constraints/mbc_func.sdc
and constraints/mbc_shift.sdc with the port budgets resolved against a register
of the block (``-reference_pin``, see Port budgets). The netlist, the SPEF and
the mode SDCs serve flat timing of the block inside the chip.

The committed views were written from the run 025 layout (release 1.7, commit
8065db6), which kept the LEF and the pin order of releases 1.0 to 1.6 and
changed the Liberty views. ``make views-commit`` copies a new set into views/,
and sign-off's ``rebuilt`` check holds the committed views to a rebuild. ``make
check_views`` compares each Liberty view's port arcs, the clock pins' clock tree
arcs and the resets' arcs with the routed block at its corner, on the same
parasitics. In run 025 the worst difference was 0.79, 0.65 and 0.46 ps at SS,
TT and FF (limit 5 ps), and every clock tree and reset arc was equal.


Six copies abutted
------------------

Every pin sits on an edge of the die, at the offset given in views/mbc_pins.txt
(pin centre, from the die's south-west corner). On the west and east edges each
east pin stands at exactly the offset and on the layer of the west pin it meets,
so ``he_out_X`` meets ``hw_in_X``, ``he_in_X`` meets ``hw_out_X`` and
``ring_out_X`` meets ``ring_in_X``:

====================  ====  ====================================  ====================================
offset (um)           pins  west edge                             east edge
====================  ====  ====================================  ====================================
269.868 to 270.252    3     ``ring_in_update``,                   ``ring_out_update``,
                            ``ring_in_shift``, ``ring_in_data``   ``ring_out_shift``, ``ring_out_data``
270.416 to 286.928    87    ``hw_out_*``                          ``he_in_*``
287.148 to 303.660    87    ``hw_in_*``                           ``he_out_*``
====================  ====  ====================================  ====================================

The 177 pins of each side alternate between M4 and M6. Each layer's pins lie at a
pitch of 0.384 um, M4 from 269.868 um and M6 from 270.032 um. The north edge
holds 470 pins (x from 35.916 to 171.280 um) and the south edge 102 pins (93.900
to 113.296 um), both on M5 and M7. ``clk`` is on M7 at x = 103.696 um, the middle
of the north edge.

The outer halo of copy 0 (west) and copy 5 (east) is left open and tied off.
The edge copies fill that halo themselves once the ring has set ``edge_west`` or
``edge_east`` (see Power-up and programming).

=======  ======================================  ======================================
copy     inputs tied low                         outputs left open
=======  ======================================  ======================================
0        ``hw_in_data``, ``hw_in_ref``,          ``hw_in_ready``, ``hw_out_data``,
         ``hw_in_sof``, ``hw_in_sol``,           ``hw_out_ref``, ``hw_out_sof``,
         ``hw_in_fid``, ``hw_in_valid``,         ``hw_out_sol``, ``hw_out_fid``,
         ``hw_out_ready``                        ``hw_out_valid``
5        the same on ``he_in_*`` and             the same on ``he_in_ready`` and
         ``he_out_ready``                        ``he_out_*``
=======  ======================================  ======================================

The ring runs through the six copies as one chain. The chip's configuration
master drives ``ring_in_*`` of copy 0, and ``ring_out_*`` of copy 5 returns to it.
``rst_n`` of all six copies must come from one source and be asserted together,
because a copy held in reset alone stops its neighbours' halo. Copies that leave
the shared reset on different frames fall into step through the frame lock (the
specification, section Frame lock). ``ring_rst_n`` is best shared as well, since
a copy in ring reset holds its ``ring_out_*`` low and so breaks the chain.

The fetch unit feeds each copy its own reference A, reference B and vector
streams, by bands (the specification, section Pixels and streams, and the
interface specification, sections Reference streams and Vector stream).

The fetch unit must keep to the source rule (the interface specification,
section Source rule). It should serve the reference rows in order: row k
of all six copies, west to east, before row k+1 of any copy, each copy's
160 beats in order, and it should wait on a copy whose ``ready`` is low.
Each copy is then offered row k when its west neighbour has taken row k
and its east neighbour row k−1. That is a lead of one row from the west
and none from the east, which every release allows. References A and B may
follow the order each on its own stream.

=================================================  ===================  ==========
fetch unit                                         releases 1.2, 1.3    grade
=================================================  ===================  ==========
row k of every copy, west to east, before row k+1  goes on              goes on
of any copy
one copy served row k+1 before its east            can stop             goes on
neighbour's row k
every copy served row k+1 before its east          can stop             can stop
neighbour's row k
=================================================  ===================  ==========

A fetch unit that makes a copy's reference wait for more halo than the rule
allows can stop the whole row of copies, since each copy's west halo waits
in that copy for its own reference part.


Clock
-----

``clk`` (1.0 GHz) and ``ring_clk`` (100 MHz) are asynchronous to each other and
enter at the north edge. We measured the insertion of the routed block with
``make check_clock_tree`` on the run 025 layout, one session a corner, over
every sink of the tree with the eight SRAM clock pins:

======  ========================  ========  ================  ================
corner  clk min / register mean   clk skew  ring_clk max      earliest SRAM
        / max (ps)                (ps)      (ps)              pin (ps)
======  ========================  ========  ================  ================
SS      237.9 / 284.0 / 298.7     60.8      156.6             240.5
TT      185.7 / 218.9 / 232.2     46.5      123.8             187.4
FF      158.4 / 184.5 / 195.9     37.6      107.5             159.3
======  ========================  ========  ================  ================

These figures include the 5 % late derate of constraints/mbc_func.sdc and the
slew of its driving cell at ``clk``, and come from the same extraction as the
views. The limits (350 ps insertion, 80 ps skew) hold at every corner. Each
SRAM clock pin hangs on a tree net within 50 µm of it and is fed about 40 ps
ahead of its registers on purpose, so that its inputs meet hold with few delay
cells. The earliest (``g_a[0]``) arrives 43.5 ps ahead of the register mean at
SS and 25.3 ps ahead at FF.

The Liberty views carry the insertion in their arcs. Every setup, hold and
clock-to-output arc is taken from the ``clk`` or ``ring_clk`` pin and so
includes the tree inside the block. The clock pins also have
``max_clock_tree_path`` and ``min_clock_tree_path`` arcs, without derate,
indexed by the transition at the pin. At the first index (run 025):

======  ==========================  ==========================  ======================
corner  clk max_clock_tree_path,    clk min_clock_tree_path,    ring_clk
        rise (ps)                   rise (ps)                   max_clock_tree_path,
                                                                rise (ps)
======  ==========================  ==========================  ======================
SS      273.47                      210.33                      136.53
TT      214.21                      166.02                      110.17
FF      181.67                      142.62                      96.91
======  ==========================  ==========================  ======================

The maximum arc is the latest clock pin and the minimum arc the earliest, an
SRAM's, without derate and driving cell. ``make check_views`` holds both to the
routed block on the views' own parasitics. The router's own extraction reads
the SRAM clock branches up to 22 ps faster, so the clock check reads the views'
extraction as well.

The chip's tree should treat each copy's ``clk`` pin as a sink with the
``max_clock_tree_path`` as its own delay, so that the edge reaches the block's
registers when it reaches the chip's registers that talk to the block. The port
budgets below count from the block's registers and hold only then. A tree that
balances the ``clk`` pin with the chip's registers leaves the block's registers
about 290 ps late at SS. North input hold (0 ps budget, 4.9 ps margin at FF) and
south output setup then fail. The pair shows this at sign-off, where the budgets
count from its clock port. Input hold misses by 233.1 ps and output setup by
192.8 ps there (run 026). ``ring_clk`` is handled the same way.

The six ``clk`` pins must also be balanced with each other. A seam path runs
from a register in one copy to a register in the next with no wire between the
pins, so the skew between neighbouring ``clk`` pins adds to it directly. In the
pair's flat timing (``make check_seam``, run 025) the seam had +470.0 ps of setup
at SS and +81.5 ps of hold at FF.


Flat timing inside the block
----------------------------

The chip times the block flat, from its netlist and SPEF. In release 1.1 the
pair's flat timing read the copies' inner setup at SS as +33.8 ps, where the
block's sign-off read +42.7 ps on the same path (``u_mix.side_read[1]`` to
``u_mix.beat[46]``). We took the 8.9 ps apart on that path with the timer, one
setting at a time (run 013):

===========================================================  =======  =======
setting                                                      slack    change
===========================================================  =======  =======
block sign-off                                               42.7 ps
block alone in the router's timer, sign-off's SPEF           42.1 ps  −0.6 ps
block alone, the views' SPEF of release 1.1                  33.8 ps  −8.3 ps
both copies flat under the pair, the views' SPEF             33.8 ps  0.0 ps
===========================================================  =======  =======

* Parasitics, 8.3 ps. The views' SPEF came from the router's own extraction,
  which gives 7.2% more capacitance over all nets (112.05 pF against
  104.57 pF) than the sign-off extraction of the same DEF with the same rules.
  The data path grew by 8.1 ps. This was a fault of the views. From release
  1.2 the SPEF is extracted as sign-off extracts it, and the two files are
  equal below their headers.
* The pair's clock, 0.0 ps. The pair's port buffer and one more buffer add
  about 50 ps to both clock paths, and pessimism removal takes them out again.
  The slew at each copy's first clock buffer is within 0.3 ps of the block's
  own. The flat constraints keep the block's uncertainty and derates.
* The timer, 0.6 ps on that path. The router's timer and sign-off's differ on
  some cells with the same slews, loads and parasitics.

On the release 1.7 layout (run 025) the flat reading inside each copy is
+40.8 ps at SS, on the path of the block's worst setup at sign-off
(``u_mix.side_read[0]`` to ``u_mix.beat[17]``, +41.3 ps). The two timers do not
always agree this well. On a candidate layout of run 013 the path ``u_mix.side_read[0]`` to
``u_mix.beat[29]`` read +31.8 ps in the router's timer, flat and alone, and
+38.0 ps at sign-off. 5.3 ps of that came from one AO331x1 stage (A2 to Y)
with the same input slew and load in both, which points at their choice among
the cell's conditional arcs. A chip that times the block in another timer
should expect differences of this size.


Port budgets
------------

A budget is the time the chip may use outside the block, counted from the clock
edge at the block's reference register (the register nearest the mean
arrival). The mode SDCs name it, ``u_mix.g_side[1].entry[46]`` for ``clk`` and
``u_ring.chain[76]`` for ``ring_clk``. The minimum of every budget is 0 ps.

===============  ========  ===============  ========  ==============================================
interface        clock     func, outside    shift,    ports
                                            outside
===============  ========  ===============  ========  ==============================================
north inputs     clk       400 ps           4 ns      ``n_*`` but the readies, ``s_ready``,
                                                      ``scan_in[14:0]``, ``scan_en``, ``test_mode``
south outputs    clk       450 ps           4 ns      ``s_*``, ``n_*_ready``, ``scan_out[14:0]``
halo             clk       500 ps each way  4 ns      ``hw_*``, ``he_*``, in and out
ring             ring_clk  4 ns             4 ns      ``ring_in_*``, ``ring_out_*``
scan chain 15    ring_clk  400 ps, 450 ps   4 ns      ``scan_in[15]``, ``scan_out[15]``
resets           none      1 ns to the      4 ns      ``rst_n``, ``ring_rst_n``
                           synchronizer
===============  ========  ===============  ========  ==============================================

The two halo budgets add up to one period, because the neighbour across each
seam is the same macro. Each copy closes the seam's hold on its own side. The
resets are asynchronous and only the wire from the pin to the first stage of
each synchronizer is bounded. The SDCs drive every input from
``BUFx4_ASAP7_75t_R`` and load the outputs with 10 fF (4 fF on the halo and ring
outputs in func mode).

We traced the worst setup path of every port on the routed block of run 008
(func constraints, SS). Every output leaves a register through buffers and
inverters only. The halo and ring inputs, the vector payload and the reference
data and flags reach their first register through at most one gate. Logic stands
ahead of the first register only behind ``n_refa_valid`` and ``n_refb_valid``
(four gates), ``n_vec_valid``, ``n_vec_sof`` and ``n_vec_fid`` (four to seven
gates, into the clock gate of the working configuration), ``n_vec_sol`` (two)
and ``s_ready`` (six). The tightest hold of the block is at the vector inputs
and the reference data (``n_vec_conf``, ``n_refb_data``), +5.5 ps at FF in
run 025. ``make report_record`` on the run 025 block counted 448 hold cells
behind the north inputs and 174 at the halo pins, 816 in all.


Power
-----

M8 and M9 carry only the supply straps, which are the block's supply pins over
their whole length. The abstract blocks M1 to M7 over the whole die and has no
obstruction on M8 and M9, so the chip lays its straps and vias directly onto the
block's.

=====  ==========  ======  ===========  ========  ========================  =====
layer  direction   width   gap between  pitch     first pair                pairs
                           VSS and VDD            (from die origin, um)
=====  ==========  ======  ===========  ========  ========================  =====
M9     vertical    1.6 um  1.6 um       25.92 um  VSS at x 6.76 to 8.36,    8
                                                  VDD at x 9.96 to 11.56
M8     horizontal  1.6 um  1.6 um       25.92 um  VSS at y 6.76 to 8.36,    12
                                                  VDD at y 9.96 to 11.56
=====  ==========  ======  ===========  ========  ========================  =====

The straps come from flow/pdn.tcl (offset 6.48 um from the core origin, which is
1.08 um inside the die) and the coordinates from views/mbc.lef. The M8 straps
run the full width and meet the neighbour's at the seam. The die is exactly
eight M9 pitches wide, so the M9 straps keep one pitch across all six copies.
Inside the block the grid runs on M1 and M2 rails, M5 and M6 straps at 6.48 um
and M7 straps at 12.96 um.

The static drop limit of 3 % per rail is split between 2.5 % inside the block,
fed at its M9 pins, and 0.5 % (3.5 mV at 0.70 V) for the chip's straps above it.
Run 013 gave 1.08 % (7.56 mV) in the block and 0.46 % at the pair's level.
Sign-off adds 5 mW for each of the eight SRAMs to the block's power and computes
the drop at that power. Its power figure is 77.6 mW for one copy and 155.4 mW
for the pair (run 013).


SRAM
----

The eight SRAMs (``fakeram7_256x256``, ``u_linebuf.g_a[0..3]`` and
``u_linebuf.g_b[0..3]``) are black boxes in the block's GDS. build/mbc/views/
mbc.gds holds eight instances of an empty cell of that name (read with
KLayout). The chip merges the SRAM layout by cell name at its own GDS merge, from
its kit. The ASAP7 platform installed with the flow holds only the SRAM's LEF,
Liberty and Verilog, and no layout.


Power-up and programming
------------------------

Both resets are active low, asserted asynchronously and released through
two-stage synchronizers (the specification, section Resets). We bring the
copies up in this order:

1. Power up with ``rst_n`` and ``ring_rst_n`` low, ``test_mode`` and ``scan_en``
   low, and start ``clk`` and ``ring_clk``.
2. Hold ``ring_rst_n`` low for at least four ``ring_clk`` cycles, then release
   it. The ring takes commands from the third ``ring_clk`` edge after the rise.
3. Shift the configuration of all six copies in, 624 bits, copy 5's chain
   first. Set ``enable`` = 1 in every copy, ``edge_west`` = 1 in copy 0 and
   ``edge_east`` = 1 in copy 5. Then send one update command.
4. Release ``rst_n`` of all six copies together. Each core fetches the
   configuration from its ring, and the readies rise within four ``ring_clk``
   and 20 ``clk`` cycles.
5. Start the streams. Each copy locks onto the first reference or halo ``sof``.

Step 3 may also come after step 4, because ``enable`` is 0 by default and a
copy takes no traffic until its update has arrived. The update must then come
at least eight ``ring_clk`` cycles after ``rst_n`` rises, because the core's
fetch of the shadow holds the crossing until then. An earlier one may be lost,
and ``update_lost`` is set when it is. An update sent during the core reset is
captured when the reset ends, and a second one during the same reset is lost. The register map, the commands and the read-back are in the
specification, sections Configuration, Ring commands and Crossing into the core.

While ``enable`` is 1, an update applies in each copy at the next vector ``sof``.
Copy 5 receives the command ten ``ring_clk`` cycles after copy 0, since it passes
two registers in each copy. To apply it in the same frame in all six copies, the
chip sends it away from the vector ``sof``, and it can read ``cfg_waiting`` to
see which copies wait. Two updates must be at least eight ``ring_clk`` cycles
apart. One that comes sooner may be lost, and ``update_lost`` is set when it
is. A status read shifts the
whole chain out, so the chip shifts the configuration back in during the read,
or again before its next update.


Scan
----

Each copy has 16 chains, stitched by location in the flow and ordered again by
clock gate and leaf once the clock tree stands. The lengths come from
build/mbc/results/asap7/mbc/base/scan_chains_cts.txt of the run 025 layout:

========  =============  ========  ==========================
chains    flops a chain  clock     ``scan_out`` against
                                   ``scan_in``
========  =============  ========  ==========================
0 to 2    785            clk       inverted
3 to 14   784            clk       true
15        226            ring_clk  true
========  =============  ========  ==========================

Every scan flop shifts on its inverting output, so an odd-length chain inverts
the stream. The reset synchronizers' flops and the SRAMs are outside the chains.

The test ports are ``scan_en``, ``test_mode`` and ``scan_in[15:0]`` on the north
edge and ``scan_out[15:0]`` on the south edge. Shift runs with ``test_mode`` = 1
and ``scan_en`` = 1, both clocks at 100 MHz and asynchronous to each other, and
4 ns budgets at every port (constraints/mbc_shift.sdc). In test mode the resets
come straight from their pins, every clock gate is open and the SRAM enables are
held low while ``scan_en`` is 1. ``make scan_shift`` shifted all 16 chains of the
run 025 layout without a lost bit. Capture at speed in test mode has no
constraint set and is not timed.


Spare cells
-----------

The block carries 50 clusters of spare cells for a later fix in the metal masks
alone (the specification, section Spare cells). Each cluster holds 17 spares
and two tie cells. The list build/mbc/results/asap7/mbc/eco/spares.txt names
every one with its master, cluster, unit and location in the final layout. A
fix reconnects spares and leaves the base layers unchanged.

* Every spare input, the flops' clock pins included, is held low by one of the
  cluster's two ``TIELOx1`` cells (nets ``spare_c<n>_low_gates`` and
  ``spare_c<n>_low_flops``). Every output is open.
* The spares are on no scan chain and no clock net, and carry no timing path.
* In the netlists they stand as cells with open outputs. A tool that removes
  dead logic would remove them, so the chip's flow must keep them
  (``dont_touch`` in the block's database).
* They take 950 of the block's 56,096 cells (1.7 %), 121.0 um2 of its
  8,932.8 um2 (1.35 %) and 0.13 uW of its 64.9 uW of leakage at TT (0.20 %).


ECO 1
-----

Release 1.3 is release 1.2 with ECO 1 made in metal alone (the specification,
section ECO 1). From it, ``conf_hi = 255`` turns the pass-through off, so that
firmware can blend pixels of full confidence. Every other field keeps its
meaning, and the programming order is unchanged. For the chip:

* Outline, pins, pin order, ports and port budgets are those of release 1.2.
  The LEF and the pin order are the same files, and the Liberty views differ by
  the patch's leakage and by arcs of a few tenths of a ps. The views of release
  1.3 stand in eco/eco1/views; build/eco1/views holds its GDS, netlist, SPEF and
  SDC, written by ``make eco1-views``.
* The base layers, M1 and M7 to M9 with their vias are those of the base
  layout that ECO 1 is made on. On release 1.2's layout only M2 to M5 and V1 to
  V4 changed, so a chip already taped out with release 1.2 needs those eight
  masks (run 015). On release 1.10's layout M2 to M6 and V1 to V5 change, since
  the flag's old D net also ends its M6 run 0.1 um shorter (run 031; both by
  layer-by-layer comparison of the two GDS files).
* Eight spares are in use. The list build/mbc/results/asap7/mbc/eco1/spares.txt
  marks each spare used or unused. 942 spares are left for a later fix, and
  140 of the 11,941 registers of ``u_config``, ``u_ring`` and ``u_sched`` no
  longer have a NOR2x1 within 30 um (five of them no NAND2x1 and three no
  OR2x2 either). ``make eco1-check_spares`` names them.
* The netlist of the chip must take the patched block's netlist, which has
  eight more cells in use and eight new nets (``eco1_*``).
* Clock insertion and skew, port timing and the seam's flat timing are those of
  release 1.2 within the figures given in the README (Release 1.3).


1.2 GHz grade
-------------

Release 1.4 adds a second grade of the block with ``clk`` at 1.2 GHz (833.3 ps),
for an 8K panel at 144 Hz (the specification, section 1.2 GHz grade). It has
release 1.3's function, including ECO 1, and the same testbench and cases. A
chip that holds release 1.3 takes the grade as follows:

* Keep the LEF abstract and the pin order. grade/1g2/views/mbc.lef and
  mbc_pins.txt equal release 1.3's byte for byte, and sign-off's ``frozen``
  check finds the grade's ports, pins, pin order and outline equal to release
  1.3's routed block (run 017). Port layers and the M8/M9 grid are the same.
* Swap the Liberty views for grade/1g2/views/mbc_SS.lib, mbc_TT.lib and
  mbc_FF.lib, and the GDS, netlist, SPEF and mode SDCs for those that ``make
  1g2-views`` writes into build/1g2/mbc/views. The cells, their places and the
  wiring inside the outline are the grade's own.
* Clock the chip at 833.3 ps. North inputs keep 400 ps and south outputs 450 ps
  outside, as at 1.0 GHz. The halo budgets become 416.65 ps each way. The
  chip's tree treats each ``clk`` pin as a sink with the Liberty view's
  ``max_clock_tree_path`` as its delay, as for release 1.3.
* The feed of ``rst_n`` to each copy must arrive within the reset's one-period
  bound with the block's reserve. The routed block keeps 176.1 ps of it at SS
  (``make 1g2-check_ports``, run 017), and the pair's feed took 151 ps.
* Output beats leave 22 cycles after their vector (18 in release 1.3), and the
  other cycle-by-cycle differences at the ports are listed in the interface
  notes (section 1.2 GHz grade). Protocols are unchanged.
* Each SRAM is taken at 6 mW, and the block's power at TT on the workload is
  given in the README (Release 1.4).
* The grade's spares are all free: ECO 1 is part of its RTL, so no spare is
  used. build/1g2/mbc/results/asap7/mbc/base/spares.txt lists them.

The clock tree of the grade's routed block (``make 1g2-check_clock_tree``, run
017):

======  =====================  ========  ================
corner  clk min / mean / max   clk skew  ring_clk max
        (ps)                   (ps)      (ps)
======  =====================  ========  ================
SS      291.1 / 303.2 / 334.4  43.3      149.2
TT      223.1 / 233.0 / 261.7  38.6      118.4
FF      184.8 / 195.8 / 223.0  38.2      102.1
======  =====================  ========  ================


Estimates and open points
-------------------------

The SRAM has only a typical timing model, and every session reads it, at SS and
FF too. Sign-off derates it by 10 % where the cells get 5 %. These figures rest
on it and are estimates:

* the setup and hold slack of every path to and from an SRAM, at all corners
* the ``minimum_period`` arcs of ``clk`` in the Liberty views (816.1 ps in
  mbc_SS.lib), which count the SRAM's paths too
* the SRAM clock arrivals and the ``min_clock_tree_path`` arcs, through the
  SRAM's clock pin load
* the 5 mW per SRAM, which is a set figure, and with it the block's power and
  IR drop

The port arcs do not pass through an SRAM.

The following are not measured. Only two copies were abutted (``mbc_pair``), so
the seam figures and the 0.46 % drop above the block come from the pair. The
pair's port slack stays open at sign-off, as described under Clock. Current
density and dynamic drop are not checked. No layout was merged with an SRAM GDS,
so DRC and LVS with the SRAM drawn in have not been run.


Six copies of the derivative
----------------------------

``mbc_r4`` is abutted six times as the block is, with its own outline
(224.640 × 341.280 µm), views and pin offsets. Its halo and ring pins lie at
identical offsets and layers on the west and east edges, so each seam joins
two copies of the same macro. The fetch unit must deliver 16 rows of each
reference a band, four above and four below the band's eight output rows,
clamped into the frame. The source rule is release 1.3's: serving row k to
all six copies from west to east before row k+1 keeps every copy within one
row of its west neighbour and none of its east one. A west-halo lead of two
rows can stop a copy at REACH 4 (the released ``lag`` hold does, at every
period from 0.80 to 1.25 ns), so the rule must be kept exactly.

======================  =====================  ====================
item                    ``mbc`` (release 1.3)  ``mbc_r4``
======================  =====================  ====================
die (µm)                207.360 × 306.720      224.640 × 341.280
SRAMs                   8                      10
rows a band             14                     16
band rate (px/kcycle)   736.2 measured         717.6 measured
======================  =====================  ====================

The source rule holds per macro as for the block. At REACH 4 a band is 16
rows, and the row release takes 10 rows of the east halo at a band start and
10 − i at band row i up to row 7, then 2. An east lead of exactly 10 rows at a
band start passes, and 11 stops (``live_band_start_east`` and
``live_band_start_east_11``, run 023).

The derivative's Liberty views carry its own insertion. The chip's tree must
allow for these arcs (rise, first index of each table, run 026):

======  =========================  =========================  ========================
corner  clk max_clock_tree_path    clk min_clock_tree_path    ring_clk max / min
======  =========================  =========================  ========================
SS      292.8 ps                   222.3 ps                   173.1 / 165.0 ps
TT      236.0 ps                   177.1 ps                   140.6 / 132.7 ps
FF      206.9 ps                   152.6 ps                   123.7 / 116.0 ps
======  =========================  =========================  ========================

Two abutted copies (``mbc_pair_r4``) give the seam figures. The flat timing of
``make r4-check_seam`` passes in func and shift at SS, TT and FF (run 026). The
worst input hold is +14.2 ps at FF, the worst output setup +18.2 ps at SS, the
core reset's setup +36.1 ps at SS, and hold inside the copies +9.1 ps at FF.
The routed block keeps 180 ps of the core reset's bound for the chip's feed to
its ``rst_n`` pin, and the pair's feed took 157 ps in run 023. Static IR drop
above the pair was 0.30 % on VDD and 0.30 % on VSS in run 023. The pair's port slack stays open at
sign-off on the released pairs' 'tool:' row.
