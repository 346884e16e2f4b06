# Count the clk_core budgets from an SRAM clock pin, which the tree reaches early
s|-clock clk_core -reference_pin \[get_pins {[^}]*}]|-clock clk_core -reference_pin [get_pins {u_window_buffers.g_age[0].g_bank[0].u_sram.u_macro/A_CLK}]|
