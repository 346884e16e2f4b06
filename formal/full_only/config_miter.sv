// Configuration register miter

module config_miter (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         cfg_awvalid,
  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_wvalid,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  input  logic         cfg_bready,
  input  logic         cfg_arvalid,
  input  logic [11:0]  cfg_araddr,
  input  logic         cfg_rready,

  input  logic         snapshot_acknowledge,
  input  logic [92:0]  snapshot
);

  localparam int HYPOTHESES = 16;

  // Outputs of both copies
  logic                            cfg_awready_patched,      cfg_awready_release;
  logic                            cfg_wready_patched,       cfg_wready_release;
  logic                            cfg_bvalid_patched,       cfg_bvalid_release;
  logic [1:0]                      cfg_bresp_patched,        cfg_bresp_release;
  logic                            cfg_arready_patched,      cfg_arready_release;
  logic                            cfg_rvalid_patched,       cfg_rvalid_release;
  logic [31:0]                     cfg_rdata_patched,        cfg_rdata_release;
  logic [1:0]                      cfg_rresp_patched,        cfg_rresp_release;
  logic                            cfg_irq_patched,          cfg_irq_release;
  logic                            enable_patched,           enable_release;
  logic [1:0]                      ages_request_patched,     ages_request_release;
  logic [HYPOTHESES-1:0][2:0][7:0] shift_request_patched,    shift_request_release;
  logic [HYPOTHESES-1:0][2:0][7:0] decay_request_patched,    decay_request_release;
  logic [5:0]                      clear_request_patched,    clear_request_release;
  logic                            snapshot_request_patched, snapshot_request_release;
  logic                            full_only;

  // Nets and registers inside both copies
  // The yosys frontend reads no hierarchical names, so full_only.sby drives these from the flattened copies.
  logic                            write_address_full_patched,  write_address_full_release;
  logic                            write_data_full_patched,     write_data_full_release;
  logic [11:0]                     write_address_patched,       write_address_release;
  logic [23:0]                     write_data_patched,          write_data_release;
  logic [2:0]                      write_strobe_patched,        write_strobe_release;
  logic                            write_accepted_patched;
  logic                            write_control_patched;
  logic [4:0]                      irq_enable_patched,          irq_enable_release;
  logic                            reset_first_stage_patched,   reset_first_stage_release;
  logic                            reset_sensed_patched,        reset_sensed_release;
  logic                            reset_held_patched,          reset_held_release;
  logic [1:0]                      ages_stored_patched,         ages_stored_release;
  logic [HYPOTHESES-1:0][2:0][7:0] shift_store_patched,         shift_store_release;
  logic [HYPOTHESES-1:0][2:0][7:0] decay_store_patched,         decay_store_release;
  logic                            shift_latched_patched,       shift_latched_release;
  logic                            decay_latched_patched,       decay_latched_release;
  logic                            acknowledge_first_patched,   acknowledge_first_release;
  logic                            acknowledge_synced_patched,  acknowledge_synced_release;
  logic [5:0]                      clear_dropping_patched,      clear_dropping_release;
  logic [5:0]                      clear_again_patched,         clear_again_release;
  logic                            status_active_patched,       status_active_release;
  logic                            status_synced_patched,       status_synced_release;
  logic [4:0]                      flags_patched,               flags_release;
  logic [31:0]                     cell_count_patched,          cell_count_release;
  logic [15:0]                     overrun_count_patched,       overrun_count_release;
  logic [15:0]                     drop_count_patched,          drop_count_release;
  logic [15:0]                     missing_count_patched,       missing_count_release;
  logic                            read_address_full_patched,   read_address_full_release;
  logic [11:0]                     read_address_patched,        read_address_release;

  config_registers_patched #(
    .HYPOTHESES(HYPOTHESES)
  ) u_patched (
    .clock(clock),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready_patched),
    .cfg_awaddr(cfg_awaddr),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready_patched),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(cfg_bvalid_patched),
    .cfg_bready(cfg_bready),
    .cfg_bresp(cfg_bresp_patched),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready_patched),
    .cfg_araddr(cfg_araddr),
    .cfg_rvalid(cfg_rvalid_patched),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata_patched),
    .cfg_rresp(cfg_rresp_patched),
    .cfg_irq(cfg_irq_patched),
    .enable(enable_patched),
    .full_only(full_only),
    .ages_request(ages_request_patched),
    .shift_request(shift_request_patched),
    .decay_request(decay_request_patched),
    .clear_request(clear_request_patched),
    .snapshot_request(snapshot_request_patched),
    .snapshot_acknowledge(snapshot_acknowledge),
    .snapshot(snapshot)
  );

  config_registers_release #(
    .HYPOTHESES(HYPOTHESES)
  ) u_release (
    .clock(clock),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready_release),
    .cfg_awaddr(cfg_awaddr),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready_release),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(cfg_bvalid_release),
    .cfg_bready(cfg_bready),
    .cfg_bresp(cfg_bresp_release),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready_release),
    .cfg_araddr(cfg_araddr),
    .cfg_rvalid(cfg_rvalid_release),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata_release),
    .cfg_rresp(cfg_rresp_release),
    .cfg_irq(cfg_irq_release),
    .enable(enable_release),
    .ages_request(ages_request_release),
    .shift_request(shift_request_release),
    .decay_request(decay_request_release),
    .clear_request(clear_request_release),
    .snapshot_request(snapshot_request_release),
    .snapshot_acknowledge(snapshot_acknowledge),
    .snapshot(snapshot)
  );

  // Reset at the first step, function mode throughout
  // The patch touches no register without a reset, so both copies start from the same values in those.
  always_comb begin
    if ($initstate) begin
      assume (!reset_n);
      assume (write_address_patched == write_address_release);
      assume (write_data_patched == write_data_release);
      assume (write_strobe_patched == write_strobe_release);
      assume (reset_first_stage_patched == reset_first_stage_release);
      assume (reset_sensed_patched == reset_sensed_release);
      assume (reset_held_patched == reset_held_release);
      assume (ages_stored_patched == ages_stored_release);
      assume (ages_request_patched == ages_request_release);
      assume (shift_store_patched == shift_store_release);
      assume (decay_store_patched == decay_store_release);
      assume (shift_latched_patched == shift_latched_release);
      assume (decay_latched_patched == decay_latched_release);
      assume (read_address_patched == read_address_release);
    end
    assume (!scan_en);
  end

  // Accept no write that sets CONTROL bit 1
  // This is the patched copy's own load condition of full_only with a 1 as data. Other writes of CONTROL, and bit 1
  // of every other register, stay free.
  always_comb begin
    assume (!(write_accepted_patched && write_control_patched && write_strobe_patched[0] && write_data_patched[1]));
  end

  // Check the invariant and every output at every step
  always_comb begin
    assert (full_only == 1'b0);

    assert (write_address_full_patched == write_address_full_release);
    assert (write_data_full_patched == write_data_full_release);
    assert (write_address_patched == write_address_release);
    assert (write_data_patched == write_data_release);
    assert (write_strobe_patched == write_strobe_release);
    assert (irq_enable_patched == irq_enable_release);
    assert (reset_first_stage_patched == reset_first_stage_release);
    assert (reset_sensed_patched == reset_sensed_release);
    assert (reset_held_patched == reset_held_release);
    assert (ages_stored_patched == ages_stored_release);
    assert (shift_store_patched == shift_store_release);
    assert (decay_store_patched == decay_store_release);
    assert (shift_latched_patched == shift_latched_release);
    assert (decay_latched_patched == decay_latched_release);
    assert (acknowledge_first_patched == acknowledge_first_release);
    assert (acknowledge_synced_patched == acknowledge_synced_release);
    assert (clear_dropping_patched == clear_dropping_release);
    assert (clear_again_patched == clear_again_release);
    assert (status_active_patched == status_active_release);
    assert (status_synced_patched == status_synced_release);
    assert (flags_patched == flags_release);
    assert (cell_count_patched == cell_count_release);
    assert (overrun_count_patched == overrun_count_release);
    assert (drop_count_patched == drop_count_release);
    assert (missing_count_patched == missing_count_release);
    assert (read_address_full_patched == read_address_full_release);
    assert (read_address_patched == read_address_release);

    assert (cfg_awready_patched == cfg_awready_release);
    assert (cfg_wready_patched == cfg_wready_release);
    assert (cfg_bvalid_patched == cfg_bvalid_release);
    assert (cfg_bresp_patched == cfg_bresp_release);
    assert (cfg_arready_patched == cfg_arready_release);
    assert (cfg_rvalid_patched == cfg_rvalid_release);
    assert (cfg_rdata_patched == cfg_rdata_release);
    assert (cfg_rresp_patched == cfg_rresp_release);
    assert (cfg_irq_patched == cfg_irq_release);
    assert (enable_patched == enable_release);
    assert (ages_request_patched == ages_request_release);
    assert (shift_request_patched == shift_request_release);
    assert (decay_request_patched == decay_request_release);
    assert (clear_request_patched == clear_request_release);
    assert (snapshot_request_patched == snapshot_request_release);
  end

  // Reach a read of CONTROL that returns ENABLE set, to show that the write assumption leaves CONTROL writable
`ifdef COVERED
  always_comb begin
    cover (cfg_rvalid_patched && read_address_patched == 12'h000 && cfg_rdata_patched[0]);
  end
`endif

endmodule
