# Metal-only revision of the 160 MHz grade, with CONTROL.FULL_ONLY
include = ["signoff/scan_integrator_160.limits.toml", "signoff/metal_revision.toml", "signoff/decks_$decks.toml"]
name = "scan_integrator_160-metal"
design = "design_160_metal.json"

[vars]
# main: the rules that every run takes; extra: the kit's extra DRC rules as well (-D decks=extra)
decks = "main"

[files]
synth = "build/synth_metal_160/scan_integrator.synth.v"
def = "build/orfs_160/results/ihp-sg13g2/scan_integrator/grade_metal/6_final.def"
gds = "build/orfs_160/results/ihp-sg13g2/scan_integrator/grade_metal/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_160/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_160/shift.sdc"]

# The start is the routed grade, which make copies here
[frozen]
start = "build/metal/grade_160/start.def"
