`timescale 1ns / 1ps

// ring node and register file together, with a sequencer and memories modelled here
module dpd_ring_node_tb;

  localparam int LANES = 2;
  localparam logic [2:0] READ = 3'b000;
  localparam logic [2:0] WRITE = 3'b001;
  localparam logic [2:0] OK = 3'b100;
  localparam logic [2:0] BUSY = 3'b101;
  localparam logic [2:0] ERROR = 3'b110;
  localparam logic [2:0] NONE = 3'b111;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #3.57 core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #12.5 ring_clk = ~ring_clk;
  end

  logic core_rst_pin_n = 1'b1;
  logic ring_rst_pin_n = 1'b1;
  logic core_rst_n;
  logic ring_rst_n;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_pin_n),
    .test_mode   (1'b0),
    .rst_n       (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_pin_n),
    .test_mode   (1'b0),
    .rst_n       (ring_rst_n)
  );

  logic        ring_in_valid = 1'b0;
  logic [2:0]  ring_in_cmd = '0;
  logic [15:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [2:0]  ring_out_cmd;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;

  logic        request_level;
  logic        ring_ready;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_data;
  logic        acknowledge_level;
  logic        core_ready;
  logic [1:0]  response_status;
  logic [31:0] response_data;

  dpd_ring_node u_ring_node (
    .clk               (ring_clk),
    .rst_n             (ring_rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_cmd       (ring_in_cmd),
    .ring_in_addr      (ring_in_addr),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_cmd      (ring_out_cmd),
    .ring_out_addr     (ring_out_addr),
    .ring_out_data     (ring_out_data),
    .request_level     (request_level),
    .ring_ready        (ring_ready),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_data      (request_data),
    .acknowledge_level (acknowledge_level),
    .core_ready        (core_ready),
    .response_status   (response_status),
    .response_data     (response_data)
  );

  // engine side
  logic [2:0]          ring_target;
  logic                ring_write;
  logic [7:0]          ring_addr;
  logic [63:0]         ring_wdata;
  logic                mem_request;
  logic                mem_done;
  logic                stall_q;
  logic                ring_slot_q;
  logic                replay_q;
  logic [63:0]         memory_out [5];
  logic                start;
  logic                initialize;
  logic                abort;
  logic                halt;
  logic                clear_bins;
  logic [7:0]          obs_delay;
  logic [15:0]         lambda;
  logic [31:0]         d_init;
  logic [2:0]          phase = '0;
  logic                factor_uninitialized = 1'b1;
  logic                bins_uninitialized = 1'b1;
  logic                clearing_bins = 1'b0;
  logic                halted = 1'b0;
  logic                block_done = 1'b0;
  logic                capture_error = 1'b0;
  logic                bin_overflow = 1'b0;
  logic                aborted = 1'b0;
  logic [15:0]         update_cycles = '0;

  dpd_registers #(
    .LANES (LANES)
  ) u_registers (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .scan_en              (1'b0),
    .request_level        (request_level),
    .ring_ready           (ring_ready),
    .request_write        (request_write),
    .request_addr         (request_addr),
    .request_data         (request_data),
    .acknowledge_level    (acknowledge_level),
    .core_ready           (core_ready),
    .response_status      (response_status),
    .response_data        (response_data),
    .ring_target          (ring_target),
    .ring_write           (ring_write),
    .ring_addr            (ring_addr),
    .ring_wdata           (ring_wdata),
    .mem_request          (mem_request),
    .mem_done             (mem_done),
    .ref_buffer_dout      (memory_out[0][31:0]),
    .obs_buffer_dout      (memory_out[1][31:0]),
    .bin_dout             (memory_out[2]),
    .bank_dout            ({memory_out[4][47:0], memory_out[3][47:0]}),
    .start                (start),
    .initialize           (initialize),
    .abort                (abort),
    .halt                 (halt),
    .clear_bins           (clear_bins),
    .obs_delay            (obs_delay),
    .lambda               (lambda),
    .d_init               (d_init),
    .phase                (phase),
    .factor_uninitialized (factor_uninitialized),
    .bins_uninitialized   (bins_uninitialized),
    .clearing_bins        (clearing_bins),
    .halted               (halted),
    .stall_q              (stall_q),
    .block_done           (block_done),
    .capture_error        (capture_error),
    .bin_overflow         (bin_overflow),
    .aborted              (aborted),
    .update_cycles        (update_cycles)
  );

  // sequencer and memories: a borrowed access after a random wait
  logic [63:0] memory [5][256];
  logic [1:0]  sequence_state;
  logic [1:0]  sequence_wait;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sequence_state <= 2'd0;
      sequence_wait <= 2'd0;
      stall_q <= 1'b0;
      ring_slot_q <= 1'b0;
      replay_q <= 1'b0;
      mem_done <= 1'b0;
    end else begin
      case (sequence_state)
        2'd0: begin
          if (mem_request & ~mem_done) begin
            if (sequence_wait == 2'd0) begin
              stall_q <= 1'b1;
              ring_slot_q <= 1'b1;
              sequence_state <= 2'd1;
              sequence_wait <= 2'($urandom_range(0, 3));
            end else begin
              sequence_wait <= sequence_wait - 2'd1;
            end
          end
        end
        2'd1: begin
          ring_slot_q <= 1'b0;
          replay_q <= 1'b1;
          mem_done <= 1'b1;
          sequence_state <= 2'd2;
        end
        default: begin
          replay_q <= 1'b0;
          mem_done <= 1'b0;
          stall_q <= 1'b0;
          sequence_state <= 2'd0;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (ring_slot_q) begin
      if (ring_write) begin
        case (ring_target)
          3'd0, 3'd1: memory[ring_target][ring_addr] <= {32'd0, ring_wdata[31:0]};
          3'd2: memory[ring_target][ring_addr[5:0]] <= ring_wdata;
          default: memory[ring_target][ring_addr] <= {16'd0, ring_wdata[47:0]};
        endcase
      end else begin
        memory_out[ring_target] <= memory[ring_target][(ring_target == 3'd2) ? {2'b00, ring_addr[5:0]} : ring_addr];
      end
    end
  end

  // command pulses seen by the engine
  int starts = 0;
  int initializes = 0;
  int aborts = 0;
  int clears = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (start) starts++;
      if (initialize) initializes++;
      if (abort) aborts++;
      if (clear_bins) clears++;
    end
  end

  // ring traffic: the test's packets first, foreign packets in free cycles
  typedef struct packed {
    logic [2:0]  cmd;
    logic [15:0] addr;
    logic [31:0] data;
  } packet_t;

  packet_t request_queue[$];
  packet_t forward_queue[$];
  int      forward_due[$];
  packet_t response_queue[$];
  int      ring_cycle = 0;
  int      foreign_percent = 30;
  int      errors = 0;
  int      forwarded = 0;

  task automatic ring_tick();
    @(posedge ring_clk);
    #0.1;
  endtask

  task automatic core_tick();
    @(posedge core_clk);
    #0.1;
  endtask

  always begin
    ring_tick();
    ring_cycle++;
    ring_in_valid <= 1'b0;
    if (request_queue.size() > 0) begin
      packet_t packet;
      packet = request_queue.pop_front();
      ring_in_valid <= 1'b1;
      {ring_in_cmd, ring_in_addr, ring_in_data} <= packet;
    end else if ($urandom_range(0, 99) < foreign_percent) begin
      packet_t packet;
      packet.cmd = 3'($urandom);
      packet.addr = 16'($urandom);
      packet.data = $urandom;
      if (packet.addr[15:12] == 4'h1 && (packet.cmd[2:1] == 2'b00 || packet.cmd[2] == 1'b1)) begin
        packet.addr[15:12] = 4'h7;
      end
      ring_in_valid <= 1'b1;
      {ring_in_cmd, ring_in_addr, ring_in_data} <= packet;
      if (ring_rst_n && ring_rst_pin_n) begin
        forward_queue.push_back(packet);
        forward_due.push_back(ring_cycle + 2);
      end
    end else begin
      {ring_in_cmd, ring_in_addr, ring_in_data} <= {3'($urandom), 16'($urandom), 32'($urandom)};
    end
  end

  // ring output: forwarded packets in order and on time, responses collected
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      forward_queue.delete();
      forward_due.delete();
      // the first edge only settles the random power-up state
      if (ring_out_valid && ring_cycle > 1) begin
        $error("ring output valid in reset");
        errors++;
      end
    end else if (ring_out_valid) begin
      if (ring_out_addr[15:12] == 4'h1 && ring_out_cmd[2] == 1'b1) begin
        response_queue.push_back({ring_out_cmd, ring_out_addr, ring_out_data});
      end else if (forward_queue.size() == 0) begin
        $error("unexpected packet %h %h %h", ring_out_cmd, ring_out_addr, ring_out_data);
        errors++;
      end else begin
        packet_t expected;
        int      due;
        expected = forward_queue.pop_front();
        due = forward_due.pop_front();
        if (expected != {ring_out_cmd, ring_out_addr, ring_out_data} || due != ring_cycle) begin
          $error("forwarded %h %h %h in cycle %0d, expected %h in cycle %0d", ring_out_cmd, ring_out_addr,
                 ring_out_data, ring_cycle, expected, due);
          errors++;
        end
        forwarded++;
      end
    end
  end

  // one request, and its response within a time-out (NONE when there is none)
  task automatic transfer(input logic [2:0] cmd, input logic [15:0] addr, input logic [31:0] data,
                          output logic [2:0] result, output logic [31:0] result_data);
    int waited;
    response_queue.delete();
    request_queue.push_back({cmd, addr, data});
    result = NONE;
    result_data = '0;
    for (waited = 0; waited < 120; waited++) begin
      ring_tick();
      if (response_queue.size() > 0) begin
        packet_t response;
        response = response_queue.pop_front();
        result = response.cmd;
        result_data = response.data;
        if (response.addr != addr) begin
          $error("response address %h for request %h", response.addr, addr);
          errors++;
        end
        break;
      end
    end
    repeat (2) ring_tick();
    if (response_queue.size() > 0) begin
      $error("second response to request %h", addr);
      errors++;
    end
  endtask

  task automatic expect_transfer(input logic [2:0] cmd, input logic [15:0] addr, input logic [31:0] data,
                                 input logic [2:0] expected, input logic [31:0] expected_data,
                                 input string what);
    logic [2:0]  result;
    logic [31:0] result_data;
    transfer(cmd, addr, data, result, result_data);
    if (result != expected || (expected == OK && result_data != expected_data)) begin
      $error("%s: response %b data %h, expected %b data %h", what, result, result_data, expected, expected_data);
      errors++;
    end
  endtask

  function automatic logic [31:0] status_word();
    return {19'd0, halted, clearing_bins, bins_uninitialized, factor_uninitialized, 5'd0, 1'b0, phase};
  endfunction

  // registers, address map and memories with the engine idle
  task automatic idle_tests();
    logic [31:0] value;
    logic [63:0] word;
    expect_transfer(READ, 16'h1000, 0, OK, 32'hd9da_0102, "identity");
    expect_transfer(READ, 16'h1003, 0, OK, 32'h0000_0600, "status after reset");
    expect_transfer(READ, 16'h1005, 0, OK, 32'h0000_fd71, "lambda after reset");
    expect_transfer(READ, 16'h1006, 0, OK, 32'h0040_0000, "d_init after reset");
    expect_transfer(READ, 16'h1002, 0, OK, 32'h0, "command reads 0");
    value = $urandom;
    expect_transfer(WRITE, 16'h1004, value, OK, value, "obs_delay write");
    expect_transfer(READ, 16'h1004, 0, OK, {24'd0, value[7:0]}, "obs_delay read");
    if (obs_delay != value[7:0]) begin
      $error("obs_delay output %h", obs_delay);
      errors++;
    end
    expect_transfer(WRITE, 16'h1005, value, OK, value, "lambda write");
    expect_transfer(READ, 16'h1005, 0, OK, {16'd0, value[15:0]}, "lambda read");
    expect_transfer(WRITE, 16'h1006, ~value, OK, ~value, "d_init write");
    expect_transfer(READ, 16'h1006, 0, OK, ~value, "d_init read");
    expect_transfer(WRITE, 16'h1001, 32'hffff_ffff, OK, 32'hffff_ffff, "halt write");
    expect_transfer(READ, 16'h1001, 0, OK, 32'h3, "control read, halt and hold_coefficients");
    if (!halt) begin
      $error("halt not driven");
      errors++;
    end
    expect_transfer(WRITE, 16'h1001, 32'h0, OK, 32'h0, "halt clear");
    expect_transfer(WRITE, 16'h1000, 32'h1234, OK, 32'h1234, "identity write ignored");
    expect_transfer(READ, 16'h1000, 0, OK, 32'hd9da_0102, "identity unchanged");

    // unmapped addresses
    expect_transfer(READ, 16'h1009, 0, ERROR, 0, "register 9");
    expect_transfer(WRITE, 16'h10ff, 0, ERROR, 0, "register ff");
    expect_transfer(READ, 16'h1380, 0, ERROR, 0, "above the bins");
    expect_transfer(READ, 16'h1400, 0, ERROR, 0, "hole at 0x400");
    expect_transfer(WRITE, 16'h17ff, 0, ERROR, 0, "hole at 0x7ff");
    expect_transfer(READ, 16'h1c00, 0, ERROR, 0, "lane 2 without the lane");
    expect_transfer(READ, 16'h1e01, 0, ERROR, 0, "above the banks");

    // memories, including both halves of the wide words
    for (int trial = 0; trial < 40; trial++) begin
      logic [7:0]  index;
      logic [31:0] low;
      logic [31:0] high;
      int          target;
      index = 8'($urandom);
      low = $urandom;
      high = $urandom;
      target = $urandom_range(0, 4);
      case (target)
        0, 1: begin
          expect_transfer(WRITE, 16'h1000 + 16'((target + 1) * 256) + 16'(index), low, OK, low, "buffer write");
          expect_transfer(READ, 16'h1000 + 16'((target + 1) * 256) + 16'(index), 0, OK, low, "buffer read");
          if (memory[target][index] != {32'd0, low}) begin
            $error("buffer %0d word %0d holds %h", target, index, memory[target][index]);
            errors++;
          end
        end
        2: begin
          expect_transfer(WRITE, 16'h1301 + 16'(2 * index[5:0]), high, OK, high, "bin half 1 write");
          expect_transfer(WRITE, 16'h1300 + 16'(2 * index[5:0]), low, OK, low, "bin half 0 write");
          if (memory[2][index[5:0]] != {high, low}) begin
            $error("bin %0d holds %h", index[5:0], memory[2][index[5:0]]);
            errors++;
          end
          expect_transfer(READ, 16'h1300 + 16'(2 * index[5:0]), 0, OK, low, "bin half 0 read");
          expect_transfer(READ, 16'h1301 + 16'(2 * index[5:0]), 0, OK, high, "bin half 1 read");
        end
        default: begin
          logic [15:0] base;
          base = (target == 3) ? 16'h1800 : 16'h1a00;
          expect_transfer(WRITE, base + 16'(2 * index) + 16'd1, high, OK, high, "bank half 1 write");
          expect_transfer(WRITE, base + 16'(2 * index), low, OK, low, "bank half 0 write");
          if (memory[target][index] != {16'd0, high[15:0], low}) begin
            $error("bank %0d word %0d holds %h", target - 3, index, memory[target][index]);
            errors++;
          end
          expect_transfer(READ, base + 16'(2 * index), 0, OK, low, "bank half 0 read");
          expect_transfer(READ, base + 16'(2 * index) + 16'd1, 0, OK, {16'd0, high[15:0]}, "bank half 1 read");
        end
      endcase
    end
  endtask

  // busy rules in every phase, with the memories unchanged by refused writes
  task automatic busy_tests();
    for (int phase_code = 0; phase_code < 6; phase_code++) begin
      for (int clearing = 0; clearing < 2; clearing++) begin
        logic [63:0] earlier;
        logic        active;
        phase = 3'(phase_code);
        clearing_bins = clearing[0];
        active = phase_code != 0;
        earlier = memory[0][7];
        expect_transfer(READ, 16'h1107, 0, (phase_code == 1) ? BUSY : OK, earlier[31:0], "reference read");
        expect_transfer(WRITE, 16'h1107, 32'h5555_0000 + 32'(phase_code), active ? BUSY : OK,
                        32'h5555_0000 + 32'(phase_code), "reference write");
        if (active && memory[0][7] != earlier) begin
          $error("refused buffer write landed");
          errors++;
        end
        earlier = memory[1][9];
        expect_transfer(READ, 16'h1209, 0, (phase_code == 1) ? BUSY : OK, earlier[31:0], "observation read");
        earlier = memory[2][5];
        expect_transfer(READ, 16'h130a, 0, clearing ? BUSY : OK, earlier[31:0], "bin read");
        expect_transfer(WRITE, 16'h130a, 32'h7777_0000 + 32'(phase_code),
                        (clearing || phase_code == 2) ? BUSY : OK, 32'h7777_0000 + 32'(phase_code), "bin write");
        if ((clearing || phase_code == 2) && memory[2][5] != earlier) begin
          $error("refused bin write landed");
          errors++;
        end
        earlier = memory[3][3];
        expect_transfer(READ, 16'h1806, 0, OK, earlier[31:0], "bank read");
        expect_transfer(WRITE, 16'h1a06, 32'h9999_0000 + 32'(phase_code), active ? BUSY : OK,
                        32'h9999_0000 + 32'(phase_code), "bank write");
        expect_transfer(WRITE, 16'h1a07, 32'h1, OK, 32'h1, "bank half 1 write in any phase");
        expect_transfer(READ, 16'h1003, 0, OK, status_word(), "status with phase");
      end
    end
    phase = '0;
    clearing_bins = 1'b0;
  endtask

  // commands and status flags
  task automatic command_tests();
    int earlier;
    earlier = starts;
    expect_transfer(WRITE, 16'h1002, 32'h3, OK, 32'h3, "start with initialize");
    if (starts != earlier + 1 || initializes != 1) begin
      $error("start pulses %0d initialize %0d", starts - earlier, initializes);
      errors++;
    end
    phase = 3'd4;
    expect_transfer(WRITE, 16'h1002, 32'h1, BUSY, 32'h1, "start during a block");
    expect_transfer(READ, 16'h1003, 0, OK, status_word() | 32'h40, "start_refused set");
    if (starts != earlier + 1) begin
      $error("refused start pulsed");
      errors++;
    end
    phase = 3'd2;
    expect_transfer(WRITE, 16'h1002, 32'h4, BUSY, 32'h4, "clear bins while binning");
    if (clears != 0) begin
      $error("refused clear pulsed");
      errors++;
    end

    // abort, clear bins and start in one write: the abort ends the block first
    fork
      begin
        @(posedge abort);
        repeat (2) @(posedge core_clk);
        phase = 3'd0;
      end
    join_none
    expect_transfer(WRITE, 16'h1002, 32'h15, OK, 32'h15, "abort, clear bins and start");
    if (aborts != 1 || clears != 1 || starts != earlier + 2) begin
      $error("abort %0d clear %0d start %0d", aborts, clears, starts - earlier);
      errors++;
    end
    expect_transfer(READ, 16'h1003, 0, OK, status_word() | 32'h140, "aborted and start_refused");

    // event flags, block counter and clear status
    core_tick();
    block_done <= 1'b1;
    update_cycles <= 16'd197;
    capture_error <= 1'b1;
    bin_overflow <= 1'b1;
    core_tick();
    block_done <= 1'b0;
    capture_error <= 1'b0;
    bin_overflow <= 1'b0;
    expect_transfer(READ, 16'h1003, 0, OK, status_word() | 32'h1f0, "every sticky flag");
    expect_transfer(READ, 16'h1007, 0, OK, 32'd1, "one block");
    expect_transfer(READ, 16'h1008, 0, OK, 32'd197, "update cycles");
    expect_transfer(WRITE, 16'h1002, 32'h8, OK, 32'h8, "clear status");
    expect_transfer(READ, 16'h1003, 0, OK, status_word(), "flags cleared");
    expect_transfer(WRITE, 16'h1002, 32'h10, OK, 32'h10, "abort while idle");
    expect_transfer(READ, 16'h1003, 0, OK, status_word() | 32'h100, "aborted while idle");
  endtask

  // two requests back to back: the second is answered busy in place
  task automatic collision_test();
    int waited;
    int ok_seen;
    int busy_seen;
    foreign_percent = 0;
    repeat (4) ring_tick();
    response_queue.delete();
    request_queue.push_back({READ, 16'h1000, 32'd0});
    request_queue.push_back({READ, 16'h1005, 32'd0});
    ok_seen = 0;
    busy_seen = 0;
    for (waited = 0; waited < 60; waited++) begin
      ring_tick();
      while (response_queue.size() > 0) begin
        packet_t response;
        response = response_queue.pop_front();
        if (response.cmd == BUSY && response.addr == 16'h1005) busy_seen++;
        if (response.cmd == OK && response.addr == 16'h1000 && response.data == 32'hd9da_0102) ok_seen++;
      end
    end
    if (ok_seen != 1 || busy_seen != 1) begin
      $error("collision: %0d ok and %0d busy", ok_seen, busy_seen);
      errors++;
    end
    foreign_percent = 30;
  endtask

  // a reset of one side, or both, at a given time within a transfer
  int core_took;
  bit reset_over;
  int outcomes [3][8];
  int taken_by_core [3];

  always @(posedge core_clk) begin
    if (u_registers.accept) core_took = 1;
  end

  task automatic reset_trial(input int which, input int delay_ps, input logic [2:0] cmd);
    logic [2:0]  result;
    logic [31:0] result_data;
    logic [31:0] written;
    logic [31:0] old_d_init;
    logic [31:0] lambda_value;
    int          tries;
    int          took;

    // a known lambda, then the transfer that the reset meets
    lambda_value = $urandom;
    expect_transfer(WRITE, 16'h1005, lambda_value, OK, lambda_value, "lambda earlier the reset");
    old_d_init = d_init;
    written = $urandom;
    core_took = 0;
    reset_over = 1'b0;
    fork
      begin
        #(delay_ps * 1ps);
        if (which != 1) core_rst_pin_n = 1'b0;
        if (which != 0) ring_rst_pin_n = 1'b0;
        #200ns;
        core_rst_pin_n = 1'b1;
        ring_rst_pin_n = 1'b1;
        reset_over = 1'b1;
      end
    join_none
    if (cmd == WRITE) begin
      transfer(WRITE, 16'h1006, written, result, result_data);
    end else begin
      transfer(READ, 16'h1806, 0, result, result_data);
    end
    wait (reset_over);
    took = core_took;
    outcomes[which][result]++;
    taken_by_core[which] += took;

    // outcome of the transfer that met the reset
    if (result == OK && cmd == WRITE && result_data != written) begin
      $error("reset %0d at %0d ps: ok with data %h", which, delay_ps, result_data);
      errors++;
    end
    if (result == BUSY || (result == ERROR && which == 1)) begin
      $error("reset %0d at %0d ps: response %b", which, delay_ps, result);
      errors++;
    end

    // the first cycle after the reset, then until an access is answered
    tries = 0;
    do begin
      transfer(READ, 16'h1005, 0, result, result_data);
      tries++;
    end while (result != OK && tries < 12);
    if (result != OK) begin
      $error("reset %0d at %0d ps: no access after the reset", which, delay_ps);
      errors++;
    end else if (which != 1 && result_data != 32'h0000_fd71) begin
      $error("reset %0d at %0d ps: lambda %h after core reset", which, delay_ps, result_data);
      errors++;
    end else if (which == 1 && result_data != {16'd0, lambda_value[15:0]}) begin
      $error("reset %0d at %0d ps: lambda %h, written %h", which, delay_ps, result_data, lambda_value[15:0]);
      errors++;
    end

    // a write that reached the core earlier a ring reset completes there
    if (which == 1 && cmd == WRITE) begin
      if (took && d_init != written) begin
        $error("ring reset at %0d ps: taken write did not complete", delay_ps);
        errors++;
      end
      if (!took && d_init != old_d_init) begin
        $error("ring reset at %0d ps: write landed without being taken", delay_ps);
        errors++;
      end
    end
  endtask

  initial begin
    int seed_trials;
    logic [2:0] result;
    logic [31:0] result_data;
    if (!$value$plusargs("trials=%d", seed_trials)) begin
      seed_trials = 1;
    end
    #1ns;
    core_rst_pin_n = 1'b0;
    ring_rst_pin_n = 1'b0;
    #95ns;
    core_rst_pin_n = 1'b1;
    #40ns;
    ring_rst_pin_n = 1'b1;
    repeat (8) ring_tick();

    idle_tests();
    busy_tests();
    command_tests();
    collision_test();
    $display("register and memory accesses done, %0d packets forwarded", forwarded);

    // each reset alone and both together, stepped through a transfer
    for (int trial = 0; trial < seed_trials; trial++) begin
      for (int which = 0; which < 3; which++) begin
        for (int step = 0; step < 64; step++) begin
          reset_trial(which, step * 7140 + int'($urandom_range(0, 7000)), (step % 2 == 0) ? WRITE : READ);
        end
      end
    end

    // an access in the first ring cycle after each reset ends
    for (int which = 0; which < 3; which++) begin
      if (which != 1) core_rst_pin_n = 1'b0;
      if (which != 0) ring_rst_pin_n = 1'b0;
      #200ns;
      core_rst_pin_n = 1'b1;
      ring_rst_pin_n = 1'b1;
      transfer(READ, 16'h1000, 0, result, result_data);
      if (!(result == OK && result_data == 32'hd9da_0102) && !(result == ERROR && which != 1) && result != NONE) begin
        $error("first access after reset %0d: %b %h", which, result, result_data);
        errors++;
      end
      $display("first access after reset %0d: response %b", which, result);
    end

    for (int which = 0; which < 3; which++) begin
      $display("reset %0d in mid-transfer: %0d ok, %0d error, %0d without response, %0d taken by the core",
               which, outcomes[which][OK], outcomes[which][ERROR], outcomes[which][NONE], taken_by_core[which]);
    end
    if (errors == 0) begin
      $display("RING PASS, %0d packets forwarded", forwarded);
    end else begin
      $display("RING FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("RING FAIL watchdog");
    $finish;
  end

endmodule
