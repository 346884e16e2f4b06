// Decay and integrate

module decay_integrate #(
  parameter int HYPOTHESES = 16
) (
  input  logic                            clock,
  input  logic                            reset_n,
  input  logic                            scan_en,
  input  logic [HYPOTHESES-1:0][2:0][7:0] decay,
  input  logic [2:0]                      group_index,
  input  logic [3:0][2:0][15:0]           sample,
  input  logic                            sample_valid,
  input  logic [2:0]                      sample_group,
  input  logic [15:0]                     current_power,
  output logic [HYPOTHESES-1:0][19:0]     track_sum
);

  localparam int PERIOD = HYPOTHESES / 4;

  logic [3:0][2:0][7:0]  selected_decay;
  logic [3:0][2:0][7:0]  slot_decay;
  logic [3:0][2:0][23:0] full_product;
  logic [3:0][2:0][15:0] product;
  logic                  product_valid;
  logic [2:0]            product_group;
  logic [3:0][19:0]      lane_sum;
  logic [PERIOD-1:0]     store_enable;
  logic [PERIOD-1:0]     store_clock;

  // Select the decays of the group beside the crossbar stage
  always_comb begin
    selected_decay = '0;
    for (int group = 0; group < PERIOD; group++) begin
      if (group_index == 3'(group)) begin
        for (int lane = 0; lane < 4; lane++) begin
          selected_decay[lane] = decay[4*group + lane];
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    slot_decay <= selected_decay;
  end

  // Multiply and drop the fraction
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int age = 0; age < 3; age++) begin
        full_product[lane][age] = sample[lane][age] * slot_decay[lane][age];
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int age = 0; age < 3; age++) begin
        product[lane][age] <= full_product[lane][age][23:8];
      end
    end
    product_group <= sample_group;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= sample_valid;
    end
  end

  // Add the current sample and three products of each lane
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_sum[lane] = 20'(current_power) + 20'(product[lane][0]) + 20'(product[lane][1]) + 20'(product[lane][2]);
    end
  end

  // Write one group of the track store, each group on its own gated clock
  for (genvar group = 0; group < PERIOD; group++) begin : g_group
    assign store_enable[group] = product_valid && product_group == 3'(group);

    clock_gate u_gate (
      .clock(clock),
      .enable(store_enable[group]),
      .test_enable(scan_en),
      .gated_clock(store_clock[group])
    );

    logic [3:0][19:0] group_sum;

    always_ff @(posedge store_clock[group]) begin
      group_sum <= lane_sum;
    end

    assign track_sum[4*group +: 4] = group_sum;
  end

endmodule
