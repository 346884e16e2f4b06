// Track select miter

module track_miter (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic [15:0][19:0]     track_sum,
  input  logic                  output_valid,
  input  logic [9:0]            output_range,
  input  logic [3:0]            output_doppler,
  input  logic [10:0]           output_dwell,
  input  logic [2:0]            output_missing
);

  localparam int HYPOTHESES = 16;

  // Outputs of both copies
  logic        res_valid_patched,   res_valid_release;
  logic [31:0] res_data_patched,    res_data_release;
  logic [9:0]  res_range_patched,   res_range_release;
  logic [3:0]  res_doppler_patched, res_doppler_release;
  logic [10:0] res_dwell_patched,   res_dwell_release;

  // Registers inside both copies, driven by full_only.sby
  logic [3:0][19:0] first_sum_patched,         first_sum_release;
  logic [3:0][4:0]  first_hypothesis_patched,  first_hypothesis_release;
  logic [19:0]      second_sum_patched,        second_sum_release;
  logic [4:0]       second_hypothesis_patched, second_hypothesis_release;
  logic             full_only_first_stage;
  logic             full_only_synced;

  // Hold the request at 0, as the configuration register proof gives it
  track_select_patched #(
    .HYPOTHESES(HYPOTHESES)
  ) u_patched (
    .clock(clock),
    .reset_n(reset_n),
    .track_sum(track_sum),
    .output_valid(output_valid),
    .output_range(output_range),
    .output_doppler(output_doppler),
    .output_dwell(output_dwell),
    .output_missing(output_missing),
    .full_only_request(1'b0),
    .res_valid(res_valid_patched),
    .res_data(res_data_patched),
    .res_range(res_range_patched),
    .res_doppler(res_doppler_patched),
    .res_dwell(res_dwell_patched)
  );

  track_select_release #(
    .HYPOTHESES(HYPOTHESES)
  ) u_release (
    .clock(clock),
    .reset_n(reset_n),
    .track_sum(track_sum),
    .output_valid(output_valid),
    .output_range(output_range),
    .output_doppler(output_doppler),
    .output_dwell(output_dwell),
    .output_missing(output_missing),
    .res_valid(res_valid_release),
    .res_data(res_data_release),
    .res_range(res_range_release),
    .res_doppler(res_doppler_release),
    .res_dwell(res_dwell_release)
  );

  // Reset at the first step
  // The compare stages have no reset and the patch leaves them alone, so both copies start from the same values.
  always_comb begin
    if ($initstate) begin
      assume (!reset_n);
      assume (first_sum_patched == first_sum_release);
      assume (first_hypothesis_patched == first_hypothesis_release);
      assume (second_sum_patched == second_sum_release);
      assume (second_hypothesis_patched == second_hypothesis_release);
    end
  end

  // Check the invariant and every output at every step
  always_comb begin
    assert (full_only_first_stage == 1'b0);
    assert (full_only_synced == 1'b0);

    assert (first_sum_patched == first_sum_release);
    assert (first_hypothesis_patched == first_hypothesis_release);
    assert (second_sum_patched == second_sum_release);
    assert (second_hypothesis_patched == second_hypothesis_release);

    assert (res_valid_patched == res_valid_release);
    assert (res_data_patched == res_data_release);
    assert (res_range_patched == res_range_release);
    assert (res_doppler_patched == res_doppler_release);
    assert (res_dwell_patched == res_dwell_release);
  end

  // Reach a result that carries a MISSING bit, the kind that FULL_ONLY would drop
`ifdef COVERED
  always_comb begin
    cover (res_valid_patched && res_data_patched[27:25] != 3'b000);
  end
`endif

endmodule
