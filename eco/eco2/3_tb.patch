--- a/tb/README.rst
+++ b/tb/README.rst
@@ -89,7 +89,8 @@
                   write-out reached by a halt. The first sends none and its weights
                   narrow to the model's coefficients, the second sends all 18. The
                   run uses the borrow and workload cases, and then goes on with
-                  hold_events, because sign-off takes at most twelve runs.
+                  hold_events and held_status, because sign-off takes at most
+                  twelve runs.
 hold_events       A ring reset at the minimum length while idle with CONTROL[1] set,
                   after which every register reads as before, and one in the updates
                   of the next block, which holds and ends as the model's (STATUS,
@@ -102,9 +103,23 @@
                   initialization pass (each bank word old or zero), in the updates
                   (sampled words hold values of the block) and in binning (bins of a
                   whole number of pairs, weights unchanged). After each abort STATUS
-                  must read 300 and BLOCKS must not move. The aborts in the
-                  write-out, the prologue and the updates are aimed from the start
-                  latency and the phase table, and each must land in its phase.
+                  must read 2300, because the last block to end done held, and
+                  BLOCKS must not move. The aborts in the write-out, the prologue
+                  and the updates are aimed from the start latency and the phase
+                  table, and each must land in its phase.
+held_status       STATUS[13], coefficients_held, against every event that the
+                  interface specification lists for it. It reads 0 after a core
+                  reset and stays 0 through held blocks that end on a missing valid
+                  or are aborted in each phase, the write-out included. A held block
+                  with CONTROL[1] cleared during it, starts refused before and after
+                  that write, and a halt in its write-out must set it in the STATUS
+                  read that first shows done. Clear status and a ring reset keep
+                  it, and so do blocks without the bit aborted in capture, binning,
+                  the prologue and the updates. A block without the bit, with
+                  CONTROL[1] set during it, starts refused and a halt in binning,
+                  clears it with done. A held block that starts with done still
+                  set, halted in binning and with a ring reset in its updates, sets
+                  it again, and a core reset clears it.
 ================= ===================================================================
 
 Every run starts with both resets asserted together for 8 ``ring_clk``
--- a/tb/dpd_adapt_tb.sv
+++ b/tb/dpd_adapt_tb.sv
@@ -34,6 +34,7 @@
   localparam int BINS_BIT = 10;
   localparam int CLEARING_BIT = 11;
   localparam int HALTED_BIT = 12;
+  localparam int HELD_BIT = 13;
 
   localparam logic [31:0] STATUS_RESET = 32'h600;
   localparam logic [31:0] D_INIT_RESET = 32'h0040_0000;
@@ -902,7 +903,7 @@
       lanes = id_value[7:0];
     end
     build_layout();
-    load_case(test == "hold_coefficients" ? "borrow" : test);
+    load_case(test == "hold_coefficients" ? "borrow" : test == "held_status" ? "workload" : test);
   endtask
 
   // workload: two blocks back to back, then the bins and both banks
@@ -2141,7 +2142,7 @@
     foreign_traffic = 1'b0;
     expect_no_coefficients("in a block started with CONTROL[1] set");
     read_status(status);
