# Scan integrator sign-off configuration
include = ["signoff/scan_integrator.limits.toml", "signoff/$variant.toml", "signoff/decks_$decks.toml"]
name = "scan_integrator-$variant"
design = "design.json"
patience = 3

# clk_cfg is divided from the source of clk_core, with edges aligned
related_clocks = [["clk_core", "clk_cfg"]]

[vars]
variant = "base"
# main: the rules that every run takes; extra: the kit's extra DRC rules as well (-D decks=extra)
decks = "main"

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
