// Eight short scan chains, chain 5 with an open link

module scan_integrator (clk_core, clk_cfg, rst_core_n, rst_cfg_n, test_mode, scan_en, scan_in, scan_out);
  input clk_core;
  input clk_cfg;
  input rst_core_n;
  input rst_cfg_n;
  input test_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire chain_0_link;
  sg13g2_sdfrbpq_1 chain_0_first (.CLK(clk_core), .D(1'b0), .RESET_B(rst_core_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(chain_0_link));
  sg13g2_sdfrbpq_1 chain_0_second (.CLK(clk_core), .D(1'b0), .RESET_B(rst_core_n), .SCD(chain_0_link), .SCE(scan_en), .Q(scan_out[0]));

  wire chain_1_link;
  sg13g2_sdfrbpq_1 chain_1_first (.CLK(clk_core), .D(1'b0), .RESET_B(rst_core_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(chain_1_link));
  sg13g2_sdfrbpq_1 chain_1_second (.CLK(clk_core), .D(1'b0), .RESET_B(rst_core_n), .SCD(chain_1_link), .SCE(scan_en), .Q(scan_out[1]));

  wire chain_2_link;
  sg13g2_sdfrbpq_1 chain_2_first (.CLK(clk_core), .D(1'b0), .RESET_B(rst_core_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(chain_2_link));
  sg13g2_sdfrbpq_1 chain_2_second (.CLK(clk_core), .D(1'b0), .RESET_B(rst_core_n), .SCD(chain_2_link), .SCE(scan_en), .Q(scan_out[2]));

  wire chain_3_link;
  sg13g2_sdfrbpq_1 chain_3_first (.CLK(clk_core), .D(1'b0), .RESET_B(rst_core_n), .SCD(scan_in[3]), .SCE(scan_en), .Q(chain_3_link));
  sg13g2_sdfrbpq_1 chain_3_second (.CLK(clk_core), .D(1'b0), .RESET_B(rst_core_n), .SCD(chain_3_link), .SCE(scan_en), .Q(scan_out[3]));

  wire chain_4_link;
  sg13g2_sdfrbpq_1 chain_4_first (.CLK(clk_core), .D(1'b0), .RESET_B(rst_core_n), .SCD(scan_in[4]), .SCE(scan_en), .Q(chain_4_link));
  sg13g2_sdfrbpq_1 chain_4_second (.CLK(clk_core), .D(1'b0), .RESET_B(rst_core_n), .SCD(chain_4_link), .SCE(scan_en), .Q(scan_out[4]));

  wire chain_5_link;
  sg13g2_sdfrbpq_1 chain_5_first (.CLK(clk_core), .D(1'b0), .RESET_B(rst_core_n), .SCD(scan_in[5]), .SCE(scan_en), .Q(chain_5_link));
  sg13g2_sdfrbpq_1 chain_5_second (.CLK(clk_core), .D(1'b0), .RESET_B(rst_core_n), .SCD(scan_out[5]), .SCE(scan_en), .Q(scan_out[5]));

  wire chain_6_link;
  sg13g2_sdfrbpq_1 chain_6_first (.CLK(clk_cfg), .D(1'b0), .RESET_B(rst_cfg_n), .SCD(scan_in[6]), .SCE(scan_en), .Q(chain_6_link));
  sg13g2_sdfrbpq_1 chain_6_second (.CLK(clk_cfg), .D(1'b0), .RESET_B(rst_cfg_n), .SCD(chain_6_link), .SCE(scan_en), .Q(scan_out[6]));

  wire chain_7_link;
  sg13g2_sdfrbpq_1 chain_7_first (.CLK(clk_cfg), .D(1'b0), .RESET_B(rst_cfg_n), .SCD(scan_in[7]), .SCE(scan_en), .Q(chain_7_link));
  sg13g2_sdfrbpq_1 chain_7_second (.CLK(clk_cfg), .D(1'b0), .RESET_B(rst_cfg_n), .SCD(chain_7_link), .SCE(scan_en), .Q(scan_out[7]));

endmodule
