// Core control

module core_control #(
  parameter int HYPOTHESES = 16
) (
  input  logic                            clock,
  input  logic                            reset_n,
  input  logic                            scan_en,

  input  logic                            enable_request,
  input  logic [1:0]                      ages_request,
  input  logic [HYPOTHESES-1:0][2:0][7:0] shift_request,
  input  logic [HYPOTHESES-1:0][2:0][7:0] decay_request,

  output logic                            active,
  output logic                            active_next,
  output logic                            activating,
  output logic [1:0]                      ages,
  output logic [HYPOTHESES-1:0][2:0][7:0] shift,
  output logic [HYPOTHESES-1:0][2:0][7:0] decay,

  output logic                            check_start,
  input  logic                            check_done,
  input  logic                            check_conflict,
  input  logic                            check_range,

  input  logic                            accepted_event,
  input  logic                            overrun_event,
  input  logic [2:0]                      decision_missing,
  input  logic                            drop_event,
  input  logic                            synced,

  input  logic [5:0]                      clear_request,
  input  logic                            snapshot_request,
  output logic                            snapshot_acknowledge,
  output logic [92:0]                     snapshot
);

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    RUN,
    REFUSED
  } state_type;

  state_type   state;
  state_type   state_next;

  logic        enable_synced;
  logic        copy_strobe;
  logic        copy_clock;

  logic [5:0]  clear_synced;
  logic [5:0]  clear_done;
  logic [5:0]  clear_apply;
  logic        snapshot_synced;

  logic        missing_event;
  logic [4:0]  flag_event;
  logic [4:0]  flags;
  logic [31:0] cell_count;
  logic [15:0] overrun_count;
  logic [15:0] drop_count;
  logic [15:0] missing_count;

  // Synchronize the controls from the register block
  bit_synchronizer u_enable_sync (
    .clock(clock),
    .reset_n(reset_n),
    .data_in(enable_request),
    .data_out(enable_synced)
  );

  bit_synchronizer u_snapshot_sync (
    .clock(clock),
    .reset_n(reset_n),
    .data_in(snapshot_request),
    .data_out(snapshot_synced)
  );

  for (genvar index = 0; index < 6; index++) begin : g_clear
    bit_synchronizer u_clear_sync (
      .clock(clock),
      .reset_n(reset_n),
      .data_in(clear_request[index]),
      .data_out(clear_synced[index])
    );
  end

  // Run the enable sequence
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (enable_synced) begin
          state_next = CHECK;
        end
      end
      CHECK: begin
        if (!enable_synced) begin
          state_next = IDLE;
        end else if (check_done && (check_conflict || check_range)) begin
          state_next = REFUSED;
        end else if (check_done) begin
          state_next = RUN;
        end
      end
      default: begin
        if (!enable_synced) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  assign copy_strobe = state == IDLE && enable_synced;
  assign active_next = state_next == RUN;
  assign activating = active_next && !active;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      active <= 1'b0;
      check_start <= 1'b0;
    end else begin
      state <= state_next;
      active <= active_next;
      check_start <= copy_strobe;
    end
  end

  // Copy the configuration while the synchronized enable says it is stable
  clock_gate u_copy_gate (
    .clock(clock),
    .enable(copy_strobe),
    .test_enable(scan_en),
    .gated_clock(copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    ages <= ages_request;
    shift <= shift_request;
    decay <= decay_request;
  end

  // Apply each clear once, letting an event in the same cycle win
  assign clear_apply = clear_synced & ~clear_done;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      clear_done <= '0;
    end else begin
      clear_done <= clear_synced;
    end
  end

  // Collect sticky flags
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      missing_event <= 1'b0;
    end else begin
      missing_event <= |decision_missing;
    end
  end

  assign flag_event[0] = overrun_event;
  assign flag_event[1] = missing_event;
  assign flag_event[2] = drop_event;
  assign flag_event[3] = state == CHECK && check_done && check_conflict;
  assign flag_event[4] = state == CHECK && check_done && check_range;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      flags <= '0;
    end else begin
      flags <= flag_event | (flags & ~clear_apply[4:0]);
    end
  end

  // Count cells and dropped transfers
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cell_count <= '0;
      overrun_count <= '0;
      drop_count <= '0;
      missing_count <= '0;
    end else if (clear_apply[5]) begin
      cell_count <= 32'(accepted_event);
      overrun_count <= 16'(overrun_event);
      drop_count <= 16'(drop_event);
      missing_count <= 16'(missing_event);
    end else begin
      cell_count <= cell_count + 32'(accepted_event);
      if (overrun_event && overrun_count != 16'hffff) begin
        overrun_count <= overrun_count + 16'd1;
      end
      if (drop_event && drop_count != 16'hffff) begin
        drop_count <= drop_count + 16'd1;
      end
      if (missing_event && missing_count != 16'hffff) begin
        missing_count <= missing_count + 16'd1;
      end
    end
  end

  // Answer status requests with a snapshot that holds still until the next request
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      snapshot_acknowledge <= 1'b0;
    end else if (snapshot_synced && !snapshot_acknowledge) begin
      snapshot_acknowledge <= 1'b1;
    end else if (!snapshot_synced && snapshot_acknowledge) begin
      snapshot_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (snapshot_synced && !snapshot_acknowledge) begin
      snapshot <= {clear_done, missing_count, drop_count, overrun_count, cell_count, flags, synced, active};
    end
  end

endmodule
