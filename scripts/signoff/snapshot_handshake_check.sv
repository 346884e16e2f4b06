// Snapshot handshake checkers

// The sign-off bench must not reach inside the design, so these checkers are bound into the RTL beside it.
// They assert the rule of Scan integrator interface, Copy handshake, and have nothing to bind to in a netlist.

module snapshot_core_check (
  input logic        clock,
  input logic        reset_n,
  input logic        snapshot_request,
  input logic        snapshot_acknowledge,
  input logic [92:0] snapshot
);

  int          edges;
  int          rounds;
  logic        rose;
  logic        acknowledge_before;
  logic [92:0] snapshot_before;

  // Compare the state after the last clk_core edge with the state after the edge before it
  // A core reset clears the acknowledge at once, even just after a load, so no edge is judged while it is asserted.
  always @(posedge clock) begin
    rose = snapshot_acknowledge === 1'b1 && acknowledge_before === 1'b0;
    if (edges > 0 && reset_n === 1'b1) begin
      if (rose)
        rounds++;
      if (snapshot !== snapshot_before && !rose)
        $error("snapshot_handshake: snapshot changed at a clk_core edge at which the acknowledge did not rise");
      if (acknowledge_before === 1'b1 && snapshot_acknowledge === 1'b0 && snapshot_request !== 1'b0)
        $error("snapshot_handshake: acknowledge fell while the request was still high");
    end

    // Keep this edge
    edges++;
    acknowledge_before = snapshot_acknowledge;
    snapshot_before = snapshot;
  end

  // Report the rounds, and fail if none was seen
  final begin
    $display("snapshot_handshake: core_control, %0d rounds checked", rounds);
    if (rounds == 0)
      $error("snapshot_handshake: core_control saw no acknowledge rise");
  end

endmodule

module snapshot_register_check (
  input logic        clock,
  input logic        reset_n,
  input logic        snapshot_request,
  input logic        snapshot_acknowledge,
  input logic [92:0] snapshot
);

  int          edges;
  int          copies;
  logic        request_before;
  logic [3:0]  acknowledge_seen;
  logic [92:0] snapshot_seen [3];

  // Judge the copy edge, the clk_cfg edge at which the request fell
  // Every edge samples the values from before it, so the copy edge is the one before the edge that sees the fall.
  always @(posedge clock) begin
    if (edges >= 4 && reset_n === 1'b1 && request_before === 1'b1 && snapshot_request === 1'b0) begin
      copies++;
      if (acknowledge_seen[3] !== 1'b0 || acknowledge_seen[2] !== 1'b1)
        $error("snapshot_handshake: snapshot copied at a clk_cfg edge other than the third after the acknowledge rose");
      if (snapshot_seen[2] !== snapshot_seen[1] || snapshot_seen[1] !== snapshot_seen[0])
        $error("snapshot_handshake: snapshot changed between the acknowledge rise and the copy edge");
    end

    // Keep this edge, newest first
    edges++;
    request_before = snapshot_request;
    acknowledge_seen = {acknowledge_seen[2:0], snapshot_acknowledge};
    snapshot_seen[2] = snapshot_seen[1];
    snapshot_seen[1] = snapshot_seen[0];
    snapshot_seen[0] = snapshot;
  end

  // Report the copies, and fail if none was seen
  final begin
    $display("snapshot_handshake: config_registers, %0d copies checked", copies);
    if (copies == 0)
      $error("snapshot_handshake: config_registers saw no copy");
  end

endmodule

// Bind both checkers to the ends of the handshake
bind core_control snapshot_core_check u_snapshot_core_check (
  .clock(clock),
  .reset_n(reset_n),
  .snapshot_request(snapshot_request),
  .snapshot_acknowledge(snapshot_acknowledge),
  .snapshot(snapshot)
);

bind config_registers snapshot_register_check u_snapshot_register_check (
  .clock(clock),
  .reset_n(reset_n),
  .snapshot_request(snapshot_request),
  .snapshot_acknowledge(snapshot_acknowledge),
  .snapshot(snapshot)
);
