// Scan-to-scan integrator

module scan_integrator #(
  parameter int HYPOTHESES = 16
) (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,

  input  logic        cell_valid,
  input  logic [15:0] cell_power,
  input  logic [9:0]  cell_range,
  input  logic [3:0]  cell_doppler,
  input  logic [10:0] cell_dwell,

  input  logic        hist_valid,
  output logic        hist_ready,
  input  logic [63:0] hist_data,
  input  logic [10:0] hist_dwell,
  input  logic [7:0]  hist_row,
  input  logic [3:0]  hist_doppler,
  input  logic [1:0]  hist_age,

  output logic        res_valid,
  output logic [31:0] res_data,
  output logic [9:0]  res_range,
  output logic [3:0]  res_doppler,
  output logic [10:0] res_dwell,

  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [11:0] cfg_araddr,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic        core_reset_n;
  logic        cfg_reset_n;

  logic        enable_request;
  logic [1:0]  ages_request;
  logic [HYPOTHESES-1:0][2:0][7:0] shift_request;
  logic [HYPOTHESES-1:0][2:0][7:0] decay_request;
  logic [5:0]  clear_request;
  logic        snapshot_request;
  logic        snapshot_acknowledge;
  logic [92:0] snapshot;

  logic        active;
  logic        active_next;
  logic        activating;
  logic [1:0]  ages;
  logic [HYPOTHESES-1:0][2:0][7:0] shift;
  logic [HYPOTHESES-1:0][2:0][7:0] decay;
  logic        check_start;
  logic        check_done;
  logic        check_conflict;
  logic        check_range;

  logic        cell_start;
  logic [9:0]  current_range;
  logic [3:0]  current_doppler;
  logic [18:0] current_first_position;
  logic        cell_decision;
  logic [18:0] decision_first_position;
  logic [18:0] decision_last_position;
  logic [2:0]  decision_missing;
  logic        has_cell;
  logic        previous_live;
  logic [18:0] previous_first_position;
  logic        accepted_event;
  logic        overrun_event;
  logic [15:0] current_power;
  logic        output_valid;
  logic [9:0]  output_range;
  logic [3:0]  output_doppler;
  logic [10:0] output_dwell;
  logic [2:0]  output_missing;

  logic [3:0]  odd_read;
  logic        synced;
  logic        drop_event;

  logic [2:0][3:0]       write_enable;
  logic [2:0][3:0][7:0]  write_address;
  logic [2:0][3:0][15:0] write_data;
  logic [2:0][3:0]       read_request;
  logic [2:0][3:0][7:0]  read_address;
  logic [2:0][3:0][15:0] read_data;

  logic [3:0][2:0][1:0]  slot_bank;
  logic [3:0][2:0]       slot_valid;
  logic                  group_valid;
  logic [2:0]            group_index;
  logic [3:0][2:0][15:0] sample;
  logic                  sample_valid;
  logic [2:0]            sample_group;
  logic [HYPOTHESES-1:0][19:0] track_sum;

  // Synchronize both resets
  reset_synchronizer u_core_reset (
    .clock(clk_core),
    .reset_in_n(rst_core_n),
    .test_mode(test_mode),
    .reset_out_n(core_reset_n)
  );

  reset_synchronizer u_cfg_reset (
    .clock(clk_cfg),
    .reset_in_n(rst_cfg_n),
    .test_mode(test_mode),
    .reset_out_n(cfg_reset_n)
  );

  // Serve the registers on clk_cfg
  config_registers #(
    .HYPOTHESES(HYPOTHESES)
  ) u_config_registers (
    .clock(clk_cfg),
    .reset_n(cfg_reset_n),
    .scan_en(scan_en),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_araddr(cfg_araddr),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .cfg_irq(cfg_irq),
    .enable(enable_request),
    .ages_request(ages_request),
    .shift_request(shift_request),
    .decay_request(decay_request),
    .clear_request(clear_request),
    .snapshot_request(snapshot_request),
    .snapshot_acknowledge(snapshot_acknowledge),
    .snapshot(snapshot)
  );

  // Control the enable sequence, flags and counters
  core_control #(
    .HYPOTHESES(HYPOTHESES)
  ) u_core_control (
    .clock(clk_core),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .enable_request(enable_request),
    .ages_request(ages_request),
    .shift_request(shift_request),
    .decay_request(decay_request),
    .active(active),
    .active_next(active_next),
    .activating(activating),
    .ages(ages),
    .shift(shift),
    .decay(decay),
    .check_start(check_start),
    .check_done(check_done),
    .check_conflict(check_conflict),
    .check_range(check_range),
    .accepted_event(accepted_event),
    .overrun_event(overrun_event),
    .decision_missing(decision_missing),
    .drop_event(drop_event),
    .synced(synced),
    .clear_request(clear_request),
    .snapshot_request(snapshot_request),
    .snapshot_acknowledge(snapshot_acknowledge),
    .snapshot(snapshot)
  );

  // Accept cells from the west
  cell_ingress #(
    .HYPOTHESES(HYPOTHESES)
  ) u_cell_ingress (
    .clock(clk_core),
    .reset_n(core_reset_n),
    .active(active),
    .activating(activating),
    .cell_valid(cell_valid),
    .cell_power(cell_power),
    .cell_range(cell_range),
    .cell_doppler(cell_doppler),
    .cell_dwell(cell_dwell),
    .cell_start(cell_start),
    .current_range(current_range),
    .current_doppler(current_doppler),
    .current_first_position(current_first_position),
    .cell_decision(cell_decision),
    .decision_first_position(decision_first_position),
    .decision_last_position(decision_last_position),
    .decision_missing(decision_missing),
    .has_cell(has_cell),
    .previous_live(previous_live),
    .previous_first_position(previous_first_position),
    .accepted_event(accepted_event),
    .overrun_event(overrun_event),
    .current_power(current_power),
    .output_valid(output_valid),
    .output_range(output_range),
    .output_doppler(output_doppler),
    .output_dwell(output_dwell),
    .output_missing(output_missing)
  );

  // Write history beats into the window
  history_writer u_history_writer (
    .clock(clk_core),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .active_next(active_next),
    .activating(activating),
    .ages(ages),
    .hist_valid(hist_valid),
    .hist_ready(hist_ready),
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
    .decision_missing(decision_missing),
    .odd_read(odd_read),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .synced(synced),
    .drop_event(drop_event)
  );

  // Schedule the bank reads
  read_scheduler #(
    .HYPOTHESES(HYPOTHESES)
  ) u_read_scheduler (
    .clock(clk_core),
    .reset_n(core_reset_n),
    .cell_start(cell_start),
    .current_range(current_range),
    .current_doppler(current_doppler),
    .shift(shift),
    .ages(ages),
    .decision_missing(decision_missing),
    .check_start(check_start),
    .check_done(check_done),
    .check_conflict(check_conflict),
    .check_range(check_range),
    .read_request(read_request),
    .read_address(read_address),
    .odd_read(odd_read),
    .slot_bank(slot_bank),
    .slot_valid(slot_valid),
    .group_valid(group_valid),
    .group_index(group_index)
  );

  // Hold the window in twelve SRAMs
  window_buffers u_window_buffers (
    .clock(clk_core),
    .reset_n(core_reset_n),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .read_request(read_request),
    .read_address(read_address),
    .read_data(read_data)
  );

  // Align bank outputs to decay slots
  alignment_crossbar u_crossbar (
    .clock(clk_core),
    .reset_n(core_reset_n),
    .read_data(read_data),
    .slot_bank(slot_bank),
    .slot_valid(slot_valid),
    .group_valid(group_valid),
    .group_index(group_index),
    .sample(sample),
    .sample_valid(sample_valid),
    .sample_group(sample_group)
  );

  // Decay, sum and store the tracks
  decay_integrate #(
    .HYPOTHESES(HYPOTHESES)
  ) u_decay_integrate (
    .clock(clk_core),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .decay(decay),
    .group_index(group_index),
    .sample(sample),
    .sample_valid(sample_valid),
    .sample_group(sample_group),
    .current_power(current_power),
    .track_sum(track_sum)
  );

  // Select the largest track sum
  track_select #(
    .HYPOTHESES(HYPOTHESES)
  ) u_track_select (
    .clock(clk_core),
    .reset_n(core_reset_n),
    .track_sum(track_sum),
    .output_valid(output_valid),
    .output_range(output_range),
    .output_doppler(output_doppler),
    .output_dwell(output_dwell),
    .output_missing(output_missing),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_range(res_range),
    .res_doppler(res_doppler),
    .res_dwell(res_dwell)
  );

  // Leave the scan chains open until the layout stitches them
  assign scan_out = 8'h00;

endmodule
