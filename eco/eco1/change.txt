# NETS
# The flag takes conf >= conf_hi unless conf_hi is 255. The configuration registers have only
# QN, so conf_hi arrives inverted and all ones reads as all zeros here.
net conf_hi_n0  u_config.working[27]*/QN
net conf_hi_n1  u_config.working[28]*/QN
net conf_hi_n2  u_config.working[29]*/QN
net conf_hi_n3  u_config.working[30]*/QN
net conf_hi_n4  u_config.working[31]*/QN
net conf_hi_n5  u_config.working[32]*/QN
net conf_hi_n6  u_config.working[33]*/QN
net conf_hi_n7  u_config.working[34]*/QN
net pass_at_hi  u_sched.stage2_pass*/D

# GATES
# The conf_hi decode sits beside the configuration registers and sends one net to the flag,
# where the last gate takes the old D net, which keeps its long wire.
gate NOR2x1  A=conf_hi_n0 B=conf_hi_n1 Y=conf_hi_01
gate NOR2x1  A=conf_hi_n2 B=conf_hi_n3 Y=conf_hi_23
gate NOR2x1  A=conf_hi_n4 B=conf_hi_n5 Y=conf_hi_45
gate NOR2x1  A=conf_hi_n6 B=conf_hi_n7 Y=conf_hi_67
gate NAND2x1 A=conf_hi_01 B=conf_hi_23 Y=conf_hi_low_n
gate NAND2x1 A=conf_hi_45 B=conf_hi_67 Y=conf_hi_high_n
gate OR2x2   A=conf_hi_low_n B=conf_hi_high_n Y=conf_hi_not_max
gate AND2x2  A=pass_at_hi B=conf_hi_not_max Y=pass near=u_sched.stage2_pass*/D

# PINS MOVED
pin u_sched.stage2_pass*/D pass

# LAYERS
# New nets stay below M6, so that the long wires of the old nets on M6 and M7 can stay.
layers M2-M5
# The OR gate's output pin lies under the M4 track of an SRAM write data wire (net5399). With M4
# and M5 open to it, the net climbed to M5 on that track and the router moved the SRAM net aside
# (0.3 um on M4), a net outside the change. On M2 and M3 it leaves every other wire as it was.
layers M2-M3 conf_hi_not_max
