--- a/rtl/dpd_registers.sv
+++ b/rtl/dpd_registers.sv
@@ -208,11 +208,12 @@
   logic        start_refused_flag_q;
   logic        bin_overflow_flag_q;
   logic        aborted_flag_q;
+  logic        coefficients_held_q;
   logic [31:0] status_word;
   logic [31:0] register_read;
   logic        register_write;
 
-  assign status_word = {19'd0, halted, clearing_bins, bins_uninitialized, factor_uninitialized,
+  assign status_word = {18'd0, coefficients_held_q, halted, clearing_bins, bins_uninitialized, factor_uninitialized,
                         aborted_flag_q, bin_overflow_flag_q, start_refused_flag_q, capture_error_flag_q,
                         done_flag_q, 1'b0, phase};
 
@@ -395,9 +396,11 @@
     if (!rst_n) begin
       blocks_q <= 16'd0;
       update_cycles_q <= 16'd0;
+      coefficients_held_q <= 1'b0;
     end else begin
       blocks_q <= blocks_q + 16'd1;
       update_cycles_q <= update_cycles;
+      coefficients_held_q <= block_holds_coefficients_q;
     end
   end
 
