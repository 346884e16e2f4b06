# Scan integrator 160 MHz grade sign-off configuration
include = ["signoff/scan_integrator_160.limits.toml", "signoff/decks_$decks.toml"]
name = "scan_integrator_160"
design = "design_160.json"
patience = 3

# clk_cfg is divided from the source of clk_core, with edges aligned
related_clocks = [["clk_core", "clk_cfg"]]

[vars]
# the grade's layout results; the first timing of the grade reads the 137.5 MHz base here
layout = "build/orfs_160/results/ihp-sg13g2/scan_integrator/base"
# main: the rules that every run takes; extra: the kit's extra DRC rules as well (-D decks=extra)
decks = "main"

[files]
synth = "build/synth_160/scan_integrator.synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_160/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_160/shift.sdc"]

# The grade drops into the place of the 137.5 MHz block, whose base DEF from the same commit the make target
# signoff-160 copies here
[frozen]
start = "build/grade_160/base_6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the grade is pin- and outline-compatible with the 137.5 MHz block, so its pins, their order and the outline must equal the base revision's"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the layout flow; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released through two-stage synchronizers in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives every register reset"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "cfg_wstrb[3]"]
reason = "no register field lies above bit 23"
