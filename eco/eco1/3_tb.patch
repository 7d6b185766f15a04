--- a/tb/dpd_adapt_tb.sv
+++ b/tb/dpd_adapt_tb.sv
@@ -514,26 +514,26 @@
   endtask
 
   // stimulus and expected results of the run
-  task automatic load_case();
+  task automatic load_case(input string name);
     string prefix;
-    prefix = {"tests/cases/", test};
+    prefix = {"tests/cases/", name};
     foreach (stimulus[k]) stimulus[k] = '0;
     foreach (bin_history[k]) bin_history[k] = '1;
     foreach (bank_history[k]) bank_history[k] = '1;
-    if (test != "ring" && test != "reset_both") $readmemh({prefix, "_stimulus.hex"}, stimulus);
-    if (test != "ring" && test != "reset_both" && test != "capture") begin
+    if (name != "ring" && name != "reset_both") $readmemh({prefix, "_stimulus.hex"}, stimulus);
+    if (name != "ring" && name != "reset_both" && name != "capture") begin
       $readmemh({prefix, "_bins.hex"}, expected_bins);
       $readmemh({prefix, "_flags.hex"}, expected_flags);
     end
-    if (test != "ring" && test != "reset_both" && test != "capture" && test != "bins" && test != "bin_limit") begin
+    if (name != "ring" && name != "reset_both" && name != "capture" && name != "bins" && name != "bin_limit") begin
       $readmemh({prefix, "_coefficients.hex"}, expected_coefficients);
     end
-    if (test == "workload" || test == "borrow" || test == "busy" || test == "halt") begin
+    if (name == "workload" || name == "borrow" || name == "busy" || name == "halt") begin
       $readmemh($sformatf("%s_banks%0d.hex", prefix, lanes), expected_banks);
     end
-    if (test == "borrow") $readmemh({prefix, "_bin_history.hex"}, bin_history);
-    if (test == "bins") $readmemh({prefix, "_steps.hex"}, bin_steps);
-    if (test == "borrow" || test == "halt") $readmemh($sformatf("%s_bank_history%0d.hex", prefix, lanes), bank_history);
+    if (name == "borrow") $readmemh({prefix, "_bin_history.hex"}, bin_history);
+    if (name == "bins") $readmemh({prefix, "_steps.hex"}, bin_steps);
+    if (name == "borrow" || name == "halt") $readmemh($sformatf("%s_bank_history%0d.hex", prefix, lanes), bank_history);
   endtask
 
   function automatic logic [47:0] expected_bank(int checkpoint, int lane, int word);
@@ -902,7 +902,7 @@
       lanes = id_value[7:0];
     end
     build_layout();
-    load_case();
+    load_case(test == "hold_coefficients" ? "borrow" : test);
   endtask
 
   // workload: two blocks back to back, then the bins and both banks
