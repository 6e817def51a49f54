# Two copies of the derivative, with the pair's own settings read after these names
export DESIGN_NAME = mbc_pair_r4
export DESIGN_NICKNAME = mbc_pair_r4
export PAIR_BLOCK = mbc_r4
include $(DESIGN_DIR)/config.mk

# POWER
# The copies' height leaves room for a 14th M8 strap pair in the north margin, so the pattern
# stops at the copies' last strap. Their width of 224.64 um is 8.67 strap pitches, so each
# copy gets an M9 pattern of its own.
export PAIR_M8_IN_COPIES = 1
export PAIR_M9_PER_COPY = 1
