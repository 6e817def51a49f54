# Two abutted blocks of the 1.2 GHz grade: the pair's settings with the grade's constraints. The
# pair's own settings are read first, with DESIGN_DIR at flow/pair/ so that they find their hooks.
include $(DESIGN_DIR)/config.mk

# CONSTRAINTS
export SDC_FILE = $(DESIGN_DIR)/../../grade/1g2/mbc_pair_1g2_func.sdc

# POWER
# At 833.3 ps the clock port buffer draws about 19 uW on the workload. The north margin's rails
# carry that within the 0.5 % limit over a micron or two, not over the 9 um from the seam to the
# nearest VDD stack, so the buffer stands between the M9 supply straps nearest its pin.
export PAIR_BUFFERS_AT_STRAPS = clk
