// Alignment crossbar

module alignment_crossbar (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic [2:0][3:0][15:0] read_data,
  input  logic [3:0][2:0][1:0]  slot_bank,
  input  logic [3:0][2:0]       slot_valid,
  input  logic                  group_valid,
  input  logic [2:0]            group_index,
  output logic [3:0][2:0][15:0] sample,
  output logic                  sample_valid,
  output logic [2:0]            sample_group
);

  // Select the bank of each decay slot, zero for a masked read
  always_ff @(posedge clock) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int age = 0; age < 3; age++) begin
        sample[lane][age] <= slot_valid[lane][age] ? read_data[age][slot_bank[lane][age]] : 16'h0000;
      end
    end
    sample_group <= group_index;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= group_valid;
    end
  end

endmodule
