# Two copies of the derivative, with the pair's own settings read after these names
export DESIGN_NAME = mbc_pair_r4
export DESIGN_NICKNAME = mbc_pair_r4
export PAIR_BLOCK = mbc_r4
include $(DESIGN_DIR)/config.mk
