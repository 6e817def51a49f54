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
