# Horsens-MBC, 1.2 GHz grade: the flow settings. The block's own settings are read first, with
# DESIGN_DIR at flow/ so that they find their hooks, and the grade changes only what follows.
include $(DESIGN_DIR)/config.mk

GRADE_DIR := $(DESIGN_DIR)/../grade/1g2

# CONSTRAINTS
# The grade's constraints with a tighter aim for the core reset's tree
export SDC_FILE = $(GRADE_DIR)/mbc_1g2_flow.sdc
export MBC_SDC_FILE = $(SDC_FILE)

# REPAIR
# Settings for 833 ps, stored in the database after the floorplan and kept by every later stage
export POST_FLOORPLAN_TCL = $(GRADE_DIR)/floorplan_post.tcl

# SCAN
# Each core chain ends on the flop nearest its scan_out pin.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(GRADE_DIR)/stitch_post.tcl
