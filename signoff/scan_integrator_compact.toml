# Compact derivative of the 137.5 MHz block, with CONTROL.FULL_ONLY, in the next chip's narrower slot
include = ["signoff/scan_integrator_compact.limits.toml", "signoff/decks_$decks.toml"]
name = "scan_integrator_compact"
design = "design_compact.json"
patience = 3

# clk_cfg is divided from the source of clk_core, with edges aligned
related_clocks = [["clk_core", "clk_cfg"]]

[vars]
# main: the rules that every run takes; extra: the kit's extra DRC rules as well (-D decks=extra)
decks = "main"

# The netlist is the base-metal revision's: the released RTL with the FULL_ONLY patch at 137.5 MHz
[files]
synth = "build/synth_metal/scan_integrator.synth.v"
def = "build/orfs_compact/results/ihp-sg13g2/scan_integrator/base/6_final.def"
gds = "build/orfs_compact/results/ihp-sg13g2/scan_integrator/base/6_final.gds"

# The ECO revision's bars: 60 ps of hold uncertainty and a 0.9 ns transition limit
[[mode]]
name = "func"
sdc = ["constraints/compact/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/compact/shift.sdc"]

# The west and east neighbors abut as they do on the base, and the north pins keep their order on a narrower
# edge, so every pin keeps its edge and its place in the order of the base's DEF from the same commit, which the
# make target signoff-compact copies here. The pin shapes can't be kept, since the north pins move: the
# floorplan check holds the west and east shapes to the base's.
[frozen]
start = "build/compact/base_6_final.def"
keep = ["pin_order"]
reason = "the compact derivative takes the base's place on the chip in a narrower slot, so each pin keeps its edge and its order"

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

# CONTROL.FULL_ONLY passes a two-stage clk_core synchronizer on its way to res_valid, against the asynchronous
# clear that rst_cfg_n gives its clk_cfg register. As on the metal-only revisions it has no entry here: with
# clk_cfg related to clk_core the crossings check finds no crossing on the path, and the path is timed as a
# synchronous one.

[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "cfg_wstrb[3]"]
reason = "no register field lies above bit 23"
