--- a/rtl/dpd_adapt.sv
+++ b/rtl/dpd_adapt.sv
@@ -66,6 +66,7 @@
   logic        initialize;
   logic        abort;
   logic        halt;
+  logic        hold_coefficients;
   logic        clear_bins;
   logic [7:0]  obs_delay;
   logic [15:0] lambda;
@@ -374,6 +375,7 @@
     .initialize           (initialize),
     .abort                (abort),
     .halt                 (halt),
+    .hold_coefficients    (hold_coefficients),
     .clear_bins           (clear_bins),
     .obs_delay            (obs_delay),
     .lambda               (lambda),
@@ -396,7 +398,7 @@
     .rst_n        (core_reset_n),
     .scan_en      (scan_en),
     .stall_q      (stall_q),
-    .weight_valid (weight_valid),
+    .weight_valid (weight_valid & ~hold_coefficients),
     .weight_index (weight_index),
     .weight_re    (weight_re),
     .weight_im    (weight_im),
--- a/rtl/dpd_registers.sv
+++ b/rtl/dpd_registers.sv
@@ -27,6 +27,7 @@
   output logic                  initialize,
   output logic                  abort,
   output logic                  halt,
+  output logic                  hold_coefficients,
   output logic                  clear_bins,
   output logic [7:0]            obs_delay,
   output logic [15:0]           lambda,
@@ -189,6 +190,8 @@
 
   // registers
   logic        halt_q;
+  logic        hold_coefficients_q;
+  logic        block_holds_coefficients_q;
   logic [7:0]  obs_delay_q;
   logic [15:0] lambda_q;
   logic [31:0] d_init_q;
@@ -210,7 +213,7 @@
   always_comb begin
     case (addr_q[3:0])
       4'h0: register_read = IDENTITY;
-      4'h1: register_read = {31'd0, halt_q};
+      4'h1: register_read = {30'd0, hold_coefficients_q, halt_q};
       4'h3: register_read = status_word;
       4'h4: register_read = {24'd0, obs_delay_q};
       4'h5: register_read = {16'd0, lambda_q};
@@ -226,12 +229,16 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       halt_q <= 1'b0;
+      hold_coefficients_q <= 1'b0;
       obs_delay_q <= 8'd0;
       lambda_q <= 16'hfd71;
       d_init_q <= 32'h0040_0000;
     end else if (register_write) begin
       case (addr_q[3:0])
-        4'h1: halt_q <= data_q[0];
+        4'h1: begin
+          halt_q <= data_q[0];
+          hold_coefficients_q <= data_q[1];
+        end
         4'h4: obs_delay_q <= data_q[7:0];
         4'h5: lambda_q <= data_q[15:0];
         4'h6: d_init_q <= data_q;
@@ -242,6 +249,18 @@
   end
 
   assign halt = halt_q;
+
+  // CONTROL[1] is copied at each start, so a write during a block acts on the next one and the
+  // actuator gets every index of a block or none
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      block_holds_coefficients_q <= 1'b0;
+    end else if (start) begin
+      block_holds_coefficients_q <= hold_coefficients_q;
+    end
+  end
+
+  assign hold_coefficients = block_holds_coefficients_q;
   assign obs_delay = obs_delay_q;
   assign lambda = lambda_q;
   assign d_init = d_init_q;
