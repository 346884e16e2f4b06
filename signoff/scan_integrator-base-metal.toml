# Metal-only revision of the 137.5 MHz base, with CONTROL.FULL_ONLY
include = ["signoff/scan_integrator.limits.toml", "signoff/metal_revision.toml", "signoff/decks_$decks.toml"]
name = "scan_integrator-base-metal"
design = "design_metal.json"

[vars]
# main: the rules that every run takes; extra: the kit's extra DRC rules as well (-D decks=extra)
decks = "main"

[files]
synth = "build/synth_metal/scan_integrator.synth.v"
def = "build/orfs/results/ihp-sg13g2/scan_integrator/base_metal/6_final.def"
gds = "build/orfs/results/ihp-sg13g2/scan_integrator/base_metal/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The start is the routed base, which make copies here
[frozen]
start = "build/metal/base/start.def"
