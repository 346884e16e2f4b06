// Scan chain flush

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CHAINS and CHAIN_LENGTH, written from the chain list
  `include "scan_chains.svh"

  localparam realtime SHIFT_PERIOD = 40ns;
  localparam int SHOWN_FAULTS = 20;

  logic              clk_core;
  logic              clk_cfg;
  logic              rst_core_n;
  logic              rst_cfg_n;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Tie every other input low
  logic        cell_valid = 1'b0;
  logic [15:0] cell_power = '0;
  logic [9:0]  cell_range = '0;
  logic [3:0]  cell_doppler = '0;
  logic [10:0] cell_dwell = '0;
  logic        hist_valid = 1'b0;
  logic [63:0] hist_data = '0;
  logic [10:0] hist_dwell = '0;
  logic [7:0]  hist_row = '0;
  logic [3:0]  hist_doppler = '0;
  logic [1:0]  hist_age = '0;
  logic        cfg_awvalid = 1'b0;
  logic [11:0] cfg_awaddr = '0;
  logic        cfg_wvalid = 1'b0;
  logic [31:0] cfg_wdata = '0;
  logic [3:0]  cfg_wstrb = '0;
  logic        cfg_bready = 1'b0;
  logic        cfg_arvalid = 1'b0;
  logic [11:0] cfg_araddr = '0;
  logic        cfg_rready = 1'b0;
  wire         hist_ready;
  wire         res_valid;
  wire  [31:0] res_data;
  wire  [9:0]  res_range;
  wire  [3:0]  res_doppler;
  wire  [10:0] res_dwell;
  wire         cfg_awready;
  wire         cfg_wready;
  wire         cfg_bvalid;
  wire  [1:0]  cfg_bresp;
  wire         cfg_arready;
  wire         cfg_rvalid;
  wire  [31:0] cfg_rdata;
  wire  [1:0]  cfg_rresp;
  wire         cfg_irq;

  scan_integrator dut (.*);

  // Run both clocks alike, as the tester does in shift
  initial begin
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    forever begin
      #(SHIFT_PERIOD / 2);
      clk_core = !clk_core;
      clk_cfg = !clk_cfg;
    end
  end

  // Bits fed into a chain: 0011 through the whole chain, then a single one with a chain's length of zeros on
  // either side, so that it leaves exactly one chain length later
  function automatic int pattern_cycles(int length);
    return 4 * ((length + 7) / 4);
  endfunction

  function automatic int walking_cycle(int length);
    return pattern_cycles(length) + length + 2;
  endfunction

  function automatic logic stimulus(int chain, int cycle);
    int length = CHAIN_LENGTH[chain];
    if (cycle < pattern_cycles(length)) begin
      return cycle % 4 >= 2;
    end
    return cycle == walking_cycle(length);
  endfunction

  int total_cycles = 0;
  int checked[CHAINS];
  int mismatches[CHAINS];
  int walking_seen[CHAINS];
  int faults = 0;
  int length;
  logic expected;

  initial begin
    // Hold shift mode with the resets released
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = CHAIN_LENGTH[chain];
      if (walking_cycle(length) + length + 4 > total_cycles) begin
        total_cycles = walking_cycle(length) + length + 4;
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
      walking_seen[chain] = -1;
    end
    $display("scan_shift: shifting %0d cycles through %0d chains", total_cycles, CHAINS);

    // Feed each bit away from the clock edge and read scan_out after the edge
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus(chain, cycle);
      end
      @(posedge clk_core);
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = CHAIN_LENGTH[chain];
        if (cycle >= length - 1) begin
          expected = stimulus(chain, cycle - length + 1);
          checked[chain]++;
          if (cycle - length + 1 == walking_cycle(length) && scan_out[chain] === 1'b1) begin
            walking_seen[chain] = cycle + 1;
          end
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            faults++;
            if (faults <= SHOWN_FAULTS) begin
              $display("scan_shift: chain %0d, shift %0d: scan_out %b, expected %b", chain, cycle + 1,
                       scan_out[chain], expected);
            end
          end
        end
      end
      if ((cycle + 1) % 500 == 0) begin
        $display("scan_shift: %0d shifts, %0d mismatches", cycle + 1, faults);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (walking_seen[chain] < 0) begin
        $display("scan_shift: chain %0d, length %0d, %0d bits checked, walking one not seen, %0d mismatches",
                 chain, CHAIN_LENGTH[chain], checked[chain], mismatches[chain]);
      end else begin
        $display("scan_shift: chain %0d, length %0d, %0d bits checked, walking one out after %0d shifts, %0d mismatches",
                 chain, CHAIN_LENGTH[chain], checked[chain], walking_seen[chain] - walking_cycle(CHAIN_LENGTH[chain]),
                 mismatches[chain]);
      end
    end
    if (faults > 0) begin
      $display("scan_shift: FAIL, %0d mismatches at scan_out", faults);
      $fatal(1);
    end
    $display("scan_shift: PASS, %0d chains flushed with no mismatch", CHAINS);
    $finish;
  end

endmodule