-    if (status !== 32'h010) fail($sformatf("status %h after a held block, expected 010", status));
+    if (status !== 32'h2010) fail($sformatf("status %h after a held block, expected 2010", status));
     check_register(BLOCKS, 32'h1, '1);
     check_register(CONTROL, 32'h2, '1);
     read_register(UPDATE_CYCLES, held_cycles);
@@ -2177,7 +2178,7 @@
     wait_idle(10, status);
     watch_port(1'b0);
     expect_no_coefficients("in a block started with CONTROL[1] set and cleared during it");
-    if (status !== 32'h050) fail($sformatf("status %h after a held block, expected 050", status));
+    if (status !== 32'h2050) fail($sformatf("status %h after a held block, expected 2050", status));
     check_register(BLOCKS, 32'h3, '1);
     for (int row = 0; row < TERMS; row++) begin
       for (int lane = 0; lane < lanes; lane++) begin
@@ -2250,10 +2251,11 @@
     if (status[2:0] != 3'd0) fail($sformatf("block still in phase %0d", status[2:0]));
   endtask
 
+  // every abort here comes after the held block with the ring reset, the last one to end done
   task automatic check_aborted(string what);
     logic [31:0] status;
     read_status(status);
-    if (status !== 32'h300) fail($sformatf("%s: status %h, expected 300", what, status));
+    if (status !== 32'h2300) fail($sformatf("%s: status %h, expected 2300", what, status));
     expect_no_coefficients(what);
     write_register(COMMAND, CLEAR_STATUS);
   endtask
@@ -2352,7 +2354,7 @@
     check_register(CONTROL, 32'h2, '1);
     wait_block_end(status);
     expect_no_coefficients("in a held block with a ring reset");
-    if (status !== 32'h010) fail($sformatf("status %h after a held block with a ring reset, expected 010", status));
+    if (status !== 32'h2010) fail($sformatf("status %h after a held block with a ring reset, expected 2010", status));
     blocks = 32'h1;
     expect_blocks(blocks, "held block with a ring reset");
     check_register(CONTROL, 32'h2, '1);
@@ -2370,7 +2372,7 @@
       start_block(START);
       drive_block(1, stream == 0 ? 0 : 40, stream == 0 ? 100 : -1, 1, stream == 1 ? 77 : -1, 1'b0, 1'b0);
       wait_idle(10, status);
-      if (status !== 32'h020) fail($sformatf("%s: status %h, expected 020", what, status));
+      if (status !== 32'h2020) fail($sformatf("%s: status %h, expected 2020", what, status));
       expect_no_coefficients(what);
       write_register(COMMAND, CLEAR_STATUS);
     end
@@ -2498,6 +2500,159 @@
     expect_no_coefficients("after held blocks");
   endtask
 
+  task automatic check_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
+    logic [31:0] status;
+    read_status(status);
+    if ((status & mask) !== (expected & mask)) fail($sformatf("%s: status %h, expected %h under mask %h", what, status, expected, mask));
+  endtask
+
+  // STATUS reads through a block until a phase. coefficients_held must keep its old value until the read
+  // that first shows done, and show the block's own copy from that read on.
+  task automatic watch_held(input bit previous, input bit copy, input int until_phase, input string what,
+                            output logic [31:0] status);
+    bit reported;
+    reported = 1'b0;
+    for (int k = 0; k < 4000; k++) begin
+      read_status(status);
+      if (!reported && status[DONE_BIT] && status[HELD_BIT] !== copy) begin
+        fail($sformatf("%s: status %h, coefficients_held should be %b with done", what, status, copy));
+        reported = 1'b1;
+      end else if (!reported && !status[DONE_BIT] && status[HELD_BIT] !== previous) begin
+        fail($sformatf("%s: status %h, coefficients_held should be %b before done", what, status, previous));
+        reported = 1'b1;
+      end
+      if (status[2:0] == 3'(until_phase)) return;
+    end
+    fail($sformatf("%s: phase %0d not reached in 4000 polls", what, until_phase));
+  endtask
+
+  // A block aborted in one phase. Capture is aborted while it waits for reference word 0, the later phases by
+  // a command aimed from the start latency and the phase table.
+  task automatic aborted_block(input int phase, input realtime latency, input logic [31:0] expected, input string what);
+    longint prologue;
+    longint updates;
+    longint low;
+    longint high;
+    longint margin;
+    longint landed;
+    int update;
+    update = lanes == 1 ? 368 : lanes == 3 ? 142 : 198;
+    prologue = BLOCK + 527;
+    updates = prologue + 232 + update;
+    start_block(START);
+    if (phase == 1) begin
+      write_register(COMMAND, ABORT);
+    end else begin
+      drive_block(0, 0, -1, 0, -1, 1'b0, 1'b0);
+      low = phase == 2 ? BLOCK : phase == 3 ? prologue : phase == 4 ? updates : coefficient_start(0);
+      high = phase == 2 ? prologue : phase == 3 ? updates : phase == 4 ? updates + 4 * update : low + 23;
+      margin = phase == 5 ? 0 : PHASE_MARGIN;
+      command_at(block_start_cycle + (phase == 5 ? low + 11 : (low + high) / 2), latency, ABORT, landed);
+      if (landed - block_start_cycle < low + margin || landed - block_start_cycle >= high - margin) begin
+        fail($sformatf("%s: abort took effect %0d cycles after reference word 0, outside phase %0d", what, landed - block_start_cycle, phase));
+      end
+    end
+    check_status(expected, '1, what);
+    expect_no_coefficients(what);
+    write_register(COMMAND, CLEAR_STATUS);
+  endtask
+
+  // STATUS[13] against every event that meets it
+  task automatic run_held_status();
+    logic [31:0] status;
+    logic [31:0] data;
+    realtime latency;
+
+    load_case("workload");
+    reset_pulse(1'b1, 1'b0);
+    recover_ring("core reset before the run");
+    check_reset_registers();
+    measure_latency(latency);
+
+    // held blocks that do not end done leave the bit at its reset value
+    write_register(CONTROL, 32'h2);
+    watch_port(1'b1);
+    start_block(START);
+    drive_block(0, 0, 100, 1, -1, 1'b0, 1'b0);
+    wait_idle(10, status);
+    if ((status & 32'h21FF) !== 32'h020) fail($sformatf("held block with a missing valid: status %h, expected 020 under mask 21ff", status));
+    expect_no_coefficients("in a held block with a missing valid");
+    write_register(COMMAND, CLEAR_STATUS);
+    for (int phase = 1; phase <= 5; phase++) aborted_block(phase, latency, 32'h300, $sformatf("held block aborted in phase %0d", phase));
+    check_register(BLOCKS, 32'h0, '1);
+
+    // a held block with CONTROL[1] cleared, starts refused before and after, and a halt in its write-out
+    start_block(START);
+    expect_access(WRITE, COMMAND, START, BUSY, data);
+    check_status(32'h0, 32'h2000, "start refused in a held block");
+    write_register(CONTROL, 32'h0);
+    expect_access(WRITE, COMMAND, START, BUSY, data);
+    drive_block(1, 0, -1, 0, -1, 1'b0, 1'b0);
+    watch_held(1'b0, 1'b1, 4, "held block", status);
+    write_control_at(block_start_cycle + coefficient_start(0) + 11, latency, 32'h1);
+    check_status(32'h1045, '1, "held block halted in its write-out");
+    check_status(32'h1045, '1, "held block halted in its write-out");
+    write_register(CONTROL, 32'h0);
+    watch_held(1'b0, 1'b1, 0, "held block after its halt", status);
+    if (status !== 32'h2050) fail($sformatf("status %h after a held block, expected 2050", status));
+    expect_no_coefficients("in a held block");
+    check_register(BLOCKS, 32'h1, '1);
+
+    // clear status and a ring reset keep the bit, and early aborts of blocks without the bit leave it set
+    write_register(COMMAND, CLEAR_STATUS);
+    check_status(32'h2000, '1, "clear status after a held block");
+    reset_pulse(1'b0, 1'b1);
+    first_access_after_reset();
+    check_status(32'h2000, '1, "ring reset after a held block");
+    watch_port(1'b0);
+    for (int phase = 1; phase <= 4; phase++) aborted_block(phase, latency, 32'h2300, $sformatf("block without the bit aborted in phase %0d", phase));
+
+    // a block without the bit, with CONTROL[1] set during it, starts refused before and after, and a halt
+    start_block(START);
+    expect_access(WRITE, COMMAND, START, BUSY, data);
+    check_status(32'h2000, 32'h2000, "start refused in a block without the bit");
+    write_register(CONTROL, 32'h2);
+    expect_access(WRITE, COMMAND, START, BUSY, data);
+    drive_block(1, 0, -1, 0, -1, 1'b0, 1'b0);
+    watch_held(1'b1, 1'b0, 2, "block without the bit", status);
+    write_register(CONTROL, 32'h3);
+    check_status(32'h3042, 32'hFFFF_FDFF, "block without the bit halted in binning");
+    write_register(CONTROL, 32'h2);
+    watch_held(1'b1, 1'b0, 4, "block without the bit", status);
+    while (core_cycle < block_start_cycle + coefficient_start(0) - 300) @(negedge core_clk);
+    watch_held(1'b1, 1'b0, 0, "block without the bit", status);
+    if (status !== 32'h050) fail($sformatf("status %h after a block without the bit, expected 050", status));
+    if (seen_index.size() != TERMS) fail($sformatf("%0d coefficients sent by a block without the bit", seen_index.size()));
+    seen_index.delete();
+    seen_value.delete();
+    seen_cycle.delete();
+    check_register(BLOCKS, 32'h2, '1);
+
+    // a held block after done, with a halt in binning and a ring reset in its updates
+    watch_port(1'b1);
+    start_block(START);
+    drive_block(2, 0, -1, 0, -1, 1'b0, 1'b0);
+    wait_phase(2, 10, status);
+    write_register(CONTROL, 32'h3);
+    check_status(32'h1052, '1, "held block halted in binning");
+    write_register(CONTROL, 32'h2);
+    wait_phase(4, 40, status);
+    reset_pulse(1'b0, 1'b1);
+    first_access_after_reset();
+    check_status(32'h054, '1, "held block after a ring reset in its updates");
+    check_register(CONTROL, 32'h2, '1);
+    wait_block_end(status);
+    if (status !== 32'h2050) fail($sformatf("status %h after a held block with a ring reset, expected 2050", status));
+    expect_no_coefficients("in a held block with a ring reset");
+    check_register(BLOCKS, 32'h3, '1);
+
+    // a core reset clears the bit
+    watch_port(1'b0);
+    reset_pulse(1'b1, 1'b0);
+    recover_ring("core reset after a held block");
+    check_register(STATUS, STATUS_RESET, '1);
+  endtask
+
   initial begin
     real limit_us;
     void'($value$plusargs("test=%s", test));
@@ -2510,7 +2665,7 @@
       "streams": limit_us = 600.0;
       "bins": limit_us = 1500.0;
       "busy": limit_us = 1500.0;
-      "hold_coefficients": limit_us = 6000.0;
+      "hold_coefficients": limit_us = 8000.0;
       default: limit_us = 2500.0;
     endcase
     void'($value$plusargs("watchdog_us=%f", limit_us));
@@ -2546,7 +2701,7 @@
     tests_go = 1'b1;
     case (test)
       "workload", "borrow", "busy", "halt", "reset_core", "reset_ring", "reset_both", "capture", "bins", "bin_limit", "ring", "hold_coefficients",
-      "hold_events": ;
+      "hold_events", "held_status": ;
       default: begin
         fail({"unknown run ", test});
         finish_bench();
@@ -2648,6 +2803,7 @@
     if (test == "hold_coefficients") begin
       run_hold_coefficients();
       run_hold_events();
+      run_held_status();
       finish_bench();
     end
   end
@@ -2659,5 +2815,13 @@
       finish_bench();
     end
   end
+
+  initial begin
+    wait (tests_go);
+    if (test == "held_status") begin
+      run_held_status();
+      finish_bench();
+    end
+  end
 
 endmodule
