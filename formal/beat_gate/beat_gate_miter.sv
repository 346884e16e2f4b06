// Beat gate miter

// The beat gate change lies wholly inside the history writer, so the two copies are compared as modules with every
// input free. That covers every context of the writer in the block.
module beat_gate_miter (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         active_next,
  input  logic         activating,
  input  logic [1:0]   ages,

  input  logic         hist_valid,
  input  logic [63:0]  hist_data,
  input  logic [10:0]  hist_dwell,
  input  logic [7:0]   hist_row,
  input  logic [3:0]   hist_doppler,
  input  logic [1:0]   hist_age,

  input  logic         cell_start,
  input  logic [18:0]  current_first_position,
  input  logic         has_cell,
  input  logic         previous_live,
  input  logic [18:0]  previous_first_position,

  input  logic         cell_decision,
  input  logic [18:0]  decision_first_position,
  input  logic [18:0]  decision_last_position,

  input  logic [3:0]   odd_read
);

  // Outputs of both copies
  logic                  hist_ready_current,       hist_ready_release;
  logic [2:0]            decision_missing_current, decision_missing_release;
  logic [2:0][3:0]       write_enable_current,     write_enable_release;
  logic [2:0][3:0][7:0]  write_address_current,    write_address_release;
  logic [2:0][3:0][15:0] write_data_current,       write_data_release;
  logic                  synced_current,           synced_release;
  logic                  drop_event_current,       drop_event_release;

  // Nets and registers inside both copies
  // The yosys frontend reads no hierarchical names, so beat_gate.sby drives these from the flattened copies.
  logic                  take_current,              take_release;
  logic                  written_current,           written_release;
  logic [18:0]           expected_position_current, expected_position_release;
  logic [1:0]            expected_age_current,      expected_age_release;
  logic [3:0]            expected_doppler_current,  expected_doppler_release;
  logic [18:0]           first_position_current,    first_position_release;
  logic                  open_start_current,        open_start_release;
  logic [15:0][14:0]     slot_tag_current,          slot_tag_release;
  logic [2:0][15:0]      slot_complete_current,     slot_complete_release;
  logic [63:0]           beat_data_current,         beat_data_release;
  logic [3:0]            beat_row_current,          beat_row_release;
  logic [3:0]            beat_doppler_current,      beat_doppler_release;
  logic [1:0]            beat_age_current,          beat_age_release;
  logic                  first_write_current,       first_write_release;
  logic                  start_write_current,       start_write_release;
  logic                  second_write_current,      second_write_release;
  logic [1:0]            odd_second_current,        odd_second_release;

  history_writer_current u_current (
    .clock(clock),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .active_next(active_next),
    .activating(activating),
    .ages(ages),
    .hist_valid(hist_valid),
    .hist_ready(hist_ready_current),
    .hist_data(hist_data),
    .hist_dwell(hist_dwell),
    .hist_row(hist_row),
    .hist_doppler(hist_doppler),
    .hist_age(hist_age),
    .cell_start(cell_start),
    .current_first_position(current_first_position),
    .has_cell(has_cell),
    .previous_live(previous_live),
    .previous_first_position(previous_first_position),
    .cell_decision(cell_decision),
    .decision_first_position(decision_first_position),
    .decision_last_position(decision_last_position),
    .decision_missing(decision_missing_current),
    .odd_read(odd_read),
    .write_enable(write_enable_current),
    .write_address(write_address_current),
    .write_data(write_data_current),
    .synced(synced_current),
    .drop_event(drop_event_current)
  );

  history_writer_release u_release (
    .clock(clock),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .active_next(active_next),
    .activating(activating),
    .ages(ages),
    .hist_valid(hist_valid),
    .hist_ready(hist_ready_release),
    .hist_data(hist_data),
    .hist_dwell(hist_dwell),
    .hist_row(hist_row),
    .hist_doppler(hist_doppler),
    .hist_age(hist_age),
    .cell_start(cell_start),
    .current_first_position(current_first_position),
    .has_cell(has_cell),
    .previous_live(previous_live),
    .previous_first_position(previous_first_position),
    .cell_decision(cell_decision),
    .decision_first_position(decision_first_position),
    .decision_last_position(decision_last_position),
    .decision_missing(decision_missing_release),
    .odd_read(odd_read),
    .write_enable(write_enable_release),
    .write_address(write_address_release),
    .write_data(write_data_release),
    .synced(synced_release),
    .drop_event(drop_event_release)
  );

  // Reset at the first step, function mode throughout
  // The slot tags have no reset and the change leaves them alone, so both copies start from the same tags. The beat
  // registers start free in each copy.
  always_comb begin
    if ($initstate) begin
      assume (!reset_n);
      assume (slot_tag_current == slot_tag_release);
    end
    assume (!scan_en);
  end

  // Check or assume the invariant
`ifdef INVARIANT_ASSUMED
  `define invariant assume
`else
  `define invariant assert
`endif

`ifndef INVARIANT_LEFT_OUT
  always_comb begin
    `invariant (!written_current || take_current);
    `invariant (!written_release || take_release);

    `invariant (synced_current == synced_release);
    `invariant (expected_position_current == expected_position_release);
    `invariant (expected_age_current == expected_age_release);
    `invariant (expected_doppler_current == expected_doppler_release);
    `invariant (first_position_current == first_position_release);
    `invariant (open_start_current == open_start_release);
    `invariant (drop_event_current == drop_event_release);
    `invariant (hist_ready_current == hist_ready_release);
    `invariant (slot_tag_current == slot_tag_release);
    `invariant (slot_complete_current == slot_complete_release);
    `invariant (first_write_current == first_write_release);
    `invariant (start_write_current == start_write_release);
    `invariant (second_write_current == second_write_release);

    if (first_write_current || start_write_current || second_write_current) begin
      `invariant (beat_data_current == beat_data_release);
      `invariant (beat_row_current == beat_row_release);
      `invariant (beat_doppler_current == beat_doppler_release);
      `invariant (beat_age_current == beat_age_release);
    end
    if (second_write_current) begin
      `invariant (odd_second_current == odd_second_release);
    end
  end
`endif

  // Check every output at every step
`ifdef OUTPUTS_ASSERTED
  always_comb begin
    assert (hist_ready_current == hist_ready_release);
    assert (decision_missing_current == decision_missing_release);
    assert (write_enable_current == write_enable_release);
    assert (write_address_current == write_address_release);
    assert (write_data_current == write_data_release);
    assert (synced_current == synced_release);
    assert (drop_event_current == drop_event_release);
  end
`endif

endmodule
