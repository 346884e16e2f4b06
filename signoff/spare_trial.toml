# Scan integrator metal-only trial on the base revision

[files]
synth = "build/synth/scan_integrator.synth.v"
def = "build/orfs/results/ihp-sg13g2/scan_integrator/spare_trial/6_final.def"
gds = "build/orfs/results/ihp-sg13g2/scan_integrator/spare_trial/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Spare cells are reconnected and their nets routed again on Metal1 to Metal5 and their vias, so the cells, their
# places and the fill of the base stay as they are, with the power grid's top layers, the logic, the clock tree,
# the pins and the outline
[frozen]
start = "build/spare_trial/base_6_final.def"
keep = ["base_layers", "logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change: a spare buffer and a spare inverter pair are wired into two nets, and only the signal wires and vias may change"
