# Deeper-memory derivative of the 137.5 MHz block, with CONTROL.FULL_ONLY and twelve 512x16 SRAMs
include = ["signoff/scan_integrator_w128.limits.toml", "signoff/decks_$decks.toml"]
name = "scan_integrator_w128"
design = "design_w128.json"
patience = 3

# clk_cfg is divided from the source of clk_core, with edges aligned
related_clocks = [["clk_core", "clk_cfg"]]

[vars]
# main: the rules that every run takes; extra: the kit's extra DRC rules as well (-D decks=extra)
decks = "main"

# The netlist is synthesized from the derivative's patched copies of the RTL in build/w128
[files]
synth = "build/synth_w128/scan_integrator.synth.v"
def = "build/orfs_w128/results/ihp-sg13g2/scan_integrator/base/6_final.def"
gds = "build/orfs_w128/results/ihp-sg13g2/scan_integrator/base/6_final.gds"

# The ECO revision's bars: 60 ps of hold uncertainty and a 0.9 ns transition limit
[[mode]]
name = "func"
sdc = ["constraints/w128/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/w128/shift.sdc"]

# The outline is new, so nothing is frozen against the base. The pins keep the base's order, layers and pitches,
# which the floorplan check holds.

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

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

# CONTROL.FULL_ONLY passes a two-stage clk_core synchronizer on its way to res_valid, against the asynchronous
# clear that rst_cfg_n gives its clk_cfg register. As on the compact derivative it has no entry here: with
# clk_cfg related to clk_core the crossings check finds no crossing on the path, and the path is timed as a
# synchronous one.

# SHIFT_LIMIT is read-only, so the write path still stores bits 23:0 alone
[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "cfg_wstrb[3]"]
reason = "no writable register field lies above bit 23"
