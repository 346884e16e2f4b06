// Configuration registers

module config_registers #(
  parameter int HYPOTHESES = 16
) (
  input  logic                            clock,
  input  logic                            reset_n,
  input  logic                            scan_en,

  input  logic                            cfg_awvalid,
  output logic                            cfg_awready,
  input  logic [11:0]                     cfg_awaddr,
  input  logic                            cfg_wvalid,
  output logic                            cfg_wready,
  input  logic [31:0]                     cfg_wdata,
  input  logic [3:0]                      cfg_wstrb,
  output logic                            cfg_bvalid,
  input  logic                            cfg_bready,
  output logic [1:0]                      cfg_bresp,
  input  logic                            cfg_arvalid,
  output logic                            cfg_arready,
  input  logic [11:0]                     cfg_araddr,
  output logic                            cfg_rvalid,
  input  logic                            cfg_rready,
  output logic [31:0]                     cfg_rdata,
  output logic [1:0]                      cfg_rresp,
  output logic                            cfg_irq,

  output logic                            enable,
  output logic [1:0]                      ages_request,
  output logic [HYPOTHESES-1:0][2:0][7:0] shift_request,
  output logic [HYPOTHESES-1:0][2:0][7:0] decay_request,

  output logic [5:0]                      clear_request,
  output logic                            snapshot_request,
  input  logic                            snapshot_acknowledge,
  input  logic [92:0]                     snapshot
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        write_address_full;
  logic [11:0] write_address;
  logic        write_data_full;
  logic [23:0] write_data;
  logic [2:0]  write_strobe;
  logic        write_commit;
  logic        write_error;
  logic        write_accepted;
  logic        write_address_full_next;
  logic        write_data_full_next;
  logic        write_response_next;
  logic [23:0] write_mask;

  logic        read_address_full;
  logic [11:0] read_address;
  logic        read_commit;
  logic        read_address_full_next;
  logic        read_response_next;
  logic [31:0] read_value;

  logic        write_control;
  logic        write_flags;
  logic        write_irq_enable;
  logic        write_shift;
  logic        write_decay;
  logic [5:0]  write_index;
  logic        read_shift;
  logic        read_decay;
  logic [5:0]  read_index;

  logic [1:0]  ages_stored;
  logic [1:0]  ages_next;
  logic [4:0]  irq_enable;
  logic [HYPOTHESES-1:0][2:0][7:0] shift_store;
  logic [HYPOTHESES-1:0][2:0][7:0] decay_store;
  logic        shift_clock;
  logic        decay_clock;

  logic        reset_sensed;
  logic        reset_held;
  logic        clear_storage;

  logic        acknowledge_synced;
  logic        arrival;
  logic        status_active;
  logic        status_synced;
  logic [4:0]  flags;
  logic [31:0] cell_count;
  logic [15:0] overrun_count;
  logic [15:0] drop_count;
  logic [15:0] missing_count;

  logic [5:0]  clear_write;
  logic [5:0]  clear_dropping;
  logic [5:0]  clear_again;
  logic [5:0]  clear_request_next;
  logic [5:0]  clear_dropping_next;
  logic [5:0]  clear_again_next;
  logic [5:0]  core_cleared;
  logic [5:0]  snapshot_current;

  // Hold the write address and data until both have arrived
  assign write_commit = write_address_full && write_data_full && !cfg_bvalid;
  assign write_address_full_next = !write_commit && (write_address_full || (cfg_awvalid && cfg_awready));
  assign write_data_full_next = !write_commit && (write_data_full || (cfg_wvalid && cfg_wready));
  assign write_response_next = write_commit || (cfg_bvalid && !cfg_bready);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_address_full <= 1'b0;
      write_data_full <= 1'b0;
      cfg_awready <= 1'b0;
      cfg_wready <= 1'b0;
      cfg_bvalid <= 1'b0;
      cfg_bresp <= OKAY;
    end else begin
      write_address_full <= write_address_full_next;
      write_data_full <= write_data_full_next;
      cfg_awready <= !write_address_full_next && !write_response_next;
      cfg_wready <= !write_data_full_next && !write_response_next;
      cfg_bvalid <= write_response_next;
      if (write_commit) begin
        cfg_bresp <= write_error ? SLVERR : OKAY;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (cfg_awvalid && cfg_awready) begin
      write_address <= cfg_awaddr;
    end
    if (cfg_wvalid && cfg_wready) begin
      write_data <= cfg_wdata[23:0];
      write_strobe <= cfg_wstrb[2:0];
    end
  end

  // Decode the write
  assign write_index = write_address[7:2];
  assign write_control = write_address == 12'h000;
  assign write_flags = write_address == 12'h008;
  assign write_irq_enable = write_address == 12'h00c;
  assign write_shift = write_address[11:8] == 4'h1 && write_address[1:0] == 2'b00 && write_index < 6'(HYPOTHESES);
  assign write_decay = write_address[11:8] == 4'h2 && write_address[1:0] == 2'b00 && write_index < 6'(HYPOTHESES);
  assign write_error = write_address[1:0] != 2'b00 || ((write_shift || write_decay) && enable);
  assign write_accepted = write_commit && !write_error;

  always_comb begin
    for (int byte_index = 0; byte_index < 3; byte_index++) begin
      write_mask[8*byte_index +: 8] = {8{write_strobe[byte_index]}};
    end
  end

  // Write control and interrupt enables
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      enable <= 1'b0;
      irq_enable <= '0;
    end else begin
      if (write_accepted && write_control && write_strobe[0]) begin
        enable <= write_data[0];
      end
      if (write_accepted && write_irq_enable && write_strobe[0]) begin
        irq_enable <= write_data[4:0];
      end
    end
  end

  // Clear the stored configuration four cycles into a reset, after the core has seen the enable fall
  bit_synchronizer u_reset_sense (
    .clock(clock),
    .reset_n(1'b1),
    .data_in(!reset_n),
    .data_out(reset_sensed)
  );

  always_ff @(posedge clock) begin
    reset_held <= reset_sensed;
  end

  assign clear_storage = reset_held && !reset_n;

  always_comb begin
    ages_next = ages_stored;
    if (clear_storage) begin
      ages_next = 2'd3;
    end else if (write_accepted && write_control && write_strobe[0]) begin
      ages_next = write_data[5:4];
    end
  end

  always_ff @(posedge clock) begin
    ages_stored <= ages_next;
  end

  // Freeze the exported ages while enabled, so that the core copies a stable value
  always_ff @(posedge clock) begin
    if (!enable) begin
      ages_request <= ages_next;
    end
  end

  // Keep shift and decay registers on their own gated clocks
  clock_gate u_shift_gate (
    .clock(clock),
    .enable(clear_storage || (write_accepted && write_shift)),
    .test_enable(scan_en),
    .gated_clock(shift_clock)
  );

  clock_gate u_decay_gate (
    .clock(clock),
    .enable(clear_storage || (write_accepted && write_decay)),
    .test_enable(scan_en),
    .gated_clock(decay_clock)
  );

  always_ff @(posedge shift_clock) begin
    for (int hypothesis = 0; hypothesis < HYPOTHESES; hypothesis++) begin
      if (clear_storage) begin
        shift_store[hypothesis] <= '0;
      end else if (write_index == 6'(hypothesis)) begin
        shift_store[hypothesis] <= (shift_store[hypothesis] & ~write_mask) | (write_data & write_mask);
      end
    end
  end

  always_ff @(posedge decay_clock) begin
    for (int hypothesis = 0; hypothesis < HYPOTHESES; hypothesis++) begin
      if (clear_storage) begin
        decay_store[hypothesis] <= '0;
      end else if (write_index == 6'(hypothesis)) begin
        decay_store[hypothesis] <= (decay_store[hypothesis] & ~write_mask) | (write_data & write_mask);
      end
    end
  end

  assign shift_request = shift_store;
  assign decay_request = decay_store;

  // Request a status snapshot from the core, four-phase
  bit_synchronizer u_acknowledge_sync (
    .clock(clock),
    .reset_n(reset_n),
    .data_in(snapshot_acknowledge),
    .data_out(acknowledge_synced)
  );

  assign arrival = snapshot_request && acknowledge_synced;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      snapshot_request <= 1'b0;
    end else if (arrival) begin
      snapshot_request <= 1'b0;
    end else if (!snapshot_request && !acknowledge_synced) begin
      snapshot_request <= 1'b1;
    end
  end

  // Send flag and counter clears to the core and mask snapshots taken before the core applied them
  assign clear_write[4:0] = (write_accepted && write_flags && write_strobe[0]) ? write_data[4:0] : 5'b00000;
  assign clear_write[5] = write_accepted && write_control && write_strobe[1] && write_data[8];
  assign core_cleared = snapshot[92:87];

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      clear_request_next[index] = clear_request[index];
      clear_dropping_next[index] = clear_dropping[index];
      clear_again_next[index] = clear_again[index];
      if (arrival && clear_request[index] && core_cleared[index]) begin
        clear_request_next[index] = 1'b0;
        clear_dropping_next[index] = 1'b1;
      end else if (arrival && clear_dropping[index] && !core_cleared[index]) begin
        clear_dropping_next[index] = 1'b0;
        if (clear_again[index]) begin
          clear_request_next[index] = 1'b1;
          clear_again_next[index] = 1'b0;
        end
      end
      if (clear_write[index]) begin
        if (!clear_request_next[index] && !clear_dropping_next[index]) begin
          clear_request_next[index] = 1'b1;
        end else if (clear_request[index] || clear_dropping_next[index]) begin
          clear_again_next[index] = 1'b1;
        end
      end
      snapshot_current[index] = !clear_again[index] && (!clear_request[index] || core_cleared[index]);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      clear_request <= '0;
      clear_dropping <= '0;
      clear_again <= '0;
    end else begin
      clear_request <= clear_request_next;
      clear_dropping <= clear_dropping_next;
      clear_again <= clear_again_next;
    end
  end

  // Copy status, flags and counters from the snapshot
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      status_active <= 1'b0;
      status_synced <= 1'b0;
      flags <= '0;
      cell_count <= '0;
      overrun_count <= '0;
      drop_count <= '0;
      missing_count <= '0;
    end else begin
      if (arrival) begin
        status_active <= snapshot[0];
        status_synced <= snapshot[1];
      end
      for (int flag = 0; flag < 5; flag++) begin
        if (clear_write[flag]) begin
          flags[flag] <= 1'b0;
        end else if (arrival && snapshot_current[flag]) begin
          flags[flag] <= snapshot[2 + flag];
        end
      end
      if (clear_write[5]) begin
        cell_count <= '0;
        overrun_count <= '0;
        drop_count <= '0;
        missing_count <= '0;
      end else if (arrival && snapshot_current[5]) begin
        cell_count <= snapshot[38:7];
        overrun_count <= snapshot[54:39];
        drop_count <= snapshot[70:55];
        missing_count <= snapshot[86:71];
      end
    end
  end

  // Raise the interrupt from the copied flags
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cfg_irq <= 1'b0;
    end else begin
      cfg_irq <= |(flags & irq_enable);
    end
  end

  // Read one register at a time
  assign read_commit = read_address_full && !cfg_rvalid;
  assign read_address_full_next = !read_commit && (read_address_full || (cfg_arvalid && cfg_arready));
  assign read_response_next = read_commit || (cfg_rvalid && !cfg_rready);
  assign read_index = read_address[7:2];
  assign read_shift = read_address[11:8] == 4'h1 && read_index < 6'(HYPOTHESES);
  assign read_decay = read_address[11:8] == 4'h2 && read_index < 6'(HYPOTHESES);

  always_comb begin
    read_value = '0;
    case (read_address[11:2])
      10'h000: read_value = {26'd0, ages_stored, 3'd0, enable};
      10'h001: read_value = {30'd0, status_synced, status_active};
      10'h002: read_value = {27'd0, flags};
      10'h003: read_value = {27'd0, irq_enable};
      10'h004: read_value = 32'(HYPOTHESES);
      10'h005: read_value = cell_count;
      10'h006: read_value = {16'd0, overrun_count};
      10'h007: read_value = {16'd0, drop_count};
      10'h008: read_value = {16'd0, missing_count};
      default: read_value = '0;
    endcase
    for (int hypothesis = 0; hypothesis < HYPOTHESES; hypothesis++) begin
      if (read_shift && read_index == 6'(hypothesis)) begin
        read_value = {8'd0, shift_store[hypothesis]};
      end
      if (read_decay && read_index == 6'(hypothesis)) begin
        read_value = {8'd0, decay_store[hypothesis]};
      end
    end
  end

  always_ff @(posedge clock) begin
    if (cfg_arvalid && cfg_arready) begin
      read_address <= cfg_araddr;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_address_full <= 1'b0;
      cfg_arready <= 1'b0;
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
      cfg_rresp <= OKAY;
    end else begin
      read_address_full <= read_address_full_next;
      cfg_arready <= !read_address_full_next && !read_response_next;
      cfg_rvalid <= read_response_next;
      if (read_commit) begin
        cfg_rdata <= (read_address[1:0] == 2'b00) ? read_value : '0;
        cfg_rresp <= (read_address[1:0] == 2'b00) ? OKAY : SLVERR;
      end
    end
  end

endmodule
