# Parts shared by the metal-only revisions of the 137.5 MHz block and the 160 MHz grade
# Each revision's own file names its level's locked limits, its design description, layout, modes and start.
patience = 3

# clk_cfg is divided from the source of clk_core, with edges aligned
related_clocks = [["clk_core", "clk_cfg"]]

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

# CONTROL.FULL_ONLY passes a two-stage synchronizer of spare clk_core registers on its way to res_valid, against
# the asynchronous clear that rst_cfg_n gives its clk_cfg register. It has no entry here: with clk_cfg related to
# clk_core, the crossings check finds no crossing on the path and fails an entry that matches none (run 28), and
# the path is timed as a synchronous one. The bench's register-reset case covers the clear.

[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "cfg_wstrb[3]"]
reason = "no register field lies above bit 23"

# A metal-only change: spare cells are wired in and their nets routed on Metal1 to Metal5 and their vias, so the
# cells, their places and the fill of the start stay, with the power grid's top layers, the clock tree, the pins
# and the outline. logic is not kept, since the function changes: the equivalence checks hold the final netlist to
# the patched RTL instead.
[frozen]
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "CONTROL.FULL_ONLY is added in the metal and via layers alone, through the spare cells of the start"
