# Scan integrator ECO revision

[files]
synth = "build/synth/scan_integrator.synth.v"
def = "build/orfs/results/ihp-sg13g2/scan_integrator/eco/6_final.def"
gds = "build/orfs/results/ihp-sg13g2/scan_integrator/eco/6_final.gds"

# 60 ps of hold uncertainty and a 0.9 ns transition limit on every net
[[mode]]
name = "func"
sdc = ["eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/shift.sdc"]

# The ECO only adds and resizes cells on the routed base, whose DEF the make target eco copies here
[frozen]
start = "build/eco/base_6_final.def"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the RTL, clock tree, macros, outline and pins of the base revision are frozen, so the ECO may add buffers and resize cells, and no more"
