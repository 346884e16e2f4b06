# Metal-only revision of the 137.5 MHz ECO revision, with CONTROL.FULL_ONLY
include = ["signoff/scan_integrator.limits.toml", "signoff/metal_revision.toml", "signoff/decks_$decks.toml"]
name = "scan_integrator-eco-metal"
design = "design_metal.json"

[vars]
# main: the rules that every run takes; extra: the kit's extra DRC rules as well (-D decks=extra)
decks = "main"

[files]
synth = "build/synth_metal/scan_integrator.synth.v"
def = "build/orfs/results/ihp-sg13g2/scan_integrator/eco_metal/6_final.def"
gds = "build/orfs/results/ihp-sg13g2/scan_integrator/eco_metal/6_final.gds"

# 60 ps of hold uncertainty and a 0.9 ns transition limit on every net, as the ECO revision
[[mode]]
name = "func"
sdc = ["eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/shift.sdc"]

# The start is the routed ECO revision, which make copies here
[frozen]
start = "build/metal/eco/start.def"
