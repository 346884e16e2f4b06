// Two-port 512x16 SRAM

module sram_2p_512x16 (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [15:0] write_data,
  input  logic        read_request,
  input  logic [8:0]  read_address,
  output logic [15:0] read_data
);

  logic        read_enable_register;
  logic [8:0]  read_address_register;
  logic [15:0] read_data_register;
  logic [15:0] macro_read_data;
  logic [15:0] unused_write_port_data;

  // Register the bank address beside the macro
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_enable_register <= 1'b0;
    end else begin
      read_enable_register <= read_request;
    end
  end

  always_ff @(posedge clock) begin
    read_address_register <= read_address;
  end

  // Capture read data straight from the macro pins
  always_ff @(posedge clock) begin
    read_data_register <= macro_read_data;
  end

  assign read_data = read_data_register;

  // Check that a write and a read never meet on one word
  always_ff @(posedge clock) begin
    assert (!(write_enable && read_enable_register && write_address == read_address_register))
      else $error("port A write and port B read of word %0d in one cycle", write_address);
  end

  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK(clock),
    .A_MEN(write_enable),
    .A_WEN(write_enable),
    .A_REN(1'b0),
    .A_ADDR(write_address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(unused_write_port_data),
    .A_BM(16'hffff),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'h000),
    .A_BIST_DIN(16'h0000),
    .A_BIST_BM(16'h0000),
    .B_CLK(clock),
    .B_MEN(read_enable_register),
    .B_WEN(1'b0),
    .B_REN(read_enable_register),
    .B_ADDR(read_address_register),
    .B_DIN(16'h0000),
    .B_DLY(1'b1),
    .B_DOUT(macro_read_data),
    .B_BM(16'hffff),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(9'h000),
    .B_BIST_DIN(16'h0000),
    .B_BIST_BM(16'h0000)
  );

endmodule
