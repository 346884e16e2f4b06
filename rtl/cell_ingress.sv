// Cell ingress

module cell_ingress #(
  parameter int HYPOTHESES = 16
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        active,
  input  logic        activating,

  input  logic        cell_valid,
  input  logic [15:0] cell_power,
  input  logic [9:0]  cell_range,
  input  logic [3:0]  cell_doppler,
  input  logic [10:0] cell_dwell,

  output logic        cell_start,
  output logic [9:0]  current_range,
  output logic [3:0]  current_doppler,
  output logic [18:0] current_first_position,

  output logic        cell_decision,
  output logic [18:0] decision_first_position,
  output logic [18:0] decision_last_position,
  input  logic [2:0]  decision_missing,

  output logic        has_cell,
  output logic        previous_live,
  output logic [18:0] previous_first_position,

  output logic        accepted_event,
  output logic        overrun_event,

  output logic [15:0] current_power,

  output logic        output_valid,
  output logic [9:0]  output_range,
  output logic [3:0]  output_doppler,
  output logic [10:0] output_dwell,
  output logic [2:0]  output_missing
);

  localparam int PERIOD = HYPOTHESES / 4;
  localparam int LATENCY = 9 + PERIOD;
  localparam int DEPTH = (LATENCY + PERIOD) / PERIOD;
  localparam int INDEX_WIDTH = $clog2(DEPTH);

  logic [3:0]  since_last;
  logic        spacing_met;
  logic        accept;
  logic        overrun;

  logic [15:0] input_power;
  logic [9:0]  input_range;
  logic [3:0]  input_doppler;
  logic [10:0] input_dwell;

  logic [7:0]  range_low;
  logic [8:0]  range_high;
  logic [7:0]  first_row;
  logic [7:0]  last_row;

  logic [LATENCY-1:0]                  token;
  logic [LATENCY-1:1][INDEX_WIDTH-1:0] entry_index;
  logic [INDEX_WIDTH-1:0]              write_index;

  logic [3:0]  previous_elapsed;
  logic        previous_valid;

  logic [DEPTH-1:0][15:0] store_power;
  logic [DEPTH-1:0][9:0]  store_range;
  logic [DEPTH-1:0][3:0]  store_doppler;
  logic [DEPTH-1:0][10:0] store_dwell;
  logic [DEPTH-1:0][2:0]  store_missing;

  // Check spacing against the last accepted cell
  assign spacing_met = since_last >= 4'(PERIOD - 1);
  assign accept = cell_valid && active && spacing_met;
  assign overrun = cell_valid && active && !spacing_met;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      since_last <= 4'd15;
    end else if (accept) begin
      since_last <= 4'd0;
    end else if (since_last != 4'd15) begin
      since_last <= since_last + 4'd1;
    end
  end

  // Capture the cell in the west input register
  always_ff @(posedge clock) begin
    if (accept) begin
      input_power <= cell_power;
      input_range <= cell_range;
      input_doppler <= cell_doppler;
      input_dwell <= cell_dwell;
    end
  end

  assign current_range = input_range;
  assign current_doppler = input_doppler;

  // Find the first and last rows that the cell reads
  assign range_low = 8'((input_range - 10'd24) >> 2);
  assign range_high = 9'(({1'b0, input_range} + 11'd24) >> 2);
  assign first_row = (input_range < 10'd24) ? 8'd0 : range_low;
  assign last_row = range_high[8] ? 8'd255 : range_high[7:0];
  assign current_first_position = {input_dwell, first_row};

  // Track accepted cells through the pipeline
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      token <= '0;
    end else begin
      token <= {token[LATENCY-2:0], accept};
    end
  end

  always_ff @(posedge clock) begin
    entry_index[1] <= write_index;
    for (int stage = 2; stage < LATENCY; stage++) begin
      entry_index[stage] <= entry_index[stage-1];
    end
  end

  assign cell_start = token[0];
  assign cell_decision = token[1];
  assign accepted_event = token[0];

  // Report dropped cells
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      overrun_event <= 1'b0;
    end else begin
      overrun_event <= overrun;
    end
  end

  // Hold the rows of the cell in its decision cycle
  always_ff @(posedge clock) begin
    if (token[0]) begin
      decision_first_position <= {input_dwell, first_row};
      decision_last_position <= {input_dwell, last_row};
    end
  end

  // Keep the first row of the cell before the last one
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      has_cell <= 1'b0;
      previous_valid <= 1'b0;
      previous_elapsed <= 4'd15;
      previous_first_position <= '0;
    end else if (activating) begin
      has_cell <= 1'b0;
      previous_valid <= 1'b0;
      previous_elapsed <= 4'd15;
    end else if (accept) begin
      has_cell <= 1'b1;
      previous_valid <= has_cell;
      previous_elapsed <= (since_last == 4'd15) ? 4'd15 : since_last + 4'd1;
      previous_first_position <= current_first_position;
    end else if (previous_elapsed != 4'd15) begin
      previous_elapsed <= previous_elapsed + 4'd1;
    end
  end

  assign previous_live = previous_valid && previous_elapsed <= 4'(PERIOD);

  // Store sample and tags of every cell in flight
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_index <= '0;
    end else if (token[0]) begin
      write_index <= (write_index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : write_index + 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (token[0]) begin
      store_power[write_index] <= input_power;
      store_range[write_index] <= input_range;
      store_doppler[write_index] <= input_doppler;
      store_dwell[write_index] <= input_dwell;
    end
    if (token[1]) begin
      store_missing[entry_index[1]] <= decision_missing;
    end
  end

  // Load the current sample for the lane sums
  always_ff @(posedge clock) begin
    if (token[5]) begin
      current_power <= store_power[entry_index[5]];
    end
  end

  // Hand the tags to the output stage
  assign output_valid = token[LATENCY-1];
  assign output_range = store_range[entry_index[LATENCY-1]];
  assign output_doppler = store_doppler[entry_index[LATENCY-1]];
  assign output_dwell = store_dwell[entry_index[LATENCY-1]];
  assign output_missing = store_missing[entry_index[LATENCY-1]];

endmodule
