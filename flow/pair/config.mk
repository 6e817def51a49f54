export DESIGN_NAME ?= mbc_pair
export DESIGN_NICKNAME ?= mbc_pair
export PLATFORM = asap7

# BLOCK VIEWS
export PAIR_BLOCK ?= mbc
export MBC_VIEWS ?= $(DESIGN_DIR)/../../build/mbc/views
export MBC_GDS ?= $(DESIGN_DIR)/../../build/mbc/final/mbc.gds

# LIBRARIES
# The copies are timed by their own Liberty views at each corner.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(MBC_VIEWS)/$(PAIR_BLOCK).lef
export ADDITIONAL_LIBS = $(MBC_VIEWS)/$(PAIR_BLOCK)_SS.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MBC_VIEWS)/$(PAIR_BLOCK)_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MBC_VIEWS)/$(PAIR_BLOCK)_FF.lib

# CONSTRAINTS
export SDC_FILE = $(DESIGN_DIR)/../../constraints/mbc_pair_func.sdc

# POWER
# The north margin's rails reach M9 only under the M9 straps, and a clock port buffer below its
# pin stands up to 9 um from the nearest VDD stack. That dropped 0.70 % of VDD in the grade's
# pair and 0.55 % in the base pair of release 1.10 (limit 0.5 %), so the clock port buffer
# stands between the M9 supply straps nearest its pin.
export PAIR_BUFFERS_AT_STRAPS = clk

# FLOORPLAN
# Outline and margin come from the block's abstract.
-include $(WORK_HOME)/outline.mk
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/floorplan.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/pdn_join.tcl

# TAPS
# Rows stop 2.16 um short of the copies, where the grid generator ends the margins' straps,
# so that every rail meets a strap.
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The pair's cells are port buffers, so placement is not timing driven. That also keeps the
# clock port buffers, which the timing-driven placer would remove. A high density keeps each
# buffer near its pin, where the pins crowd at the corners of the north margin.
export PLACE_DENSITY = 0.75
export GPL_TIMING_DRIVEN = 0

# CLOCK TREE
# The pair has no registers of its own. Its clock ports are buffered in the floorplan.
export SKIP_CTS_REPAIR_TIMING = 1

# ROUTING
# The pair's budgets count from the clock port, while the copies' arcs carry their clock
# insertion, so port setup and hold rest on the block. Buffers in the margin would not mend
# that, so timing is not repaired after global routing. Slew and load are repaired at placement.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/seam_wires.tcl

# GDS
# The copies' layout comes from the block's GDS, whose SRAMs are black boxes.
export ADDITIONAL_GDS = $(MBC_GDS)
export GDS_ALLOW_EMPTY = fakeram7_256x256

# REPORTS
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/../layer_rc.tcl
