# Scan integrator base revision

[files]
synth = "build/synth/scan_integrator.synth.v"
def = "build/orfs/results/ihp-sg13g2/scan_integrator/base/6_final.def"
gds = "build/orfs/results/ihp-sg13g2/scan_integrator/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