@@ -1943,7 +1943,7 @@
     write_register(LAMBDA, 32'hABCD_1234);
     check_register(LAMBDA, 32'h0000_1234, '1);
     write_register(CONTROL, 32'hFFFF_FFFE);
-    check_register(CONTROL, 32'h0, '1);
+    check_register(CONTROL, 32'h2, '1);
     write_register(D_INIT, 32'hFEDC_BA98);
     check_register(D_INIT, 32'hFEDC_BA98, '1);
     check_register(COMMAND, 32'h0, '1);
@@ -1975,6 +1975,244 @@
     check_register(STATUS, STATUS_RESET, '1);
   endtask
 
+  // coefficient port outputs that must not move while a block holds its coefficients
+  bit port_still = 1'b0;
+  logic [36:0] still_value;
+
+  always @(negedge core_clk) begin
+    if (port_still && core_rst_n && {coef_index, coef_i, coef_q} !== still_value) begin
+      fail($sformatf("coefficient port moved to index %0d (%h, %h) in a block that holds its coefficients",
+                     coef_index, coef_i, coef_q));
+      port_still = 1'b0;
+    end
+  end
+
+  task automatic watch_port(input bit on);
+    still_value = {coef_index, coef_i, coef_q};
+    port_still = on;
+  endtask
+
+  // a weight part as the coefficient port narrows it to Q2.14
+  function automatic logic [15:0] port_part(logic [19:0] part);
+    int quotient;
+    quotient = int'($signed(part)) >>> 2;
+    if (part[1:0] == 2'b11 || (part[1:0] == 2'b10 && quotient[0])) quotient++;
+    if (quotient > 32767) quotient = 32767;
+    if (quotient < -32768) quotient = -32768;
+    return 16'(quotient);
+  endfunction
+
+  // the time from a ring request to the core, dated by a counted reference stream in a block that a dead
+  // observation stream ends in capture
+  task automatic measure_latency(output realtime latency);
+    logic [31:0] status;
+    logic [31:0] data;
+    logic [2:0] response;
+    int unsigned id;
+    longint request_slot;
+    longint answer_slot;
+    packet_t packet;
+    write_register(OBS_DELAY, 32'd80);
+    counter_stream = 1'b1;
+    packet = '{WRITE, {NODE, COMMAND}, START};
+    send(packet, 1'b0, id);
+    wait_sent(id, request_slot);
+    wait_response(packet.addr, 300, response, data, answer_slot);
+    if (response !== OK) fail($sformatf("start answered %b", response));
+    wait_idle(20, status);
+    counter_stream = 1'b0;
+    @(negedge core_clk);
+    ref_valid <= 1'b0;
+    if (status[CAPTURE_ERROR_BIT] !== 1'b1) fail($sformatf("status %h after a dead observation stream", status));
+    read_register(12'h100, data);
+    latency = core_period / 2.0 + real'(longint'(data) - 1) * core_period - ring_edge_time[request_slot];
+    $display("start took effect %0.1f ns after its request", latency);
+    write_register(COMMAND, CLEAR_STATUS);
+    write_register(OBS_DELAY, 32'd0);
+  endtask
+
+  task automatic write_control_at(input longint cycle, input realtime latency, input logic [31:0] value);
+    realtime target;
+    packet_t packet;
+    int unsigned id;
+    longint request_slot;
+    longint answer_slot;
+    logic [2:0] response;
+    logic [31:0] data;
+    target = core_period / 2.0 + real'(cycle - 1) * core_period - latency;
+    while ($realtime + ring_period * 1.5 < target) @(posedge ring_clk);
+    packet = '{WRITE, {NODE, CONTROL}, value};
+    send(packet, 1'b1, id);
+    wait_sent(id, request_slot);
+    wait_response(packet.addr, 300, response, data, answer_slot);
+    if (response !== OK) fail($sformatf("CONTROL write aimed at cycle %0d answered %b", cycle, response));
+  endtask
+
+  // A block started with CONTROL set to first, in whose capture, binning, prologue, updates and write-out
+  // CONTROL[1] is written back to its start value and then flipped. The write-out is reached by a write
+  // that also halts the engine there, so that the other writes of that phase land while it waits.
+  task automatic flipped_block(input int block, input logic [31:0] command, input logic [31:0] first,
+                               input logic [31:0] lambda, input realtime latency, input longint block_length);
+    logic [31:0] flipped;
+    logic [31:0] status;
+    logic [31:0] data;
+    int before_halt;
+    flipped = first ^ 32'h2;
+    write_register(CONTROL, first);
+    start_block(command);
+
+    // capture, armed until reference word 0
+    write_register(CONTROL, first);
+    write_register(CONTROL, flipped);
+    check_register(CONTROL, flipped, '1);
+    bracket_phase(1, 1'b0, "capture");
+    drive_block(block, 0, -1, 0, -1, 1'b0, 1'b0);
+
+    // binning
+    while (core_cycle < block_start_cycle + BLOCK + 12) @(negedge core_clk);
+    bracket_phase(2, 1'b0, "binning");
+    write_register(CONTROL, first);
+    write_register(CONTROL, flipped);
+    check_register(CONTROL, flipped, '1);
+    bracket_phase(2, 1'b0, "binning");
+
+    // prologue
+    wait_phase(3, 40, status);
+    write_register(CONTROL, first);
+    write_register(CONTROL, flipped);
+    bracket_phase(3, 1'b0, "prologue");
+
+    // updates, with a start refused as busy
+    wait_phase(4, 40, status);
+    write_register(CONTROL, first);
+    write_register(CONTROL, flipped);
+    expect_access(WRITE, COMMAND, START, BUSY, data);
+    write_register(LAMBDA, lambda);
+    check_register(CONTROL, flipped, '1);
+    bracket_phase(4, 1'b0, "updates");
+
+    // write-out
+    write_control_at(block_start_cycle + block_length + 11, latency, flipped | 32'h1);
+    read_status(status);
+    before_halt = seen_index.size();
+    $display("write-out halted after %0d coefficients with CONTROL %h", before_halt, flipped | 32'h1);
+    if (status[2:0] !== 3'd5 || status[HALTED_BIT] !== 1'b1) fail($sformatf("status %h after a halt aimed inside the write-out", status));
+    if (first == 32'h0 && (before_halt == 0 || before_halt >= TERMS)) fail($sformatf("halt landed after %0d coefficients", before_halt));
+    check_register(CONTROL, flipped | 32'h1, '1);
+    write_register(CONTROL, first | 32'h1);
+    write_register(CONTROL, flipped | 32'h1);
+    read_status(status);
+    if (status[2:0] !== 3'd5 || status[HALTED_BIT] !== 1'b1) fail($sformatf("status %h while halted in the write-out", status));
+    if (seen_index.size() != before_halt) fail($sformatf("%0d coefficients sent while halted", seen_index.size() - before_halt));
+    write_register(CONTROL, flipped);
+  endtask
+
+  // CONTROL[1] copied at each start: held blocks, the next block's coefficients, and writes in every phase
+  task automatic run_hold_coefficients();
+    logic [31:0] status;
+    logic [31:0] held_cycles;
+    logic [31:0] cycles;
+    realtime latency;
+    longint block_length;
+
+    // CONTROL fields while idle
+    check_reset_registers();
+    write_register(CONTROL, 32'h2);
+    check_register(CONTROL, 32'h2, '1);
+    write_register(CONTROL, 32'hFFFF_FFFF);
+    check_register(CONTROL, 32'h3, '1);
+    write_register(CONTROL, 32'hFFFF_FFFD);
+    check_register(CONTROL, 32'h1, '1);
+    write_register(CONTROL, 32'h0);
+    check_register(CONTROL, 32'h0, '1);
+    measure_latency(latency);
+
+    // a held block: every phase runs, nothing leaves, and the banks and bins end as the model's
+    write_register(CONTROL, 32'h2);
+    foreign_traffic = 1'b1;
+    watch_port(1'b1);
+    start_block(START);
+    fork
+      drive_block(0, 0, -1, 0, -1, 1'b0, 1'b0);
+      poll_phases(0);
+    join
+    check_phases(0);
+    watch_port(1'b0);
+    foreign_traffic = 1'b0;
+    expect_no_coefficients("in a block started with CONTROL[1] set");
+    read_status(status);
+    if (status !== 32'h010) fail($sformatf("status %h after a held block, expected 010", status));
+    check_register(BLOCKS, 32'h1, '1);
+    check_register(CONTROL, 32'h2, '1);
+    read_register(UPDATE_CYCLES, held_cycles);
+    if (held_cycles > 378 / lanes + 24 || held_cycles == 0) fail($sformatf("longest update of a held block took %0d cycles", held_cycles));
+    check_banks(0);
+    check_bins(0, 0, BINS - 1);
+
+    // the same block again from an initialized factor and with the bit clear sends what was held, and
+    // dates the write-out
+    write_register(CONTROL, 32'h0);
+    start_block(START | INITIALIZE);
+    drive_block(0, 0, -1, 0, -1, 1'b0, 1'b0);
+    wait_coefficients(TERMS, 60000);
+    block_length = seen_cycle[0] - block_start_cycle;
+    check_block_timing(0);
+    check_coefficients(0);
+    wait_idle(10, status);
+    if (status !== 32'h010) fail($sformatf("status %h after the block, expected 010", status));
+    check_register(BLOCKS, 32'h2, '1);
+    read_register(UPDATE_CYCLES, cycles);
+    if (cycles !== held_cycles) fail($sformatf("longest update %0d cycles, %0d in the held block", cycles, held_cycles));
+
+    // two chained blocks from cleared bins with writes in every phase. The held one's weights are read
+    // over the ring, and the next block, which continues from its factor, must match the model.
+    load_case("workload");
+    write_register(COMMAND, CLEAR_STATUS | CLEAR_BINS);
+    for (int poll = 0; poll < 10; poll++) begin
+      read_status(status);
+      if (!status[CLEARING_BIT]) break;
+    end
+    watch_port(1'b1);
+    flipped_block(0, START | INITIALIZE, 32'h2, 32'h0000_FE00, latency, block_length);
+    wait_idle(10, status);
+    watch_port(1'b0);
+    expect_no_coefficients("in a block started with CONTROL[1] set and cleared during it");
+    if (status !== 32'h050) fail($sformatf("status %h after a held block, expected 050", status));
+    check_register(BLOCKS, 32'h3, '1);
+    for (int row = 0; row < TERMS; row++) begin
+      for (int lane = 0; lane < lanes; lane++) begin
+        int word;
+        logic [63:0] value;
+        logic [31:0] expected;
+        word = weight_word(lane, row);
+        expected = expected_coefficients[row];
+        if (word >= 0) begin
+          read_word(bank_address(lane, word), value);
+          if ({port_part(value[39:20]), port_part(value[19:0])} !== expected) begin
+            fail($sformatf("held weight %0d is %h, which narrows to (%h, %h), expected (%h, %h)", row, value,
+                           port_part(value[39:20]), port_part(value[19:0]), expected[31:16], expected[15:0]));
+          end
+        end
+      end
+    end
+    write_register(COMMAND, CLEAR_STATUS);
+
+    flipped_block(1, START, 32'h0, 32'h0000_FE00, latency, block_length);
+    wait_coefficients(TERMS, 2000);
+    check_coefficients(1);
+    wait_idle(10, status);
+    if (status !== 32'h050) fail($sformatf("status %h after the block, expected 050", status));
+    check_register(BLOCKS, 32'h4, '1);
+    check_register(CONTROL, 32'h2, '1);
+    check_bins(0, 0, BINS - 1);
+    check_banks(0);
+
+    // a core reset clears the bit
+    reset_pulse(1'b1, 1'b0);
+    recover_ring("core reset with CONTROL[1] set");
+    check_register(CONTROL, 32'h0, '1);
+  endtask
+
   initial begin
     real limit_us;
     void'($value$plusargs("test=%s", test));
@@ -1987,6 +2225,7 @@
       "streams": limit_us = 600.0;
       "bins": limit_us = 1500.0;
       "busy": limit_us = 1500.0;
+      "hold_coefficients": limit_us = 3500.0;
       default: limit_us = 2500.0;
     endcase
     void'($value$plusargs("watchdog_us=%f", limit_us));
@@ -2021,7 +2260,7 @@
     read_lanes();
     tests_go = 1'b1;
     case (test)
-      "workload", "borrow", "busy", "halt", "reset_core", "reset_ring", "reset_both", "capture", "bins", "bin_limit", "ring": ;
+      "workload", "borrow", "busy", "halt", "reset_core", "reset_ring", "reset_both", "capture", "bins", "bin_limit", "ring", "hold_coefficients": ;
       default: begin
         fail({"unknown run ", test});
         finish_bench();
@@ -2117,5 +2356,13 @@
       finish_bench();
     end
   end
+
+  initial begin
+    wait (tests_go);
+    if (test == "hold_coefficients") begin
+      run_hold_coefficients();
+      finish_bench();
+    end
+  end
 
 endmodule
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -19,69 +19,77 @@
 Runs
 ----
 
-============ ===================================================================
-run          checks
-============ ===================================================================
-workload     Two blocks back to back, the second a loud two-tone behind a loud
-             tail and at a forgetting factor written during the first. All 18
-             coefficients of each block, the bins, every bank word, STATUS,
-             BLOCKS. Prints ``FIGURE update_cycles N`` from UPDATE_CYCLES and
-             fails above 378 / LANES + 24 cycles. Each block is timed and
-             polled (see Block timing).
-borrow       Ring reads of both capture buffers, the bin memory and every bank
-             during capture (busy), binning and the updates, and during a halt
-             in mid-update. Bin and bank reads must return a value that the
-             word held in that block; buffer reads are exact. The reference
-             buffer is read most often during binning. Then the coefficients,
-             the bins and every bank word.
-busy         Bin writes aimed at the end of capture in aborted blocks, bisected
-             down to the last cycle in which one is taken. Every write that is
-             taken must land whole at its bin. Then in capture, binning, the
-             prologue and the updates: bank writes, capture buffer writes and
-             accesses, bin writes and clears, and starts, each answered busy or
-             taken as the interface specifies.
-             The block's coefficients and the words that were written are
-             unchanged. A clear in the prologue and a bin write in the updates
-             are taken.
-halt         A dead observation stream dates the start; then two blocks at
-             ``obs_delay`` 255 with valid samples outside the expected cycles.
-             The first is timed and polled.
-             The second is halted in mid-update (bank reads while halted) and
-             again inside the coefficient write-out, where every weight is read
-             through the ring, writes and a start are refused, and each index
-             must still be sent exactly once.
-reset_core   A core reset in every ring cycle of a register write, a register
-             read and a buffer read, with a request during the reset and one
-             in the first cycle after it. Core resets in mid-capture and at
-             binning sample 100 with accesses in flight, then a block whose
-             bins and coefficients start from zero, at D_INIT 1.0 and lambda
-             0.75. Its first update narrows v from exact ties, and two of its
-             observation samples are chosen so that one weight parameter p_18
-             is narrowed from half an LSB plus the product's bit 0. A fourth
-             block takes lambda 0.5 and ``obs_delay`` 3, written during the
-             third. Its slow real tone leaves the factor badly conditioned, so
-             the imaginary part of g reaches its negative limit in several
-             updates. The last two blocks are timed.
-reset_ring   The same sweep with the ring reset, then a ring reset in
-             mid-update with a bank read in flight; the block completes
-             bit-exact.
-reset_both   The same sweep with both resets together, and four resets of both
-             with the registers checked after each.
-capture      Gaps in each stream, a dead observation stream, missing last
-             words, and a dead reference stream ended by abort.
-bins         A ramp with four consecutive samples in each bin and the corner
-             value (-1, -1) in bin 63, aborted after binning. Clear bins and
-             clear status, a start refused and an abort in capture, and the
-             ramp again into the cleared bins. The ramp once more, aborted in
-             mid-binning, after which the bins must be those of a whole number
-             of its pairs taken in order.
-bin_limit    Sixteen blocks of a full-scale tone into bin 63, aborted after
-             binning, so that the bin reaches 4,095 samples and the last sample
-             meets a full bin. Then a ramp after clear status.
-ring         Foreign packets of every kind, two requests at once, unmapped
-             addresses, register fields, and writes and reads of every memory
-             while idle.
-============ ===================================================================
+================= ===================================================================
+run               checks
+================= ===================================================================
+workload          Two blocks back to back, the second a loud two-tone behind a loud
+                  tail and at a forgetting factor written during the first. All 18
+                  coefficients of each block, the bins, every bank word, STATUS,
+                  BLOCKS. Prints ``FIGURE update_cycles N`` from UPDATE_CYCLES and
+                  fails above 378 / LANES + 24 cycles. Each block is timed and
+                  polled (see Block timing).
+borrow            Ring reads of both capture buffers, the bin memory and every bank
+                  during capture (busy), binning and the updates, and during a halt
+                  in mid-update. Bin and bank reads must return a value that the
+                  word held in that block; buffer reads are exact. The reference
+                  buffer is read most often during binning. Then the coefficients,
+                  the bins and every bank word.
+busy              Bin writes aimed at the end of capture in aborted blocks, bisected
+                  down to the last cycle in which one is taken. Every write that is
+                  taken must land whole at its bin. Then in capture, binning, the
+                  prologue and the updates: bank writes, capture buffer writes and
+                  accesses, bin writes and clears, and starts, each answered busy or
+                  taken as the interface specifies.
+                  The block's coefficients and the words that were written are
+                  unchanged. A clear in the prologue and a bin write in the updates
+                  are taken.
+halt              A dead observation stream dates the start; then two blocks at
+                  ``obs_delay`` 255 with valid samples outside the expected cycles.
+                  The first is timed and polled.
+                  The second is halted in mid-update (bank reads while halted) and
+                  again inside the coefficient write-out, where every weight is read
+                  through the ring, writes and a start are refused, and each index
+                  must still be sent exactly once.
+reset_core        A core reset in every ring cycle of a register write, a register
+                  read and a buffer read, with a request during the reset and one
+                  in the first cycle after it. Core resets in mid-capture and at
+                  binning sample 100 with accesses in flight, then a block whose
+                  bins and coefficients start from zero, at D_INIT 1.0 and lambda
+                  0.75. Its first update narrows v from exact ties, and two of its
+                  observation samples are chosen so that one weight parameter p_18
+                  is narrowed from half an LSB plus the product's bit 0. A fourth
+                  block takes lambda 0.5 and ``obs_delay`` 3, written during the
+                  third. Its slow real tone leaves the factor badly conditioned, so
+                  the imaginary part of g reaches its negative limit in several
+                  updates. The last two blocks are timed.
+reset_ring        The same sweep with the ring reset, then a ring reset in
+                  mid-update with a bank read in flight; the block completes
+                  bit-exact.
+reset_both        The same sweep with both resets together, and four resets of both
+                  with the registers checked after each.
+capture           Gaps in each stream, a dead observation stream, missing last
+                  words, and a dead reference stream ended by abort.
+bins              A ramp with four consecutive samples in each bin and the corner
+                  value (-1, -1) in bin 63, aborted after binning. Clear bins and
+                  clear status, a start refused and an abort in capture, and the
+                  ramp again into the cleared bins. The ramp once more, aborted in
+                  mid-binning, after which the bins must be those of a whole number
+                  of its pairs taken in order.
+bin_limit         Sixteen blocks of a full-scale tone into bin 63, aborted after
+                  binning, so that the bin reaches 4,095 samples and the last sample
+                  meets a full bin. Then a ramp after clear status.
+ring              Foreign packets of every kind, two requests at once, unmapped
+                  addresses, register fields, and writes and reads of every memory
+                  while idle.
+hold_coefficients A block started with CONTROL[1] set sends no index, and STATUS,
+                  BLOCKS, UPDATE_CYCLES, the bins and every bank word end as the
+                  model's. Run again with the bit clear, the block sends all 18
+                  coefficients. Then the workload's two blocks, started with the bit
+                  set and then clear, with the bit flipped in each phase and the
+                  write-out reached by a halt. The first sends none and its weights
+                  narrow to the model's coefficients, the second sends all 18. The
+                  run uses the borrow and workload cases.
+================= ===================================================================
 
 Every run starts with both resets asserted together for 8 ``ring_clk``
 cycles at a random instant, and sends a ring request in the first cycle
