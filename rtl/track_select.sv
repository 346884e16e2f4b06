// Track select

module track_select #(
  parameter int HYPOTHESES = 16
) (
  input  logic                        clock,
  input  logic                        reset_n,
  input  logic [HYPOTHESES-1:0][19:0] track_sum,
  input  logic                        output_valid,
  input  logic [9:0]                  output_range,
  input  logic [3:0]                  output_doppler,
  input  logic [10:0]                 output_dwell,
  input  logic [2:0]                  output_missing,
  output logic                        res_valid,
  output logic [31:0]                 res_data,
  output logic [9:0]                  res_range,
  output logic [3:0]                  res_doppler,
  output logic [10:0]                 res_dwell
);

  localparam int PERIOD = HYPOTHESES / 4;

  logic [3:0][PERIOD-1:0]       quarter_wins;
  logic [3:0][19:0]             quarter_sum;
  logic [3:0][4:0]              quarter_hypothesis;
  logic [3:0][19:0]             first_sum;
  logic [3:0][4:0]              first_hypothesis;
  logic [3:0]                   final_wins;
  logic [19:0]                  final_sum;
  logic [4:0]                   final_hypothesis;
  logic [19:0]                  second_sum;
  logic [4:0]                   second_hypothesis;

  // Find the winner of each quarter, the lower hypothesis on a tie
  always_comb begin
    quarter_wins = '1;
    for (int quarter = 0; quarter < 4; quarter++) begin
      for (int first = 0; first < PERIOD; first++) begin
        for (int second = first + 1; second < PERIOD; second++) begin
          if (track_sum[quarter*PERIOD + first] >= track_sum[quarter*PERIOD + second]) begin
            quarter_wins[quarter][second] = 1'b0;
          end else begin
            quarter_wins[quarter][first] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    quarter_sum = '0;
    quarter_hypothesis = '0;
    for (int quarter = 0; quarter < 4; quarter++) begin
      for (int entry = 0; entry < PERIOD; entry++) begin
        if (quarter_wins[quarter][entry]) begin
          quarter_sum[quarter] = quarter_sum[quarter] | track_sum[quarter*PERIOD + entry];
          quarter_hypothesis[quarter] = quarter_hypothesis[quarter] | 5'(quarter*PERIOD + entry);
        end
      end
    end
  end

  // Register compare stage 1
  always_ff @(posedge clock) begin
    first_sum <= quarter_sum;
    first_hypothesis <= quarter_hypothesis;
  end

  // Find the winner of the four quarters
  always_comb begin
    final_wins = '1;
    for (int first = 0; first < 4; first++) begin
      for (int second = first + 1; second < 4; second++) begin
        if (first_sum[first] >= first_sum[second]) begin
          final_wins[second] = 1'b0;
        end else begin
          final_wins[first] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    final_sum = '0;
    final_hypothesis = '0;
    for (int quarter = 0; quarter < 4; quarter++) begin
      if (final_wins[quarter]) begin
        final_sum = final_sum | first_sum[quarter];
        final_hypothesis = final_hypothesis | first_hypothesis[quarter];
      end
    end
  end

  // Register compare stage 2
  always_ff @(posedge clock) begin
    second_sum <= final_sum;
    second_hypothesis <= final_hypothesis;
  end

  // Drive the east output register
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
      res_range <= '0;
      res_doppler <= '0;
      res_dwell <= '0;
    end else begin
      res_valid <= output_valid;
      if (output_valid) begin
        res_data <= {4'b0000, output_missing, second_hypothesis, second_sum};
        res_range <= output_range;
        res_doppler <= output_doppler;
        res_dwell <= output_dwell;
      end
    end
  end

endmodule
