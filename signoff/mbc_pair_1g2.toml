include = "signoff/mbc_pair_1g2.limits.toml"
design = "designs/mbc_pair_1g2.json"

[files]
synth = "build/1g2/mbc_pair/synth/mbc_pair.v"
def = "build/1g2/mbc_pair/final/mbc_pair.def"
gds = "build/1g2/mbc_pair/final/mbc_pair.gds"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "mbc"
lef = "build/1g2/mbc/views/mbc.lef"
gds = "build/1g2/mbc/final/mbc.gds"
lib = { slow = "build/1g2/mbc/views/mbc_SS.lib", typical = "build/1g2/mbc/views/mbc_TT.lib", fast = "build/1g2/mbc/views/mbc_FF.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["grade/1g2/mbc_pair_1g2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbc_pair_shift.sdc"]

# CROSSINGS
# Each copy takes both resets at its pins and releases them through its own two-stage
# synchronizers, which the block's own sign-off checks. The synchronizers lie inside the
# copies' views, so at this level the scheme is taken on its reason.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_west.rst_n", "u_east.rst_n"]
reason = "the core reset goes straight to both copies, each of which asserts it at once and releases it through a two-stage synchronizer on clk"

[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
to = ["u_west.ring_rst_n", "u_east.ring_rst_n"]
reason = "the ring reset goes straight to both copies, each of which asserts it at once and releases it through a two-stage synchronizer on ring_clk"
