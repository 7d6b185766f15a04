`timescale 1ns / 1ps

module datapath_tb;
  import dpd_pkg::*;

  parameter int LANES = 2;
  localparam int BLOCKS = 3;
  localparam int UPDATES = LAST_UPDATE - FIRST_UPDATE + 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.57 clk = ~clk;

  // model trace
  logic [31:0] ref_words [BLOCKS*256];
  logic [31:0] obs_words [BLOCKS*256];
  logic [31:0] settings [BLOCKS*3];
  logic [47:0] expect_p [BLOCKS*UPDATES*19];
  logic [47:0] expect_v [BLOCKS*UPDATES*18];
  logic [31:0] expect_d [BLOCKS*UPDATES*18];
  logic [47:0] expect_bank [BLOCKS*(UPDATES+1)*LANES*256];
  logic [39:0] expect_weight [BLOCKS*18];

  string trace;
  int stalls;
  int disrupt;
  int errors = 0;
  int checked_words = 0;
  int checked_p = 0;
  int checked_v = 0;
  int checked_d = 0;
  int checked_weights = 0;
  int checked_ring = 0;
  int block = 0;
  bit pulses_checked = 1'b0;

  initial begin
    if (!$value$plusargs("trace=%s", trace)) $fatal(1, "no +trace folder");
    if (!$value$plusargs("stalls=%d", stalls)) stalls = 0;
    if (!$value$plusargs("disrupt=%d", disrupt)) disrupt = 0;
    pulses_checked = disrupt != 1;
    $readmemh({trace, "/ref.hex"}, ref_words);
    $readmemh({trace, "/obs.hex"}, obs_words);
    $readmemh({trace, "/settings.hex"}, settings);
    $readmemh({trace, "/p.hex"}, expect_p);
    $readmemh({trace, "/v.hex"}, expect_v);
    $readmemh({trace, "/d.hex"}, expect_d);
    $readmemh({trace, "/bank.hex"}, expect_bank);
    $readmemh({trace, "/weights.hex"}, expect_weight);
  end

  // register file stand-in
  logic start = 1'b0;
  logic initialize = 1'b0;
  logic abort = 1'b0;
  logic halt = 1'b0;
  logic mem_request = 1'b0;
  logic [2:0] ring_target = '0;
  logic ring_write = 1'b0;
  logic [7:0] ring_addr = '0;
  logic [63:0] ring_wdata = '0;
  logic [15:0] lambda = '0;
  logic [31:0] d_init = '0;

  // sequencer outputs
  logic mem_done;
  logic stall_q;
  logic ring_slot_q;
  logic replay_q;
  logic halted;
  logic [2:0] phase;
  logic block_start;
  logic block_done;
  logic aborted;
  logic factor_uninitialized;
  logic [15:0] update_cycles;
  logic capture_start;
  logic capture_done = 1'b0;
  logic capture_error = 1'b0;
  logic binning_start;
  logic binning_done;
  logic term_request;
  logic term_shift;
  logic factor_initialize;
  logic update_start;
  logic [7:0] sample;
  logic params_zero;
  logic pass_initialize;
  logic sums_clear;
  logic sum_read;
  logic [4:0] sum_column;
  logic sum_early;
  logic [LANES-1:0] slot_valid;
  logic [LANES-1:0] word_read;
  logic [LANES*8-1:0] slot_address;
  logic [LANES*5-1:0] slot_row;
  logic [LANES*5-1:0] slot_column;
  logic [LANES*5-1:0] slot_gain_row;
  logic [LANES-1:0] gain_load;
  logic [LANES*40-1:0] read_word;
  logic weight_valid;
  logic [4:0] weight_index;
  logic [19:0] weight_re;
  logic [19:0] weight_im;

  logic ref_read_en;
  logic [7:0] ref_read_addr;
  logic [31:0] ref_read_data;
  logic obs_read_en;
  logic [7:0] obs_read_addr;
  logic [31:0] obs_read_data;
  logic [31:0] boundary_term;
  logic [LANES*32-1:0] lane_term;
  logic [LANES*48-1:0] lane_param;
  logic [LANES*60-1:0] inner_sum;
  logic [LANES*48-1:0] bank_dout;

  dpd_sequencer #(.LANES(LANES)) u_sequencer (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .start (start), .initialize (initialize), .abort (abort), .halt (halt),
    .mem_request (mem_request), .mem_done (mem_done),
    .stall_q (stall_q), .ring_slot_q (ring_slot_q), .replay_q (replay_q), .halted (halted),
    .phase (phase), .block_start (block_start), .block_done (block_done), .aborted (aborted),
    .factor_uninitialized (factor_uninitialized), .update_cycles (update_cycles),
    .capture_start (capture_start), .capture_done (capture_done), .capture_error (capture_error),
    .binning_start (binning_start), .binning_done (binning_done),
    .term_request (term_request), .term_shift (term_shift),
    .factor_initialize (factor_initialize), .update_start (update_start), .sample (sample),
    .params_zero (params_zero), .pass_initialize (pass_initialize), .sums_clear (sums_clear),
    .sum_read (sum_read), .sum_column (sum_column), .sum_early (sum_early),
    .slot_valid (slot_valid), .word_read (word_read), .slot_address (slot_address),
    .slot_row (slot_row), .slot_gain_row (slot_gain_row), .slot_column (slot_column), .gain_load (gain_load),
    .read_word (read_word),
    .weight_valid (weight_valid), .weight_index (weight_index), .weight_re (weight_re), .weight_im (weight_im)
  );

  dpd_basis #(.LANES(LANES)) u_basis (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .stall_q (stall_q),
    .block_start (block_start), .term_request (term_request), .term_shift (term_shift),
    .ref_read_en (ref_read_en), .ref_read_addr (ref_read_addr), .ref_read_data (ref_read_data),
    .sum_read (sum_read), .sum_column (sum_column), .sum_early (sum_early), .boundary_term (boundary_term),
    .slot_valid (slot_valid), .slot_row (slot_row), .lane_term (lane_term)
  );

  dpd_boundary #(.LANES(LANES)) u_boundary (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .stall_q (stall_q),
    .block_start (block_start), .aborted (aborted), .lambda (lambda), .d_init (d_init),
    .factor_initialize (factor_initialize), .update_start (update_start), .sample (sample),
    .params_zero (params_zero), .sum_read (sum_read), .sum_column (sum_column),
    .inner_sum (inner_sum), .boundary_term (boundary_term),
    .obs_read_en (obs_read_en), .obs_read_addr (obs_read_addr), .obs_read_data (obs_read_data),
    .slot_valid (slot_valid), .slot_gain_row (slot_gain_row), .slot_column (slot_column),
    .lane_param (lane_param)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    dpd_lane #(.LANE(k)) u_lane (
      .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .stall_q (stall_q),
      .ring_slot_q (ring_slot_q), .replay_q (replay_q),
      .ring_target (ring_target), .ring_write (ring_write), .ring_addr (ring_addr), .ring_wdata (ring_wdata),
      .bank_dout (bank_dout[k*48 +: 48]),
      .slot_valid (slot_valid[k]), .word_read (word_read[k]), .slot_address (slot_address[k*8 +: 8]),
      .slot_column (slot_column[k*5 +: 5]), .gain_load (gain_load[k]), .pass_initialize (pass_initialize),
      .param (lane_param[k*48 +: 48]), .term (lane_term[k*32 +: 32]),
      .sums_clear (sums_clear), .sum_read (sum_read), .sum_column (sum_column),
      .inner_sum (inner_sum[k*60 +: 60]), .read_word (read_word[k*40 +: 40])
    );
  end

  // capture read ports: access on the edge word_after the request, read register one edge later
  logic ref_access;
  logic [7:0] ref_access_addr;
  logic obs_access;
  logic [7:0] obs_access_addr;

  always_ff @(posedge clk) begin
    if (!stall_q) begin
      ref_access <= ref_read_en;
      ref_access_addr <= ref_read_addr;
      obs_access <= obs_read_en;
      obs_access_addr <= obs_read_addr;
      if (ref_access) ref_read_data <= ref_words[block*256 + int'(ref_access_addr)];
      if (obs_access) obs_read_data <= obs_words[block*256 + int'(obs_access_addr)];
    end
  end

  // capture and binning stand-ins
  int capture_count = -1;
  int binning_count = -1;
  logic binning_done_q = 1'b0;

  assign binning_done = binning_done_q;

  always_ff @(posedge clk) begin
    capture_done <= 1'b0;
    if (capture_start) capture_count <= 300;
    else if (capture_count > 0) capture_count <= capture_count - 1;
    else if (capture_count == 0) begin
      capture_done <= 1'b1;
      capture_count <= -1;
    end
    if (!stall_q) begin
      binning_done_q <= 1'b0;
      if (binning_start) binning_count <= 60;
      else if (binning_count > 0) binning_count <= binning_count - 1;
      else if (binning_count == 0) begin
        binning_done_q <= 1'b1;
        binning_count <= -1;
      end
    end
  end

  // every pipeline write of a bank against the model
  for (genvar k = 0; k < LANES; k++) begin : g_check
    always @(posedge clk) begin
      if (rst_n && phase != PHASE_IDLE && g_lane[k].u_lane.bank_enable && g_lane[k].u_lane.bank_write && !g_lane[k].u_lane.ring_access) begin
        int snapshot;
        logic [47:0] expected;
        snapshot = phase == PHASE_UPDATE ? int'(sample) - FIRST_UPDATE + 1 : 0;
        expected = expect_bank[((block * (UPDATES + 1) + snapshot) * LANES + k) * 256 + int'(g_lane[k].u_lane.bank_address)];
        checked_words++;
        if (g_lane[k].u_lane.bank_data !== expected) begin
          errors++;
          if (errors < 20) $display("lane %0d block %0d update %0d address %0d: wrote %h, model %h", k, block,
            int'(sample), g_lane[k].u_lane.bank_address, g_lane[k].u_lane.bank_data, expected);
        end
      end
    end
  end

  // p, v and D against the model; jobs of the early columns belong to the next update
  localparam int EARLY = early_columns(LANES);

  function automatic int update_of(input int column);
    if (phase == PHASE_PROLOGUE) return block * UPDATES;
    if (column <= EARLY) return block * UPDATES + int'(sample) - FIRST_UPDATE + 1;
    return block * UPDATES + int'(sample) - FIRST_UPDATE;
  endfunction

  always @(posedge clk) begin
    if (rst_n && !stall_q && (phase == PHASE_UPDATE || phase == PHASE_PROLOGUE)) begin
      if (u_boundary.age_valid[17]) begin
        int index;
        logic [47:0] value;
        index = update_of(int'(u_boundary.age_index[17])) * 19 + int'(u_boundary.age_index[17]);
        value = {u_boundary.p_first, u_boundary.p_value};
        checked_p++;
        if (value !== expect_p[index]) begin
          errors++;
          if (errors < 20) $display("update %0d p_%0d: %h, model %h", int'(sample), u_boundary.age_index[17], value, expect_p[index]);
        end
      end
      if (u_boundary.age_valid[2] && u_boundary.age_index[2] < 5'd18) begin
        int index;
        logic [47:0] value;
        index = update_of(int'(u_boundary.age_index[2])) * 18 + int'(u_boundary.age_index[2]);
        value = {u_boundary.v_first, u_boundary.v_value};
        checked_v++;
        if (value !== expect_v[index]) begin
          errors++;
          if (errors < 20) $display("update %0d v_%0d: %h, model %h", int'(sample), u_boundary.age_index[2], value, expect_v[index]);
        end
      end
    end
  end

  // D at each update start: the early columns are one update ahead
  always @(posedge clk) begin
    if (rst_n && !stall_q && (update_start && sample != 8'(FIRST_UPDATE) || phase == PHASE_COEFFICIENTS && u_sequencer.count_q == 9'd0)) begin
      int previous;
      int index;
      previous = phase == PHASE_COEFFICIENTS ? block * UPDATES + UPDATES - 1 : block * UPDATES + int'(sample) - FIRST_UPDATE - 1;
      for (int j = 0; j < 18; j++) begin
        index = (j < EARLY && phase != PHASE_COEFFICIENTS) ? previous + 1 : previous;
        checked_d++;
        if (u_boundary.diagonal[j] !== expect_d[index * 18 + j]) begin
          errors++;
          if (errors < 20) $display("block %0d update index %0d D_%0d: %h, model %h", block, index, j,
            u_boundary.diagonal[j], expect_d[index * 18 + j]);
        end
      end
    end
  end

  // weight stream
  int weights_seen = 0;

  always @(posedge clk) begin
    if (rst_n && weight_valid && !stall_q) begin
      checked_weights++;
      weights_seen <= weights_seen + 1;
      if (int'(weight_index) != weights_seen % 18) begin
        errors++;
        $display("weight index %0d, expected %0d", weight_index, weights_seen % 18);
      end
      if ({weight_re, weight_im} !== expect_weight[block * 18 + int'(weight_index)]) begin
        errors++;
        if (errors < 20) $display("block %0d weight %0d: %h, model %h", block, weight_index, {weight_re, weight_im},
          expect_weight[block * 18 + int'(weight_index)]);
      end
    end
  end

  // ring reads of the banks and halts while the blocks run
  int ring_lane;
  int ring_words;
  int halted_block = -1;
  int coefficient_halts = 0;

  initial begin
    @(posedge rst_n);
    wait (pulses_checked);
    if (stalls != 0) begin
      forever begin
        int wait_cycles;
        wait_cycles = $urandom_range(40, 400);
        for (int i = 0; i < wait_cycles; i++) begin
          @(posedge clk);
          if (phase == PHASE_COEFFICIENTS && halted_block != block) break;
        end
        if (phase == PHASE_COEFFICIENTS && halted_block != block) begin
          // halt in the middle of the weight stream, with a ring read while halted
          halted_block = block;
          repeat ($urandom_range(0, 8)) @(posedge clk);
          halt <= 1'b1;
          repeat ($urandom_range(1, 4)) @(posedge clk);
          ring_read();
          repeat ($urandom_range(0, 3)) @(posedge clk);
          halt <= 1'b0;
          coefficient_halts++;
        end else if ($urandom_range(0, 3) == 0) begin
          halt <= 1'b1;
          repeat ($urandom_range(1, 12)) @(posedge clk);
          if ($urandom_range(0, 1) == 0) begin
            ring_read();
          end
          halt <= 1'b0;
        end else begin
          ring_read();
        end
      end
    end
  end

  task automatic ring_read();
    int address;
    int snapshot;
    logic [47:0] word;
    logic [47:0] word_before;
    logic [47:0] word_after;
    ring_lane = $urandom_range(0, LANES - 1);
    ring_words = lane_words(LANES, ring_lane);
    address = $urandom_range(0, ring_words - 1);
    ring_target <= 3'(3 + ring_lane);
    ring_addr <= 8'(address);
    ring_write <= 1'b0;
    mem_request <= 1'b1;
    do @(posedge clk); while (!mem_done);
    word = bank_dout[ring_lane*48 +: 48];
    mem_request <= 1'b0;
    snapshot = phase == PHASE_UPDATE ? int'(sample) - FIRST_UPDATE + 1 : (phase == PHASE_COEFFICIENTS ? UPDATES : 0);
    word_after = expect_bank[((block * (UPDATES + 1) + snapshot) * LANES + ring_lane) * 256 + address];
    word_before = snapshot > 0 ? expect_bank[((block * (UPDATES + 1) + snapshot - 1) * LANES + ring_lane) * 256 + address] : word_after;
    if (phase >= PHASE_UPDATE) begin
      checked_ring++;
      if (word !== word_before && word !== word_after && !(phase == PHASE_PROLOGUE && settings[block * 3] != 0 && word == 48'd0)) begin
        errors++;
        $display("ring read lane %0d address %0d in phase %0d: %h, model %h or %h", ring_lane, address, phase, word, word_before, word_after);
      end
    end
    @(posedge clk);
  endtask

  // ring write and read back of a bank word between blocks, then the old word restored
  int ring_writes = 0;

  task automatic ring_access(input int lane, input int address, input logic write, input logic [47:0] data,
                             output logic [47:0] word);
    ring_target <= 3'(3 + lane);
    ring_addr <= 8'(address);
    ring_write <= write;
    ring_wdata <= {16'd0, data};
    mem_request <= 1'b1;
    do @(posedge clk); while (!mem_done);
    word = bank_dout[lane*48 +: 48];
    mem_request <= 1'b0;
    ring_write <= 1'b0;
    @(posedge clk);
  endtask

  task automatic ring_write_check(input int lane);
    int address;
    logic [47:0] original;
    logic [47:0] pattern;
    logic [47:0] word;
    address = $urandom_range(0, lane_words(LANES, lane) - 1);
    pattern = {8'd0, $urandom, 8'(address)};
    ring_access(lane, address, 1'b0, 48'd0, original);
    ring_access(lane, address, 1'b1, pattern, word);
    ring_access(lane, address, 1'b0, 48'd0, word);
    if (word !== pattern) begin
      errors++;
      $display("ring write of lane %0d address %0d: read back %h, wrote %h", lane, address, word, pattern);
    end
    ring_access(lane, address, 1'b1, original, word);
    ring_access(lane, address, 1'b0, 48'd0, word);
    if (word !== original) begin
      errors++;
      $display("ring write of lane %0d address %0d: not restored", lane, address);
    end
    ring_writes++;
  endtask

  // Pulses toward capture and binning, which take the abort straight from the register file, must not
  // leave in the cycle in which abort_seen has risen or after it, until the next start.
  bit pulse_watch = 1'b0;
  bit abort_taken = 1'b0;
  int pulse_cycles = 0;
  string pulse_case;

  always @(posedge clk) begin
    if (start) begin
      abort_taken <= 1'b0;
    end else if (u_sequencer.abort_seen) begin
      abort_taken <= 1'b1;
    end
    if (pulse_watch && (u_sequencer.abort_seen || abort_taken) && (capture_start || binning_start)) begin
      errors++;
      $display("BENCH FAIL: %s: %s while abort_seen is high or after it rose", pulse_case, capture_start ? "capture_start" : "binning_start");
    end
    if (pulse_watch && u_sequencer.abort_seen) pulse_cycles++;
  end

  // a start, or capture done, and an abort in the next running cycle; stalled for halt_cycles before the abort
  task automatic pulse_then_abort(input bit binning, input int halt_cycles);
    pulse_case = $sformatf("%s, %0d halted cycles, abort in the next running cycle", binning ? "capture done" : "start", halt_cycles);
    while (phase != PHASE_IDLE || capture_count >= 0 || binning_count >= 0) @(posedge clk);
    pulse_cycles = 0;
    pulse_watch = 1'b1;
    if (binning) begin
      start <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      while (capture_count != (halt_cycles > 0 ? 3 : 0)) @(posedge clk);
      if (halt_cycles > 0) halt <= 1'b1;
      while (!capture_done) @(posedge clk);
    end else begin
      start <= 1'b1;
      halt <= halt_cycles > 0;
      @(posedge clk);
      start <= 1'b0;
    end
    if (halt_cycles > 0) begin
      repeat (halt_cycles) @(posedge clk);
      halt <= 1'b0;
      @(posedge clk);
    end
    abort <= 1'b1;
    @(posedge clk);
    abort <= 1'b0;
    repeat (12) @(posedge clk);
    pulse_watch = 1'b0;
    if (phase != PHASE_IDLE || pulse_cycles == 0) begin
      errors++;
      $display("BENCH FAIL: %s: phase %0d, abort_seen high in %0d watched cycles", pulse_case, phase, pulse_cycles);
    end
  endtask

  // Starts and aborts while halted and idle. After the halt clears, one capture_start must leave exactly when
  // the last of them was a start, and the phase must follow. Register-file spacing is one cycle or more.
  int capture_starts = 0;

  always @(posedge clk) begin
    if (capture_start) capture_starts <= capture_starts + 1;
  end

  task automatic halted_order(input string order, input int gap);
    bit armed;
    string name;
    name = $sformatf("order %s while halted, %0d cycles apart", order, gap);
    while (phase != PHASE_IDLE || capture_count >= 0 || binning_count >= 0) @(posedge clk);
    halt <= 1'b1;
    repeat (3) @(posedge clk);
    foreach (order[k]) begin
      start <= order[k] == "s";
      abort <= order[k] == "a";
      @(posedge clk);
      start <= 1'b0;
      abort <= 1'b0;
      repeat (gap) @(posedge clk);
    end
    armed = order[order.len() - 1] == "s";
    repeat (4) @(posedge clk);
    capture_starts = 0;
    halt <= 1'b0;
    repeat (12) @(posedge clk);
    if (capture_starts != int'(armed) || phase != (armed ? PHASE_CAPTURE : PHASE_IDLE) || !factor_uninitialized) begin
      errors++;
      $display("BENCH FAIL: %s: %0d capture_start, phase %0d, factor_uninitialized %0d", name, capture_starts, phase, factor_uninitialized);
    end
    if (armed) begin
      abort <= 1'b1;
      @(posedge clk);
      abort <= 1'b0;
    end
  endtask

  // an abort while halted, and a start from two cycles before the halt clears to two after
  task automatic start_around_release(input int offset);
    string name;
    name = $sformatf("abort while halted, start %0d cycles from the halt's release", offset);
    while (phase != PHASE_IDLE || capture_count >= 0 || binning_count >= 0) @(posedge clk);
    halt <= 1'b1;
    repeat (3) @(posedge clk);
    abort <= 1'b1;
    @(posedge clk);
    abort <= 1'b0;
    repeat (6) @(posedge clk);
    capture_starts = 0;
    for (int cycle = -2; cycle <= 2; cycle++) begin
      start <= cycle == offset;
      halt <= cycle < 0;
      @(posedge clk);
    end
    start <= 1'b0;
    repeat (12) @(posedge clk);
    if (capture_starts != 1 || phase != PHASE_CAPTURE) begin
      errors++;
      $display("BENCH FAIL: %s: %0d capture_start, phase %0d", name, capture_starts, phase);
    end
    abort <= 1'b1;
    @(posedge clk);
    abort <= 1'b0;
  endtask

  // blocks
  int block_cycles;

  // disrupt 1: abort block 0 in an update; disrupt 2: core reset in block 1; then all blocks from the start
  task automatic disrupted_block();
    int target;
    int last;
    string orders [6] = '{"as", "sa", "asa", "sas", "ass", "saa"};
    last = disrupt == 2 ? 1 : 0;
    if (disrupt == 1) begin
      pulse_then_abort(1'b0, 0);
      pulse_then_abort(1'b0, 5);
      pulse_then_abort(1'b1, 0);
      pulse_then_abort(1'b1, 5);
      foreach (orders[k]) begin
        halted_order(orders[k], 0);
        halted_order(orders[k], 4);
      end
      for (int offset = -2; offset <= 2; offset++) start_around_release(offset);
      while (capture_count >= 0 || binning_count >= 0) @(posedge clk);
      pulses_checked = 1'b1;
    end
    for (int b = 0; b <= last; b++) begin
      lambda <= settings[b * 3 + 1][15:0];
      d_init <= settings[b * 3 + 2];
      @(posedge clk);
      while (phase != PHASE_IDLE) @(posedge clk);
      block = b;
      start <= 1'b1;
      initialize <= settings[b * 3] != 0;
      @(posedge clk);
      start <= 1'b0;
      initialize <= 1'b0;
      if (b < last) begin
        while (!block_done) @(posedge clk);
      end
    end
    target = $urandom_range(FIRST_UPDATE, LAST_UPDATE);
    while (!(phase == PHASE_UPDATE && int'(sample) == target)) @(posedge clk);
    repeat ($urandom_range(0, update_length(LANES))) @(posedge clk);
    if (disrupt == 1) begin
      abort <= 1'b1;
      @(posedge clk);
      abort <= 1'b0;
      while (!aborted) @(posedge clk);
      @(posedge clk);
      if (phase != PHASE_IDLE || !factor_uninitialized) begin
        errors++;
        $display("abort left phase %0d, factor_uninitialized %0d", phase, factor_uninitialized);
      end
      $display("aborted in update %0d", target);
    end else begin
      rst_n <= 1'b0;
      repeat (30) @(posedge clk);
      if (phase != PHASE_IDLE || !factor_uninitialized || stall_q) begin
        errors++;
        $display("reset left phase %0d, factor_uninitialized %0d", phase, factor_uninitialized);
      end
      rst_n <= 1'b1;
      $display("reset in update %0d", target);
    end
    repeat (10) @(posedge clk);
    checked_words = 0;
    checked_p = 0;
    checked_v = 0;
    checked_d = 0;
    checked_weights = 0;
    weights_seen = 0;
  endtask

  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    if (disrupt != 0) disrupted_block();
    for (int b = 0; b < BLOCKS; b++) begin
      block = b;
      lambda <= settings[b * 3 + 1][15:0];
      d_init <= settings[b * 3 + 2];
      @(posedge clk);
      while (phase != PHASE_IDLE) @(posedge clk);
      start <= 1'b1;
      initialize <= settings[b * 3] != 0;
      @(posedge clk);
      start <= 1'b0;
      initialize <= 1'b0;
      block_cycles = 0;
      while (!block_done) begin
        @(posedge clk);
        block_cycles++;
        if (block_cycles > 200000) begin
          $display("BENCH FAIL: block %0d did not end", b);
          $finish;
        end
      end
      $display("block %0d done in %0d cycles, update_cycles %0d", b, block_cycles, update_cycles);
      if (stalls == 0) begin
        while (phase != PHASE_IDLE) @(posedge clk);
        ring_write_check(b % LANES);
      end
      if (int'(update_cycles) != update_length(LANES)) begin
        errors++;
        $display("update_cycles %0d, planned %0d", update_cycles, update_length(LANES));
      end
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    $display("checked: %0d bank writes, %0d p, %0d v, %0d D, %0d weights, %0d ring reads, %0d ring writes, %0d halts in the weight stream",
      checked_words, checked_p, checked_v, checked_d, checked_weights, checked_ring, ring_writes, coefficient_halts);
    $display("FIGURE update_cycles %0d", update_cycles);
    if (errors == 0 && checked_weights == BLOCKS * 18 && checked_p == BLOCKS * UPDATES * 19
        && checked_words == BLOCKS * UPDATES * 171 + BLOCKS * 171 && (stalls == 0 ? ring_writes == BLOCKS : coefficient_halts == BLOCKS)) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
