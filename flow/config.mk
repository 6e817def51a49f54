export DESIGN_NAME = mbc
export DESIGN_NICKNAME = mbc
export PLATFORM = asap7
export REACH ?= 3

# LIBRARIES
# SLVT is read for the clock tree's buffers and for repair. Synthesis maps to LVT and RVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# CONSTRAINTS
export SDC_FILE = $(DESIGN_DIR)/../constraints/mbc_func.sdc

# FLOORPLAN
# Frozen in flow/outline.mk, which the Makefile copies into the build folder.
-include $(WORK_HOME)/outline.mk
# Pins are placed in the floorplan step. As a footprint script it also keeps the stock pin
# placer from moving them later.
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/floorplan.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# SCAN
# Flops become scan flops after the floorplan, and chains are stitched by location after a
# first global placement.
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_stitch.tcl
# The constraints then leave scan_en free, so that repair buffers it and fixes hold on the
# shift paths; sign-off holds it by case analysis in each mode.
export SCAN_ENABLE_FREE = 1

# SPARE CELLS
# Clusters go in after global placement and are legalized with the rest. Sites are planned
# 3 um inside the 30 um reach, since legalization and later stages move cells a little.
export PRE_DETAIL_PLACE_TCL = $(DESIGN_DIR)/spares.tcl
export SPARE_REACH = 27

# TAPS
# Rows stop 1.08 um short of every SRAM, which keeps cells off its pin edge.
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# ROUTING LAYERS
# M8 and M9 carry only the grid that the chip straps onto. The clock trunk, every clock net
# above the leaves, keeps to M5 and up.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.62
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# CLOCK TREE
# The SRAM clock pins leave the tree builder's view and join the register tree afterwards.
# Timing is repaired only then, with the constraints read again for the built tree.
export PRE_CTS_TCL = $(DESIGN_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/cts_post.tcl
# Each SRAM hangs on an ungated net within 50 um of its buffer, with the branch wire counted at
# 0.5 ps a micron. The nets above its own registers lie far across the core, and such branches
# put the SRAM clock pins 66 ps ahead of the register mean to 44 ps after it (110 ps of skew at
# SS with every sink counted, release 1.2's layout).
export SRAM_TAP_REACH ?= 50
export SRAM_WIRE_DELAY ?= 0.5
export SKIP_CTS_REPAIR_TIMING = 1
export MBC_SDC_FILE = $(SDC_FILE)
# The last repair works on global-route estimates, which read hold up to 2.6 ps better
# than the extracted layout did in run 009. The SRAM's derate is in the constraints.
export HOLD_SLACK_MARGIN = 3

# ROUTING
# Hold is repaired with delay cells at global route as after the tree.
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/hold_repair.tcl
export PRE_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/route_pre.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# GDS
# The SRAM has no layout of its own and stays a black box in the GDS.
export GDS_ALLOW_EMPTY = fakeram7_256x256

# REPORTS
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/layer_rc.tcl
