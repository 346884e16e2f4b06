// Netlist with a register that the kit does not model

module scan_integrator (clk_core, rst_core_n, res_valid);
 input clk_core;
 input rst_core_n;
 output res_valid;
 wire res_valid_next;

 sg13g2_inv_1 \u_core_control.res_valid_inv  (.A(res_valid), .Y(res_valid_next));
 sg13g2_dfrbpq_4 \u_core_control.res_valid$_DFF_PN0_  (.Q(res_valid), .CLK(clk_core), .D(res_valid_next),
    .RESET_B(rst_core_n));
endmodule
