# The block's own settings are read first, with DESIGN_DIR at flow/ so that they find their
# hooks, and the derivative changes only what follows.
include $(DESIGN_DIR)/config.mk

R4_DIR := $(DESIGN_DIR)/../derivative/r4

export DESIGN_NAME = mbc_r4
export DESIGN_NICKNAME = mbc_r4
export REACH = 4

# FLOORPLAN
# Ten SRAMs in stacks of three and two a reference, in one of two arrangements
export MACRO_PLACEMENT_TCL = $(R4_DIR)/floorplan.tcl
export SRAM_ARRANGEMENT ?= middle

# TEST CONTROLS
# test_mode stays free and untimed in the flow, so that repair buffers it to every clock gate.
export TEST_MODE_FREE = 1

# CLOCK TREE
# Each SRAM hangs on an ungated net within 50 um of it. The nets above its own registers lie
# up to 270 um away in this core, and such a branch arrived 58 to 76 ps late in run 022.
export SRAM_TAP_REACH = 50
export SRAM_WIRE_DELAY = 0.5
