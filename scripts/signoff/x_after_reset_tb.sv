// Control outputs after reset

module x_after_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD = 7.27ns;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 200;
  localparam int ENABLE_CYCLE = 40;
  localparam int SHOWN_FAULTS = 20;

  logic        clk_core;
  logic        clk_cfg;
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic        cell_valid;
  logic [15:0] cell_power;
  logic [9:0]  cell_range;
  logic [3:0]  cell_doppler;
  logic [10:0] cell_dwell;
  logic        hist_valid;
  logic        hist_ready;
  logic [63:0] hist_data;
  logic [10:0] hist_dwell;
  logic [7:0]  hist_row;
  logic [3:0]  hist_doppler;
  logic [1:0]  hist_age;
  logic        res_valid;
  logic [31:0] res_data;
  logic [9:0]  res_range;
  logic [3:0]  res_doppler;
  logic [10:0] res_dwell;
  logic        cfg_awvalid;
  logic        cfg_awready;
  logic [11:0] cfg_awaddr;
  logic        cfg_wvalid;
  logic        cfg_wready;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_wstrb;
  logic        cfg_bvalid;
  logic        cfg_bready;
  logic [1:0]  cfg_bresp;
  logic        cfg_arvalid;
  logic        cfg_arready;
  logic [11:0] cfg_araddr;
  logic        cfg_rvalid;
  logic        cfg_rready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_irq;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  scan_integrator dut (.*);

  // Run clk_core, and clk_cfg at half its rate, rising with every other clk_core rising edge
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = !clk_core;
  end

  initial begin
    clk_cfg = 1'b0;
    #(CORE_PERIOD / 2);
    forever begin
      clk_cfg = !clk_cfg;
      #(CORE_PERIOD);
    end
  end

  // Gather the control outputs by name
  localparam int OUTPUTS = 8;
  localparam string NAMES[OUTPUTS] = '{"res_valid", "hist_ready", "cfg_awready", "cfg_wready",
                                       "cfg_bvalid", "cfg_arready", "cfg_rvalid", "cfg_irq"};
  logic [OUTPUTS-1:0] controls;
  assign controls = {cfg_irq, cfg_rvalid, cfg_arready, cfg_bvalid, cfg_wready, cfg_awready, hist_ready, res_valid};

  int faults = 0;
  int checked_cycles = 0;
  int unknown_at_start = 0;
  logic checking = 1'b0;
  string phase = "start";

  // Check every output in the middle of every clk_core cycle
  always @(negedge clk_core) begin
    if (checking) begin
      checked_cycles++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(controls[index])) begin
          faults++;
          if (faults <= SHOWN_FAULTS) begin
            $display("x_after_reset: %s is %b at %0t (%s)", NAMES[index], controls[index], $realtime, phase);
          end
        end
      end
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Write one register over AXI4-Lite
  task automatic register_write(logic [11:0] address, logic [31:0] data);
    bit address_taken = 1'b0;
    bit data_taken = 1'b0;
    int wait_cycles = 0;
    @(negedge clk_cfg);
    cfg_awvalid = 1'b1;
    cfg_awaddr = address;
    cfg_wvalid = 1'b1;
    cfg_wdata = data;
    cfg_wstrb = 4'hf;
    while (!(address_taken && data_taken) && wait_cycles < 32) begin
      @(posedge clk_cfg);
      if (cfg_awvalid && cfg_awready === 1'b1) address_taken = 1'b1;
      if (cfg_wvalid && cfg_wready === 1'b1) data_taken = 1'b1;
      @(negedge clk_cfg);
      if (address_taken) cfg_awvalid = 1'b0;
      if (data_taken) cfg_wvalid = 1'b0;
      wait_cycles++;
    end
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b1;
    do begin
      @(posedge clk_cfg);
      wait_cycles++;
    end while (cfg_bvalid !== 1'b1 && wait_cycles < 64);
    @(negedge clk_cfg);
    cfg_bready = 1'b0;
    if (wait_cycles >= 64) begin
      $display("x_after_reset: write to 0x%03h got no response", address);
      faults++;
    end
  endtask

  // Read one register over AXI4-Lite
  task automatic register_read(logic [11:0] address, output logic [31:0] data);
    bit address_taken = 1'b0;
    int wait_cycles = 0;
    @(negedge clk_cfg);
    cfg_arvalid = 1'b1;
    cfg_araddr = address;
    while (!address_taken && wait_cycles < 32) begin
      @(posedge clk_cfg);
      if (cfg_arready === 1'b1) address_taken = 1'b1;
      @(negedge clk_cfg);
      if (address_taken) cfg_arvalid = 1'b0;
      wait_cycles++;
    end
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b1;
    do begin
      @(posedge clk_cfg);
      wait_cycles++;
    end while (cfg_rvalid !== 1'b1 && wait_cycles < 64);
    data = cfg_rdata;
    @(negedge clk_cfg);
    cfg_rready = 1'b0;
    if (wait_cycles >= 64) begin
      $display("x_after_reset: read of 0x%03h got no response", address);
      faults++;
    end
  endtask

  logic [31:0] status;

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Hold every input idle, in function mode, with the resets released
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cell_valid = 1'b0;
    cell_power = '0;
    cell_range = '0;
    cell_doppler = '0;
    cell_dwell = '0;
    hist_valid = 1'b0;
    hist_data = '0;
    hist_dwell = '0;
    hist_row = '0;
    hist_doppler = '0;
    hist_age = '0;
    cfg_awvalid = 1'b0;
    cfg_awaddr = '0;
    cfg_wvalid = 1'b0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_bready = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_araddr = '0;
    cfg_rready = 1'b0;

    // See that the simulation starts from an unknown state
    core_cycles(2);
    @(negedge clk_core);
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(controls[index])) unknown_at_start++;
    end
    $display("x_after_reset: %0d of %0d control outputs unknown before reset", unknown_at_start, OUTPUTS);

    // Assert both resets away from the clock edges
    #(CORE_PERIOD / 4);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    phase = "reset asserted";
    checking = 1'b1;
    $display("x_after_reset: both resets asserted for %0d clk_core cycles", RESET_CYCLES);
    core_cycles(RESET_CYCLES);

    // Release both resets together
    #(CORE_PERIOD / 4);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    phase = "after release";
    $display("x_after_reset: resets released, running %0d clk_core cycles", RUN_CYCLES);

    // Read CONTROL before any write: every bit comes from a reset, so none may be unknown
    core_cycles(ENABLE_CYCLE);
    phase = "control read";
    register_read(12'h000, status);
    $display("x_after_reset: CONTROL reads %h before the first write", status);
    if ($isunknown(status)) begin
      $display("x_after_reset: CONTROL reads %h before the first write, with unknown bits", status);
      faults++;
    end

    // Enable the block part way, so that the ready outputs also move
    phase = "enable";
    register_write(12'h000, 32'h0000_0031);
    register_read(12'h004, status);
    $display("x_after_reset: CONTROL written, STATUS reads %h", status);
    core_cycles(80);
    register_read(12'h004, status);
    $display("x_after_reset: STATUS reads %h 80 clk_core cycles later", status);
    if (status[0] !== 1'b1) begin
      $display("x_after_reset: STATUS.ACTIVE is %b after the enable, so the block never became active", status[0]);
      faults++;
    end
    phase = "after enable";
    wait (checked_cycles >= RESET_CYCLES + RUN_CYCLES);
    checking = 1'b0;

    // Report
    $display("x_after_reset: %0d cycles checked, %0d unknown values", checked_cycles, faults);
    if (unknown_at_start == 0) begin
      $error("x_after_reset: FAIL, no control output was unknown before reset, so the start state was not X");
    end else if (faults > 0) begin
      $error("x_after_reset: FAIL, %0d unknown control output values during or after reset", faults);
    end else begin
      $display("x_after_reset: PASS, %0d control outputs known in each of %0d clk_core cycles", OUTPUTS, checked_cycles);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(CORE_PERIOD * (RESET_CYCLES + RUN_CYCLES + 400));
    $error("x_after_reset: FAIL, time-out");
    $finish;
  end

endmodule
