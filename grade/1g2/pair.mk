# Two abutted blocks of the 1.2 GHz grade: the pair's settings with the grade's constraints. The
# pair's own settings are read first, with DESIGN_DIR at flow/pair/ so that they find their hooks.
include $(DESIGN_DIR)/config.mk

# CONSTRAINTS
export SDC_FILE = $(DESIGN_DIR)/../../grade/1g2/mbc_pair_1g2_func.sdc
