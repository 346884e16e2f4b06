--- rtl/config_registers.sv
+++ rtl/config_registers.sv
@@ -27,6 +27,7 @@
   output logic                            cfg_irq,
 
   output logic                            enable,
+  output logic                            full_only,
   output logic [1:0]                      ages_request,
   output logic [HYPOTHESES-1:0][2:0][7:0] shift_request,
   output logic [HYPOTHESES-1:0][2:0][7:0] decay_request,
@@ -168,6 +169,15 @@
     end
   end
 
+  // Write CONTROL.FULL_ONLY on the byte-0 write of CONTROL, as ENABLE
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      full_only <= 1'b0;
+    end else if (write_accepted && write_control && write_strobe[0]) begin
+      full_only <= write_data[1];
+    end
+  end
+
   // Clear the stored configuration four cycles into a reset, after the core has seen the enable fall
   bit_synchronizer u_reset_sense (
     .clock(clock),
@@ -359,7 +369,7 @@
   always_comb begin
     read_value = '0;
     case (read_address[11:2])
-      10'h000: read_value = {26'd0, ages_stored, 3'd0, enable};
+      10'h000: read_value = {26'd0, ages_stored, 2'd0, full_only, enable};
       10'h001: read_value = {30'd0, status_synced, status_active};
       10'h002: read_value = {27'd0, flags};
       10'h003: read_value = {27'd0, irq_enable};
--- rtl/scan_integrator.sv
+++ rtl/scan_integrator.sv
@@ -57,6 +57,7 @@
   logic        cfg_reset_n;
 
   logic        enable_request;
+  logic        full_only;
   logic [1:0]  ages_request;
   logic [HYPOTHESES-1:0][2:0][7:0] shift_request;
   logic [HYPOTHESES-1:0][2:0][7:0] decay_request;
@@ -157,6 +158,7 @@
     .cfg_rresp(cfg_rresp),
     .cfg_irq(cfg_irq),
     .enable(enable_request),
+    .full_only(full_only),
     .ages_request(ages_request),
     .shift_request(shift_request),
     .decay_request(decay_request),
@@ -343,6 +345,7 @@
     .output_doppler(output_doppler),
     .output_dwell(output_dwell),
     .output_missing(output_missing),
+    .full_only_request(full_only),
     .res_valid(res_valid),
     .res_data(res_data),
     .res_range(res_range),
--- rtl/track_select.sv
+++ rtl/track_select.sv
@@ -11,6 +11,7 @@
   input  logic [3:0]                  output_doppler,
   input  logic [10:0]                 output_dwell,
   input  logic [2:0]                  output_missing,
+  input  logic                        full_only_request,
   output logic                        res_valid,
   output logic [31:0]                 res_data,
   output logic [9:0]                  res_range,
@@ -30,6 +31,7 @@
   logic [4:0]                   final_hypothesis;
   logic [19:0]                  second_sum;
   logic [4:0]                   second_hypothesis;
+  logic                         full_only;
 
   // Find the winner of each quarter, the lower hypothesis on a tie
   always_comb begin
@@ -97,7 +99,15 @@
     second_hypothesis <= final_hypothesis;
   end
 
-  // Drive the east output register
+  // Take CONTROL.FULL_ONLY into clk_core
+  bit_synchronizer u_full_only_sync (
+    .clock(clock),
+    .reset_n(reset_n),
+    .data_in(full_only_request),
+    .data_out(full_only)
+  );
+
+  // Drive the east output register, without a result that misses an age while FULL_ONLY is set
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
       res_valid <= 1'b0;
@@ -106,7 +116,7 @@
       res_doppler <= '0;
       res_dwell <= '0;
     end else begin
-      res_valid <= output_valid;
+      res_valid <= output_valid && !(full_only && |output_missing);
       if (output_valid) begin
         res_data <= {4'b0000, output_missing, second_hypothesis, second_sum};
         res_range <= output_range;
