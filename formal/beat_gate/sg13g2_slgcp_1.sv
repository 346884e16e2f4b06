// Latch clock gate model

// The kit's model of this cell is built on user-defined primitives, which yosys does not read. This model has the
// same function: a latch open while CLK is low holds GATE or SCE, and its output is ANDed with CLK.
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched <= GATE || SCE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule
