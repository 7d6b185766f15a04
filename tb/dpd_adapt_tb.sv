module dpd_adapt_tb;

  localparam logic [3:0] NODE = 4'h1;

  localparam logic [2:0] READ = 3'b000;
  localparam logic [2:0] WRITE = 3'b001;
  localparam logic [2:0] OK = 3'b100;
  localparam logic [2:0] BUSY = 3'b101;
  localparam logic [2:0] ERROR = 3'b110;
  localparam logic [2:0] NONE = 3'b111;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h001;
  localparam logic [11:0] COMMAND = 12'h002;
  localparam logic [11:0] STATUS = 12'h003;
  localparam logic [11:0] OBS_DELAY = 12'h004;
  localparam logic [11:0] LAMBDA = 12'h005;
  localparam logic [11:0] D_INIT = 12'h006;
  localparam logic [11:0] BLOCKS = 12'h007;
  localparam logic [11:0] UPDATE_CYCLES = 12'h008;

  localparam logic [31:0] START = 32'h01;
  localparam logic [31:0] INITIALIZE = 32'h02;
  localparam logic [31:0] CLEAR_BINS = 32'h04;
  localparam logic [31:0] CLEAR_STATUS = 32'h08;
  localparam logic [31:0] ABORT = 32'h10;

  localparam int DONE_BIT = 4;
  localparam int CAPTURE_ERROR_BIT = 5;
  localparam int START_REFUSED_BIT = 6;
  localparam int BIN_OVERFLOW_BIT = 7;
  localparam int ABORTED_BIT = 8;
  localparam int FACTOR_BIT = 9;
  localparam int BINS_BIT = 10;
  localparam int CLEARING_BIT = 11;
  localparam int HALTED_BIT = 12;
  localparam int HELD_BIT = 13;

  localparam logic [31:0] STATUS_RESET = 32'h600;
  localparam logic [31:0] D_INIT_RESET = 32'h0040_0000;
  localparam logic [31:0] LAMBDA_RESET = 32'h0000_FD71;

  localparam int BLOCK = 256;
  localparam int TERMS = 18;
  localparam int WORDS = 171;
  localparam int BINS = 64;
  localparam int MAX_BLOCKS = 4;
  localparam int MAX_CHECKPOINTS = 5;
  localparam int RESET_RING_CYCLES = 8;
  localparam int FIRST_COEFFICIENT = 50916;
  localparam int PHASE_MARGIN = 12;
  // from reference word 0 to the start latency's date of an abort taken in the last cycle of capture
  localparam int CAPTURE_END = 261;

  typedef struct packed {
    logic [2:0] cmd;
    logic [15:0] addr;
    logic [31:0] data;
  } packet_t;

  // ports
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ref_valid = 1'b0;
  logic [15:0] ref_i = '0;
  logic [15:0] ref_q = '0;
  logic obs_valid = 1'b0;
  logic [15:0] obs_i = '0;
  logic [15:0] obs_q = '0;
  logic coef_valid;
  logic [4:0] coef_index;
  logic [15:0] coef_i;
  logic [15:0] coef_q;
  logic ring_in_valid = 1'b0;
  logic [2:0] ring_in_cmd = '0;
  logic [15:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [2:0] ring_out_cmd;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  dpd_adapt dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ref_valid(ref_valid),
    .ref_i(ref_i),
    .ref_q(ref_q),
    .obs_valid(obs_valid),
    .obs_i(obs_i),
    .obs_q(obs_q),
    .coef_valid(coef_valid),
    .coef_index(coef_index),
    .coef_i(coef_i),
    .coef_q(coef_q),
    .ring_in_valid(ring_in_valid),
    .ring_in_cmd(ring_in_cmd),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_cmd(ring_out_cmd),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test = "workload";
  int unsigned seed = 1;
  real core_period = 7.14;
  real ring_period = 25.0;
  real ring_phase;
  int errors = 0;
  int error_limit = 12;
  bit verbose = 1'b0;
  int unsigned random_state;

  // expected results
  logic [31:0] stimulus [0:MAX_BLOCKS*2*BLOCK-1];
  logic [31:0] expected_coefficients [0:MAX_CHECKPOINTS*TERMS-1];
  logic [63:0] expected_bins [0:MAX_CHECKPOINTS*BINS-1];
  logic [7:0] expected_flags [0:MAX_CHECKPOINTS-1];
  logic [47:0] expected_banks [0:MAX_CHECKPOINTS*WORDS-1];
  logic [71:0] bin_history [0:1023];
  logic [71:0] bin_steps [0:BLOCK-1];
  logic [63:0] bank_history [0:8191];

  // bank layout at the design's lane count
  int lanes = 2;
  int lane_words [0:2];
  int lane_first [0:2];
  int slot_row [0:2][0:255];
  int slot_column [0:2][0:255];

  // cycle counts
  longint core_cycle = 0;
  longint ring_cycle = 0;
  realtime ring_edge_time [longint];

  // ring traffic
  packet_t send_queue [$];
  int unsigned send_ids [$];
  int unsigned next_id = 1;
  longint sent_slot [int unsigned];
  packet_t forward_expected [longint];
  packet_t responses [$];
  longint response_slots [$];
  bit ring_checks = 1'b0;
  bit foreign_traffic = 1'b0;
  int forwarded = 0;
  longint ring_reset_slot = 1000000;

  // coefficient port
  bit core_checks = 1'b0;
  logic [4:0] seen_index [$];
  logic [31:0] seen_value [$];
  longint seen_cycle [$];

  // stream driver
  bit counter_stream = 1'b0;
  bit tests_go = 1'b0;
  longint block_start_cycle;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    ring_edge_time[ring_cycle] = $realtime;
  end

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns (%s): %s", $realtime, test, message);
  endtask

  task automatic finish_bench();
    if (responses.size() != 0) begin
      errors++;
      $display("BENCH FAIL: %0d ring responses left unclaimed", responses.size());
    end
    if (errors == 0) begin
      $display("forwarded %0d foreign packets", forwarded);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test);
    end
    $finish;
  endtask

  always @(posedge ring_clk) if (errors >= error_limit) finish_bench();

  // ring driver and monitor: both act at the falling edge, slot s is sampled at rising edge s
  always @(negedge ring_clk) begin
    longint slot;
    packet_t seen;
    slot = ring_cycle + 1;
    seen = '{ring_out_cmd, ring_out_addr, ring_out_data};

    if (!ring_rst_n || slot <= ring_reset_slot + 4) begin
      forward_expected.delete();
    end
    if (ring_checks && !ring_rst_n && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid is not low while ring_rst_n is low");
    end
    if (ring_checks && ring_rst_n) begin
      if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid is unknown");
      end else if (forward_expected.exists(slot)) begin
        if (ring_out_valid !== 1'b1 || seen !== forward_expected[slot]) begin
          fail($sformatf("foreign packet cmd %b addr %h data %h not forwarded in slot %0d (seen valid %b cmd %b addr %h data %h)",
                         forward_expected[slot].cmd, forward_expected[slot].addr, forward_expected[slot].data,
                         slot, ring_out_valid, seen.cmd, seen.addr, seen.data));
        end else begin
          forwarded++;
        end
        forward_expected.delete(slot);
      end else if (ring_out_valid === 1'b1) begin
        if (seen.cmd[2] === 1'b1 && seen.cmd !== NONE && seen.addr[15:12] === NODE) begin
          responses.push_back(seen);
          response_slots.push_back(slot);
        end else begin
          fail($sformatf("unexpected packet cmd %b addr %h data %h in slot %0d", seen.cmd, seen.addr, seen.data, slot));
        end
      end
    end

    if (send_queue.size() != 0) begin
      packet_t packet;
      packet = send_queue.pop_front();
      sent_slot[send_ids.pop_front()] = slot;
      ring_in_valid <= 1'b1;
      ring_in_cmd <= packet.cmd;
      ring_in_addr <= packet.addr;
      ring_in_data <= packet.data;
      if (!owned(packet) && ring_rst_n && slot > ring_reset_slot + 4) forward_expected[slot + 2] = packet;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_cmd <= 3'(random_word());
      ring_in_addr <= 16'(random_word());
      ring_in_data <= random_word();
    end
  end

  function automatic bit owned(packet_t packet);
    return packet.addr[15:12] == NODE && (packet.cmd == READ || packet.cmd == WRITE);
  endfunction

  function automatic packet_t foreign_packet();
    packet_t packet;
    packet.data = random_word();
    packet.addr = 16'(random_word());
    case (random_below(4))
      0: packet.cmd = 3'(random_word());
      1: packet.cmd = 3'(2 + random_below(2));
      2: packet.cmd = 3'(4 + random_below(4));
      default: packet.cmd = 3'(random_below(2));
    endcase
    if (packet.cmd == READ || packet.cmd == WRITE) begin
      if (packet.addr[15:12] == NODE) packet.addr[15:12] = 4'h2 + 4'(random_below(13));
    end
    return packet;
  endfunction

  // foreign packets while the queue is idle
  always @(posedge ring_clk) begin
    if (foreign_traffic && ring_rst_n && send_queue.size() == 0 && random_below(6) == 0) begin
      send_queue.push_back(foreign_packet());
      send_ids.push_back(0);
    end
  end

  task automatic send(input packet_t packet, input bit urgent, output int unsigned id);
    id = next_id;
    next_id++;
    if (urgent) begin
      send_queue.push_front(packet);
      send_ids.push_front(id);
    end else begin
      send_queue.push_back(packet);
      send_ids.push_back(id);
    end
  endtask

  task automatic wait_sent(input int unsigned id, output longint slot);
    int guard;
    guard = 0;
    while (!sent_slot.exists(id)) begin
      @(negedge ring_clk);
      guard++;
      if (guard > 2000) begin
        fail("a ring request was never sent");
        slot = -1;
        return;
      end
    end
    slot = sent_slot[id];
    sent_slot.delete(id);
  endtask

  task automatic wait_response(input logic [15:0] address, input int limit, output logic [2:0] response,
                               output logic [31:0] data, output longint slot);
    int waited;
    waited = 0;
    response = NONE;
    data = '0;
    slot = -1;
    while (waited <= limit) begin
      if (responses.size() != 0) begin
        packet_t packet;
        packet = responses.pop_front();
        slot = response_slots.pop_front();
        if (packet.addr === address) begin
          response = packet.cmd;
          data = packet.data;
          return;
        end
        fail($sformatf("response cmd %b addr %h data %h while waiting for addr %h",
                       packet.cmd, packet.addr, packet.data, address));
      end else begin
        @(negedge ring_clk);
        #1;
        waited++;
      end
    end
    slot = -1;
  endtask

  // ring transfers of the tests are made by one process, which also checks the response
  typedef struct {
    packet_t packet;
    logic [2:0] expected;
  } transfer_t;

  transfer_t transfer_queue [$];
  int unsigned transfers_queued = 0;
  int unsigned transfers_done = 0;
  logic [2:0] result_cmd [0:63];
  logic [31:0] result_data [0:63];
  longint result_sent [0:63];
  longint result_answered [0:63];

  initial begin
    forever begin
      @(posedge ring_clk);
      while (transfer_queue.size() != 0) begin
        transfer_t transfer;
        int unsigned id;
        longint request_slot;
        longint answer_slot;
        longint sent_cycle;
        logic [2:0] response;
        logic [31:0] data;
        transfer = transfer_queue.pop_front();
        send(transfer.packet, 1'b0, id);
        wait_sent(id, request_slot);
        sent_cycle = core_cycle;
        wait_response(transfer.packet.addr, 300, response, data, answer_slot);
        if (response === NONE) begin
          fail($sformatf("no response to cmd %b addr %h", transfer.packet.cmd, transfer.packet.addr));
        end else if (transfer.expected !== NONE && response !== transfer.expected) begin
          fail($sformatf("%s of %h answered %b, expected %b", transfer.packet.cmd == WRITE ? "write" : "read",
                         transfer.packet.addr, response, transfer.expected));
        end else if (transfer.expected === OK && transfer.packet.cmd == WRITE && data !== transfer.packet.data) begin
          fail($sformatf("write of %h answered with data %h, expected %h", transfer.packet.addr, data, transfer.packet.data));
        end
        transfers_done++;
        result_cmd[transfers_done % 64] = response;
        result_data[transfers_done % 64] = data;
        result_sent[transfers_done % 64] = sent_cycle;
        result_answered[transfers_done % 64] = core_cycle;
      end
    end
  end

  // the core cycles at which the request left and the response arrived bracket the access in the core
  task automatic dated_transfer(input logic [2:0] cmd, input logic [11:0] local_address, input logic [31:0] data,
                                input logic [2:0] expected, output logic [2:0] response, output logic [31:0] response_data,
                                output longint sent, output longint answered);
    int unsigned ticket;
    transfer_queue.push_back('{'{cmd, {NODE, local_address}, data}, expected});
    transfers_queued++;
    ticket = transfers_queued;
    while (transfers_done < ticket) @(negedge ring_clk);
    response = result_cmd[ticket % 64];
    response_data = result_data[ticket % 64];
    sent = result_sent[ticket % 64];
    answered = result_answered[ticket % 64];
  endtask

  task automatic transfer(input logic [2:0] cmd, input logic [11:0] local_address, input logic [31:0] data,
                          input logic [2:0] expected, output logic [2:0] response, output logic [31:0] response_data);
    longint sent;
    longint answered;
    dated_transfer(cmd, local_address, data, expected, response, response_data, sent, answered);
  endtask

  task automatic ring_access(input logic [2:0] cmd, input logic [11:0] local_address, input logic [31:0] data,
                             output logic [2:0] response, output logic [31:0] response_data);
    transfer(cmd, local_address, data, NONE, response, response_data);
  endtask

  task automatic expect_access(input logic [2:0] cmd, input logic [11:0] local_address, input logic [31:0] data,
                               input logic [2:0] expected, output logic [31:0] response_data);
    logic [2:0] response;
    transfer(cmd, local_address, data, expected, response, response_data);
  endtask

  task automatic read_register(input logic [11:0] local_address, output logic [31:0] data);
    expect_access(READ, local_address, 32'h0, OK, data);
  endtask

  task automatic write_register(input logic [11:0] local_address, input logic [31:0] data);
    logic [31:0] echo;
    expect_access(WRITE, local_address, data, OK, echo);
  endtask

  task automatic check_register(input logic [11:0] local_address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    read_register(local_address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", local_address, data, expected, mask));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(STATUS, status);
  endtask

  task automatic read_word(input logic [11:0] local_address, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    read_register(local_address, low);
    read_register(local_address | 12'h1, high);
    word = {high, low};
  endtask

  task automatic write_word(input logic [11:0] local_address, input logic [63:0] word);
    write_register(local_address | 12'h1, word[63:32]);
    write_register(local_address, word[31:0]);
  endtask

  function automatic logic [11:0] bin_address(int index);
    return 12'h300 + 12'(2 * index);
  endfunction

  function automatic logic [11:0] bank_address(int lane, int word);
    return 12'h800 + 12'(512 * lane) + 12'(2 * word);
  endfunction

  // bank layout from the stream table of the specification
  task automatic build_layout();
    int rows_a [$];
    int rows_b [$];
    for (int lane = 0; lane < lanes; lane++) begin
      int sequence_a [$];
      int sequence_b [$];
      case (lanes)
        1: begin
          rows_a = '{1, 3, 4, 7, 9, 10, 12, 14, 16};
          rows_b = '{0, 2, 5, 6, 8, 11, 13, 15, 17};
        end
        2: begin
          if (lane == 0) begin
            rows_a = '{0, 6, 11, 12};
            rows_b = '{1, 7, 9, 13, 17};
          end else begin
            rows_a = '{3, 4, 8, 14};
            rows_b = '{2, 5, 10, 15, 16};
          end
        end
        default: begin
          if (lane == 0) begin
            rows_a = '{1, 11, 13};
            rows_b = '{4, 6, 15};
          end else if (lane == 1) begin
            rows_a = '{3, 10, 12};
            rows_b = '{0, 9, 17};
          end else begin
            rows_a = '{5, 7, 14};
            rows_b = '{2, 8, 16};
          end
        end
      endcase
      foreach (rows_a[k]) for (int column = rows_a[k] + 1; column <= TERMS; column++) sequence_a.push_back(32 * rows_a[k] + column);
      foreach (rows_b[k]) for (int column = rows_b[k] + 1; column <= TERMS; column++) sequence_b.push_back(32 * rows_b[k] + column);
      lane_words[lane] = sequence_a.size() + sequence_b.size();
      lane_first[lane] = lane == 0 ? 0 : lane_first[lane - 1] + lane_words[lane - 1];
      for (int address = 0; address < lane_words[lane]; address++) begin
        int code;
        code = address % 2 == 0 ? sequence_a[address / 2] : sequence_b[address / 2];
        slot_row[lane][address] = code / 32;
        slot_column[lane][address] = code % 32;
      end
    end
  endtask

  // stimulus and expected results of the run
  task automatic load_case(input string name);
    string prefix;
    prefix = {"tests/cases/", name};
    foreach (stimulus[k]) stimulus[k] = '0;
    foreach (bin_history[k]) bin_history[k] = '1;
    foreach (bank_history[k]) bank_history[k] = '1;
    if (name != "ring" && name != "reset_both") $readmemh({prefix, "_stimulus.hex"}, stimulus);
    if (name != "ring" && name != "reset_both" && name != "capture") begin
      $readmemh({prefix, "_bins.hex"}, expected_bins);
      $readmemh({prefix, "_flags.hex"}, expected_flags);
    end
    if (name != "ring" && name != "reset_both" && name != "capture" && name != "bins" && name != "bin_limit") begin
      $readmemh({prefix, "_coefficients.hex"}, expected_coefficients);
    end
    if (name == "workload" || name == "borrow" || name == "busy" || name == "halt" || name == "hold_events") begin
      $readmemh($sformatf("%s_banks%0d.hex", prefix, lanes), expected_banks);
    end
    if (name == "borrow") $readmemh({prefix, "_bin_history.hex"}, bin_history);
    if (name == "bins" || name == "hold_events") $readmemh({prefix, "_steps.hex"}, bin_steps);
    if (name == "borrow" || name == "halt" || name == "hold_events") $readmemh($sformatf("%s_bank_history%0d.hex", prefix, lanes), bank_history);
  endtask

  function automatic logic [47:0] expected_bank(int checkpoint, int lane, int word);
    return expected_banks[checkpoint * WORDS + lane_first[lane] + word];
  endfunction

  // coefficient port monitor
  always @(negedge core_clk) begin
    if (core_checks) begin
      if (!core_rst_n && coef_valid !== 1'b0) begin
        fail("coef_valid is not low while core_rst_n is low");
      end else if (core_rst_n && $isunknown(coef_valid)) begin
        fail("coef_valid is unknown");
      end else if (core_rst_n && coef_valid === 1'b1) begin
        seen_index.push_back(coef_index);
        seen_value.push_back({coef_i, coef_q});
        seen_cycle.push_back(core_cycle);
      end
    end
  end

  // stream driver: reference word n in cycle n, observation word n in cycle obs_delay + n
  task automatic drive_block(input int block, input int delay, input int ref_gap, input int ref_gap_length,
                             input int obs_gap, input bit observation_dead, input bit junk);
    int length;
    length = delay + BLOCK;
    for (int cycle = 0; cycle < length + 4; cycle++) begin
      @(negedge core_clk);
      if (cycle == 0) block_start_cycle = core_cycle + 1;
      ref_valid <= 1'b0;
      obs_valid <= 1'b0;
      ref_i <= 16'(random_word());
      ref_q <= 16'(random_word());
      obs_i <= 16'(random_word());
      obs_q <= 16'(random_word());
      if (cycle < BLOCK) begin
        ref_valid <= !(cycle >= ref_gap && cycle < ref_gap + ref_gap_length);
        {ref_i, ref_q} <= stimulus[block * 2 * BLOCK + cycle];
      end else if (junk) begin
        ref_valid <= 1'b1;
      end
      if (cycle >= delay && cycle < length) begin
        obs_valid <= !observation_dead && cycle - delay != obs_gap;
        {obs_i, obs_q} <= stimulus[block * 2 * BLOCK + BLOCK + cycle - delay];
      end else if (junk) begin
        obs_valid <= 1'b1;
      end
    end
    ref_valid <= 1'b0;
    obs_valid <= 1'b0;
  endtask

  // a free-running count on the reference port, for measuring when capture arms
  always @(negedge core_clk) begin
    if (counter_stream) begin
      ref_valid <= 1'b1;
      {ref_i, ref_q} <= 32'(core_cycle + 1);
      obs_valid <= 1'b0;
    end
  end

  task automatic start_block(input logic [31:0] command);
    logic [31:0] status;
    write_register(COMMAND, command);
    read_status(status);
    if (status[2:0] !== 3'd1) fail($sformatf("phase %0d after start, expected capture", status[2:0]));
  endtask

  task automatic wait_coefficients(input int count, input longint limit);
    longint deadline;
    deadline = core_cycle + limit;
    while (seen_index.size() < count && core_cycle < deadline) @(negedge core_clk);
    if (seen_index.size() < count) begin
      fail($sformatf("%0d of %0d coefficients after %0d cycles", seen_index.size(), count, limit));
    end
  endtask

  task automatic check_coefficients(input int checkpoint);
    if (seen_index.size() != TERMS) begin
      fail($sformatf("%0d coefficients sent, expected %0d", seen_index.size(), TERMS));
    end
    for (int k = 0; k < seen_index.size() && k < TERMS; k++) begin
      logic [31:0] expected;
      expected = expected_coefficients[checkpoint * TERMS + k];
      if (seen_index[k] !== 5'(k)) begin
        fail($sformatf("coefficient %0d came with index %0d", k, seen_index[k]));
      end else if (seen_value[k] !== expected) begin
        fail($sformatf("coefficient %0d is (%h, %h) at cycle %0d, expected (%h, %h)", k,
                       seen_value[k][31:16], seen_value[k][15:0], seen_cycle[k], expected[31:16], expected[15:0]));
      end
    end
    seen_index.delete();
    seen_value.delete();
    seen_cycle.delete();
  endtask

  task automatic expect_no_coefficients(string when);
    if (seen_index.size() != 0) begin
      fail($sformatf("%0d coefficients sent %s", seen_index.size(), when));
      seen_index.delete();
      seen_value.delete();
      seen_cycle.delete();
    end
  endtask

  task automatic wait_phase(input int phase, input int polls, output logic [31:0] status);
    for (int k = 0; k < polls; k++) begin
      read_status(status);
      if (status[2:0] == 3'(phase)) return;
    end
    fail($sformatf("phase %0d not reached, status %h", phase, status));
  endtask

  task automatic wait_idle(input int polls, output logic [31:0] status);
    wait_phase(0, polls, status);
  endtask

  // block timing, for blocks without a stall
  int polled_phase [$];
  longint polled_sent [$];
  longint polled_answered [$];

  task automatic poll_phases(input int until_phase);
    for (int k = 0; k < 4000; k++) begin
      logic [2:0] response;
      logic [31:0] status;
      longint sent;
      longint answered;
      dated_transfer(READ, STATUS, 32'h0, OK, response, status, sent, answered);
      polled_phase.push_back(int'(status[2:0]));
      polled_sent.push_back(sent);
      polled_answered.push_back(answered);
      if (status[2:0] == 3'(until_phase)) return;
    end
    fail($sformatf("phase %0d not reached in 4000 polls", until_phase));
  endtask

  task automatic check_block_timing(input int delay);
    longint length;
    if (seen_cycle.size() != 0) begin
      length = seen_cycle[0] - block_start_cycle;
      $display("coefficient 0 left %0d cycles after reference word 0 at obs_delay %0d", length, delay);
      if (lanes == 2 && length != FIRST_COEFFICIENT + delay) begin
        fail($sformatf("coefficient 0 left %0d cycles after reference word 0, expected %0d", length, FIRST_COEFFICIENT + delay));
      end
    end
  endtask

  // Each STATUS read is dated only to its ring transfer, so a phase is accepted if the phase table puts it
  // anywhere in that span. The table's figures are whole phases of work, and the margin covers the few
  // cycles by which the register's boundaries differ from their sums.
  task automatic check_phases(input int delay);
    longint phase_end [6];
    int count [6];
    int previous;
    phase_end[0] = -64'sd1 <<< 40;
    phase_end[1] = BLOCK + delay;
    phase_end[2] = phase_end[1] + 527;
    phase_end[3] = phase_end[2] + 430;
    phase_end[4] = phase_end[3] + (BLOCK - 5) * 198 + 8;
    phase_end[5] = phase_end[4] + 23;
    foreach (count[p]) count[p] = 0;
    previous = 1;
    if (lanes == 2) begin
      foreach (polled_phase[k]) begin
        int phase;
        longint first;
        longint last;
        longint low;
        longint high;
        phase = polled_phase[k];
        first = polled_sent[k] - block_start_cycle - PHASE_MARGIN;
        last = polled_answered[k] - block_start_cycle + PHASE_MARGIN;
        low = phase == 0 ? phase_end[5] : phase_end[phase - 1];
        high = phase == 0 || phase > 5 ? 64'sd1 <<< 40 : phase_end[phase];
        if (phase > 5 || first >= high || last < low) begin
          fail($sformatf("phase %0d read between cycles %0d and %0d after reference word 0, the table gives it %0d to %0d",
                         phase, first + PHASE_MARGIN, last - PHASE_MARGIN, low, high));
        end else if (previous == 0 || (phase != 0 && phase < previous)) begin
          fail($sformatf("phase %0d read after phase %0d", phase, previous));
        end else begin
          count[phase]++;
        end
        previous = phase;
      end
      $display("phases read: capture %0d, binning %0d, prologue %0d, update %0d, coefficients %0d, idle %0d",
               count[1], count[2], count[3], count[4], count[5], count[0]);
      if (count[1] == 0 || count[2] == 0 || count[3] == 0 || count[4] == 0 || count[0] == 0) fail("a phase of the block was never read");
    end
    polled_phase.delete();
    polled_sent.delete();
    polled_answered.delete();
  endtask

  task automatic check_bins(input int checkpoint, input int first, input int last);
    for (int index = first; index <= last; index++) begin
      logic [63:0] word;
      read_word(bin_address(index), word);
      if (word !== expected_bins[checkpoint * BINS + index]) begin
        fail($sformatf("bin %0d is %h (count %0d), expected %h (count %0d)", index, word, word[11:0],
                       expected_bins[checkpoint * BINS + index], expected_bins[checkpoint * BINS + index][11:0]));
      end
    end
  endtask

  // number of leading pairs of a block that turn a checkpoint into the bins read, or -1
  task automatic match_bin_steps(input int checkpoint, output int pairs);
    logic [63:0] seen [BINS];
    logic [63:0] expected [BINS];
    int differ;
    differ = 0;
    for (int index = 0; index < BINS; index++) begin
      read_word(bin_address(index), seen[index]);
      expected[index] = expected_bins[checkpoint * BINS + index];
      if (seen[index] !== expected[index]) differ++;
    end
    pairs = differ == 0 ? 0 : -1;
    for (int pair = 0; pair < BLOCK && pairs < 0; pair++) begin
      int index;
      index = int'(bin_steps[pair][71:64]);
      if (seen[index] !== expected[index]) differ--;
      expected[index] = bin_steps[pair][63:0];
      if (seen[index] !== expected[index]) differ++;
      if (differ == 0) pairs = pair + 1;
    end
  endtask

  task automatic check_bank_word(input int checkpoint, input int lane, input int word);
    logic [63:0] value;
    read_word(bank_address(lane, word), value);
    if (value !== {16'h0, expected_bank(checkpoint, lane, word)}) begin
      fail($sformatf("lane %0d word %0d (row %0d column %0d) is %h, expected %h", lane, word,
                     slot_row[lane][word], slot_column[lane][word], value, expected_bank(checkpoint, lane, word)));
    end
  endtask

  task automatic check_banks(input int checkpoint);
    for (int lane = 0; lane < lanes; lane++) begin
      for (int word = 0; word < lane_words[lane]; word++) check_bank_word(checkpoint, lane, word);
    end
  endtask

  task automatic check_buffer(input bit observation, input int block, input int word);
    logic [31:0] data;
    read_register((observation ? 12'h200 : 12'h100) + 12'(word), data);
    if (data !== stimulus[block * 2 * BLOCK + (observation ? BLOCK : 0) + word]) begin
      fail($sformatf("%s buffer word %0d reads %h, expected %h", observation ? "observation" : "reference",
                     word, data, stimulus[block * 2 * BLOCK + (observation ? BLOCK : 0) + word]));
    end
  endtask

  function automatic bit in_bin_history(int index, logic [63:0] word);
    foreach (bin_history[k]) begin
      if (bin_history[k][71:64] == 8'hFF) return 1'b0;
      if (bin_history[k] == {8'(index), word}) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit in_bank_history(int lane, int word, logic [47:0] value);
    foreach (bank_history[k]) begin
      if (bank_history[k][63:60] == 4'hF) return 1'b0;
      if (bank_history[k] == {4'(lane), 12'(word), value}) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int sampled_word(int lane, int choice);
    int count;
    count = lane_words[lane];
    case (choice)
      0: return 0;
      1: return 1;
      2: return count / 2;
      3: return count - 2;
      default: return count - 1;
    endcase
  endfunction

  function automatic int weight_word(int lane, int row);
    for (int word = 0; word < lane_words[lane]; word++) begin
      if (slot_row[lane][word] == row && slot_column[lane][word] == TERMS) return word;
    end
    return -1;
  endfunction

  // resets
  task automatic wait_ring_first_half();
    @(posedge ring_clk);
    #(ring_period * (0.05 + 0.4 * real'(random_below(1000)) / 1000.0));
  endtask

  task automatic assert_resets(input bit core, input bit ring);
    if (ring) ring_reset_slot = ring_cycle + 1000000;
    if (core) core_rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
  endtask

  task automatic release_resets(input bit core, input bit ring);
    if (core) core_rst_n = 1'b1;
    if (ring) begin
      ring_rst_n = 1'b1;
      ring_reset_slot = ring_cycle + 1;
    end
  endtask

  // a ring request in the first cycle after a ring reset ends must be ignored, the ring then recovers
  task automatic first_access_after_reset();
    int unsigned id;
    longint slot;
    longint answer_slot;
    logic [2:0] response;
    logic [31:0] data;
    packet_t packet;
    packet = '{READ, {NODE, ID}, 32'h0};
    send(packet, 1'b1, id);
    wait_sent(id, slot);
    wait_response(packet.addr, 30, response, data, answer_slot);
    if (response !== NONE) fail($sformatf("request in the first cycle after ring reset was answered %b", response));
    recover_ring("after a ring reset");
  endtask

  task automatic reset_pulse(input bit core, input bit ring);
    wait_ring_first_half();
    assert_resets(core, ring);
    #(RESET_RING_CYCLES * ring_period);
    release_resets(core, ring);
  endtask

  // both resets are low from time zero, so the design leaves its random start state only through them
  task automatic power_up_sequence();
    fork
      begin
        @(posedge core_clk);
        @(posedge ring_clk);
        #1;
        core_checks = 1'b1;
        ring_checks = 1'b1;
      end
    join_none
    #(RESET_RING_CYCLES * ring_period - $realtime);
    release_resets(1'b1, 1'b1);
    first_access_after_reset();
  endtask

  task automatic check_reset_registers();
    logic [31:0] id_value;
    read_register(ID, id_value);
    if (id_value[31:8] !== 24'hD9DA_01 || id_value[7:0] != 8'(lanes)) fail($sformatf("ID reads %h", id_value));
    check_register(CONTROL, 32'h0, '1);
    check_register(COMMAND, 32'h0, '1);
    check_register(STATUS, STATUS_RESET, '1);
    check_register(OBS_DELAY, 32'h0, '1);
    check_register(LAMBDA, LAMBDA_RESET, '1);
    check_register(D_INIT, D_INIT_RESET, '1);
    check_register(BLOCKS, 32'h0, '1);
    check_register(UPDATE_CYCLES, 32'h0, '1);
  endtask

  task automatic read_lanes();
    logic [31:0] id_value;
    read_register(ID, id_value);
    if (id_value[31:8] !== 24'hD9DA_01 || id_value[7:0] < 1 || id_value[7:0] > 3) begin
      fail($sformatf("ID reads %h", id_value));
    end else begin
      lanes = id_value[7:0];
    end
    build_layout();
    load_case(test == "hold_coefficients" ? "borrow" : test == "held_status" ? "workload" : test);
  endtask

  // workload: two blocks back to back, then the bins and both banks
  task automatic run_workload();
    logic [31:0] status;
    logic [31:0] cycles;
    int limit;
    check_reset_registers();
    foreign_traffic = 1'b1;
    for (int block = 0; block < 2; block++) begin
      start_block(START);
      fork
        drive_block(block, 0, -1, 0, -1, 1'b0, 1'b0);
        begin
          poll_phases(4);
          if (block == 0) write_register(LAMBDA, 32'h0000_FE00);
          poll_phases(0);
        end
      join
      wait_coefficients(TERMS, 60000);
      check_block_timing(0);
      check_phases(0);
      check_coefficients(block);
    end
    read_status(status);
    if (status !== 32'h010) fail($sformatf("status %h after two blocks, expected 010", status));
    check_register(BLOCKS, 32'd2, '1);
    read_register(UPDATE_CYCLES, cycles);
    limit = 378 / lanes + 24;
    $display("FIGURE update_cycles %0d", cycles);
    if (cycles > limit || cycles == 0) fail($sformatf("longest update took %0d cycles, limit %0d", cycles, limit));
    check_bins(0, 0, BINS - 1);
    check_banks(0);
    foreign_traffic = 1'b0;
  endtask

  // borrowed reads of every memory during capture, binning, updates and a halt
  task automatic run_borrow();
    logic [31:0] status;
    logic [31:0] data;
    logic [2:0] response;
    logic [63:0] value;
    logic [63:0] first_value;
    int bank_reads;
    int bin_reads;
    int buffer_reads;
    int halted_reads;
    longint capture_end;
    longint binning_end;
    bank_reads = 0;
    bin_reads = 0;
    buffer_reads = 0;
    halted_reads = 0;
    write_register(OBS_DELAY, 32'd40);
    foreign_traffic = 1'b1;
    start_block(START);
    fork
      drive_block(0, 40, -1, 0, -1, 1'b0, 1'b0);
      begin
        @(negedge core_clk);
        capture_end = block_start_cycle + 40 + BLOCK;
        binning_end = capture_end + 520;

        // capture buffers refuse every access during capture
        for (int k = 0; k < 3; k++) begin
          ring_access(READ, k == 1 ? 12'h2FF : 12'h100 + 12'(k), 32'h0, response, data);
          if (core_cycle < capture_end - 4 && response !== BUSY) begin
            fail($sformatf("capture buffer read answered %b during capture", response));
          end
        end
        while (core_cycle < capture_end + 10) @(negedge core_clk);

        // bin memory and capture buffers while binning. The reference buffer is read most, because binning
        // uses each reference word in two cycles and a borrowed read between them must not replace it.
        while (core_cycle < binning_end + 80) begin
          int index;
          index = random_below(BINS);
          read_word(bin_address(index), value);
          bin_reads++;
          if (!in_bin_history(index, value)) fail($sformatf("bin %0d read %h during binning, a value it never held", index, value));
          check_buffer(1'b0, 0, random_below(BLOCK));
          check_buffer(random_below(2), 0, random_below(BLOCK));
          buffer_reads += 2;
        end
      end
    join

    // banks during updates, with one halt
    wait_phase(4, 40, status);
    for (int k = 0; seen_index.size() == 0 && k < 400; k++) begin
      int lane;
      int word;
      lane = random_below(lanes);
      word = sampled_word(lane, random_below(5));
      if (k == 60) begin
        write_register(CONTROL, 32'h1);
        read_status(status);
        if (status[2:0] !== 3'd4 || status[HALTED_BIT] !== 1'b1) fail($sformatf("status %h after halt in update", status));
        read_word(bank_address(lane, word), first_value);
        for (int repeat_read = 0; repeat_read < 6; repeat_read++) begin
          int other_lane;
          int other_word;
          other_lane = random_below(lanes);
          other_word = sampled_word(other_lane, random_below(5));
          read_word(bank_address(other_lane, other_word), value);
          if (!in_bank_history(other_lane, other_word, value[47:0]) || value[63:48] !== 16'h0) begin
            fail($sformatf("lane %0d word %0d read %h while halted, a value it never held", other_lane, other_word, value));
          end
          check_buffer(random_below(2), 0, random_below(BLOCK));
          begin
            int index;
            index = random_below(BINS);
            check_bins(0, index, index);
          end
          halted_reads += 3;
        end
        read_word(bank_address(lane, word), value);
        if (value !== first_value) fail($sformatf("lane %0d word %0d read %h and then %h while halted", lane, word, first_value, value));
        read_status(status);
        if (status[2:0] !== 3'd4 || status[HALTED_BIT] !== 1'b1) fail($sformatf("status %h while halted", status));
        write_register(CONTROL, 32'h0);
      end
      read_word(bank_address(lane, word), value);
      if (seen_index.size() == 0) begin
        bank_reads++;
        if (!in_bank_history(lane, word, value[47:0]) || value[63:48] !== 16'h0) begin
          fail($sformatf("lane %0d word %0d read %h during updates, a value it never held", lane, word, value));
        end
      end
      case (random_below(3))
        0: begin
          check_buffer(random_below(2), 0, random_below(BLOCK));
          buffer_reads++;
        end
        1: begin
          int index;
          index = random_below(BINS);
          check_bins(0, index, index);
          bin_reads++;
        end
        default: ;
      endcase
    end
    $display("borrowed reads: %0d bank, %0d bin, %0d buffer, %0d while halted", bank_reads, bin_reads, buffer_reads, halted_reads);
    if (bank_reads < 50) fail("too few bank reads landed during updates");
    wait_coefficients(TERMS, 60000);
    check_coefficients(0);
    foreign_traffic = 1'b0;
    read_status(status);
    if (status !== 32'h010) fail($sformatf("status %h after the block, expected 010", status));
    check_bins(0, 0, BINS - 1);
    check_banks(0);
  endtask

  // writes, clears and starts in every phase of a block
  task automatic bracket_phase(input int phase, input bit allow_next, string what);
    logic [31:0] status;
    read_status(status);
    if (status[2:0] != 3'(phase) && !(allow_next && status[2:0] == 3'(phase + 1))) begin
      fail($sformatf("%s: status %h, expected phase %0d", what, status, phase));
    end
  endtask

  // a bin that no sample of a block falls into
  function automatic int unused_bin(int block);
    bit used [BINS];
    for (int n = 0; n < BLOCK; n++) begin
      logic signed [15:0] real_part;
      logic signed [15:0] imag_part;
      longint power;
      {real_part, imag_part} = stimulus[block * 2 * BLOCK + n];
      power = longint'(real_part) * real_part + longint'(imag_part) * imag_part;
      if (power > (64'sd1 << 30) - 1) power = (64'sd1 << 30) - 1;
      used[int'(power >> 24)] = 1'b1;
    end
    for (int index = BINS - 1; index >= 0; index--) if (!used[index]) return index;
    return -1;
  endfunction

  // one aborted block whose capture ends near a bin write, with reference word 0 sent lead core cycles
  // before the first core edge after the write's ring slot
  task automatic bin_write_at_capture_end(input int lead, input int bin, input logic [63:0] word, output logic [2:0] response);
    int unsigned id;
    longint target_slot;
    longint first_edge;
    logic [31:0] data;
    logic [31:0] status;

    // a read of another bin first, so that no address of an earlier access matches the write's
    read_register(bin_address((bin + 1) % BINS), data);
    start_block(START);
    write_register(bin_address(bin) | 12'h1, word[63:32]);
    @(posedge ring_clk);
    #1;
    target_slot = ring_cycle + 110;
    first_edge = longint'($floor((ring_edge_time[ring_cycle] + real'(target_slot - ring_cycle) * ring_period) / core_period + 0.5)) + 1;
    fork
      begin
        while (core_cycle < first_edge - lead - 2) @(negedge core_clk);
        drive_block(0, 0, -1, 0, -1, 1'b0, 1'b0);
        if (block_start_cycle != first_edge - lead) fail($sformatf("stream started at cycle %0d, aimed at %0d", block_start_cycle, first_edge - lead));
      end
      begin
        packet_t packet;
        longint slot;
        longint answer_slot;
        while (ring_cycle < target_slot - 1) begin
          @(posedge ring_clk);
          #1;
        end
        packet = '{WRITE, {NODE, bin_address(bin)}, word[31:0]};
        send(packet, 1'b1, id);
        wait_sent(id, slot);
        if (slot != target_slot) fail($sformatf("bin write sent in slot %0d, aimed at %0d", slot, target_slot));
        wait_response(packet.addr, 300, response, data, answer_slot);
        if (response !== OK && response !== BUSY) fail($sformatf("bin write at the capture end answered %b", response));
      end
    join
    write_register(COMMAND, ABORT);
    read_status(status);
    if (status[2:0] !== 3'd0 || status[ABORTED_BIT] !== 1'b1) fail($sformatf("status %h after abort", status));
    write_register(COMMAND, CLEAR_STATUS);
  endtask

  task automatic probe_capture_end(input int lead, input int bin, inout logic [63:0] held, output logic [2:0] response);
    logic [63:0] word;
    logic [63:0] value;
    word = {8'hB0, 24'(lead), random_word()};
    bin_write_at_capture_end(lead, bin, word, response);
    if (response === OK) held = word;
    read_word(bin_address(bin), value);
    if (value !== held) fail($sformatf("bin %0d reads %h after a write at lead %0d answered %b, expected %h", bin, value, lead, response, held));
  endtask

  task automatic run_busy();
    logic [31:0] status;
    logic [31:0] data;
    logic [63:0] value;
    logic [63:0] bin_value;
    int lane_word;

    // bin writes around the end of capture, bisected down to the last cycle in which one is still taken.
    // A taken write must land whole at its address even though binning starts while it is performed.
    begin
      int bin;
      int low;
      int high;
      logic [63:0] held;
      logic [2:0] response;
      bin = unused_bin(0);
      if (bin < 0) fail("every bin is used by the block, none is left for the writes");
      held = 64'h0;
      low = 200;
      high = 300;
      write_register(OBS_DELAY, 32'd0);
      probe_capture_end(low, bin, held, response);
      if (response !== OK) fail($sformatf("bin write aimed at lead %0d, well inside capture, answered %b", low, response));
      probe_capture_end(high, bin, held, response);
      if (response !== BUSY) fail($sformatf("bin write aimed at lead %0d, well inside binning, answered %b", high, response));
      while (high - low > 1) begin
        int lead;
        lead = (low + high) / 2;
        probe_capture_end(lead, bin, held, response);
        if (response === OK) low = lead;
        else high = lead;
      end
      $display("bin writes at the end of capture taken up to lead %0d", low);
    end
    write_register(OBS_DELAY, 32'd200);
    start_block(START);
    fork
      drive_block(0, 200, -1, 0, -1, 1'b0, 1'b0);
      begin
        longint capture_end;
        @(negedge core_clk);
        capture_end = block_start_cycle + 200 + BLOCK;

        // capture
        bracket_phase(1, 1'b0, "capture");
        expect_access(WRITE, bank_address(0, 0) | 12'h1, 32'h0000_00AB, OK, data);
        expect_access(WRITE, bank_address(0, 0), 32'h1234_5678, BUSY, data);
        expect_access(WRITE, 12'h205, 32'hDEAD_BEEF, BUSY, data);
        expect_access(READ, 12'h10A, 32'h0, BUSY, data);
        expect_access(WRITE, COMMAND, START, BUSY, data);
        read_status(status);
        if (status[2:0] !== 3'd1 || status[START_REFUSED_BIT] !== 1'b1) fail($sformatf("status %h after refused start in capture", status));
        while (core_cycle < capture_end + 12) @(negedge core_clk);

        // binning
        bracket_phase(2, 1'b0, "binning");
        expect_access(WRITE, bin_address(12) | 12'h1, 32'h5555_AAAA, OK, data);
        expect_access(WRITE, bin_address(12), 32'hAAAA_5555, BUSY, data);
        expect_access(WRITE, COMMAND, CLEAR_BINS, BUSY, data);
        expect_access(WRITE, bank_address(0, 32), 32'h0BAD_F00D, BUSY, data);
        expect_access(WRITE, 12'h100, 32'h0BAD_F00D, BUSY, data);
        check_buffer(1'b0, 0, 240);
        bracket_phase(2, 1'b0, "binning");
        while (core_cycle < capture_end + 520 + 6) @(negedge core_clk);
      end
    join

    // prologue: bank writes refused, a bin clear is taken
    bracket_phase(3, 1'b0, "prologue");
    expect_access(WRITE, bank_address(lanes - 1, 3), 32'h0BAD_F00D, BUSY, data);
    expect_access(WRITE, COMMAND, CLEAR_BINS, OK, data);
    bracket_phase(3, 1'b1, "prologue");

    // updates: bank and buffer writes refused, a bin write is taken
    wait_phase(4, 40, status);
    if (status[CLEARING_BIT] !== 1'b0) fail($sformatf("status %h, bins still clearing in the updates", status));
    lane_word = lane_words[0] - 1;
    expect_access(WRITE, bank_address(0, lane_word) | 12'h1, 32'h0000_0077, OK, data);
    expect_access(WRITE, bank_address(0, lane_word), 32'h7777_7777, BUSY, data);
    expect_access(WRITE, 12'h2FF, 32'h0BAD_F00D, BUSY, data);
    expect_access(WRITE, COMMAND, START | INITIALIZE, BUSY, data);
    check_buffer(1'b1, 0, 255);
    bin_value = expected_bins[9];
    write_word(bin_address(9), bin_value);
    check_bins(0, 9, 9);
    check_bins(0, 10, 10);
    write_register(LAMBDA, 32'h0000_1234);
    write_register(D_INIT, 32'h0020_0000);
    bracket_phase(4, 1'b0, "updates");

    wait_coefficients(TERMS, 60000);
    check_coefficients(0);
    read_status(status);
    if (status !== 32'h050) fail($sformatf("status %h after the block, expected 050", status));
    check_register(LAMBDA, 32'h0000_1234, '1);
    check_register(D_INIT, 32'h0020_0000, '1);
    check_bins(0, 0, BINS - 1);
    check_bank_word(0, 0, 0);
    check_bank_word(0, 0, 32);
    check_bank_word(0, lanes - 1, 3);
    check_bank_word(0, 0, lane_word);
    check_buffer(1'b1, 0, 5);
    check_buffer(1'b1, 0, 255);
    check_buffer(1'b0, 0, 0);
    check_buffer(1'b0, 0, 10);
  endtask

  // halt in the coefficient write-out, aimed from a measured start latency and block length
  task automatic run_halt();
    logic [31:0] status;
    logic [31:0] data;
    logic [63:0] value;
    int unsigned id;
    longint request_slot;
    longint armed_cycle;
    realtime latency;
    longint block_length;
    int before_halt;

    // a dead observation stream ends capture; the first captured reference word dates the start
    write_register(OBS_DELAY, 32'd80);
    counter_stream = 1'b1;
    begin
      packet_t packet;
      logic [2:0] response;
      longint answer_slot;
      packet = '{WRITE, {NODE, COMMAND}, START};
      send(packet, 1'b0, id);
      wait_sent(id, request_slot);
      wait_response(packet.addr, 300, response, data, answer_slot);
      if (response !== OK) fail($sformatf("start answered %b", response));
    end
    wait_idle(20, status);
    counter_stream = 1'b0;
    @(negedge core_clk);
    ref_valid <= 1'b0;
    if (status[CAPTURE_ERROR_BIT] !== 1'b1 || status[DONE_BIT] !== 1'b0) fail($sformatf("status %h after a dead observation stream", status));
    read_register(12'h100, data);
    armed_cycle = longint'(data);
    for (int word = 1; word < 8; word++) begin
      read_register(12'h100 + 12'(word), data);
      if (data !== 32'(armed_cycle + word)) fail($sformatf("reference word %0d is %h, expected %h", word, data, 32'(armed_cycle + word)));
    end
    latency = core_period / 2.0 + real'(armed_cycle - 1) * core_period - ring_edge_time[request_slot];
    $display("start took effect %0.1f ns after its request", latency);
    if (latency < 0.0 || latency > 40.0 * ring_period) fail("reference word 0 does not date the start");
    expect_no_coefficients("after a capture error");
    write_register(COMMAND, CLEAR_STATUS);
    check_register(STATUS, 32'h0, 32'h1FF);
    check_register(BLOCKS, 32'h0, '1);

    // first block measures the block length
    write_register(OBS_DELAY, 32'd255);
    start_block(START);
    fork
      drive_block(0, 255, -1, 0, -1, 1'b0, 1'b1);
      poll_phases(0);
    join
    wait_coefficients(TERMS, 60000);
    block_length = seen_cycle[0] - block_start_cycle;
    check_block_timing(255);
    check_phases(255);
    check_coefficients(0);

    // second block, initialized again, halted once in mid-update and once near the middle of its write-out
    start_block(START | INITIALIZE);
    drive_block(1, 255, -1, 0, -1, 1'b0, 1'b1);
    wait_phase(4, 40, status);
    while (core_cycle < block_start_cycle + 20000) @(negedge core_clk);
    begin
      int unsigned halt_id;
      longint halt_slot;
      longint release_slot;
      packet_t packet;
      logic [2:0] response;
      longint answer_slot;
      packet = '{WRITE, {NODE, CONTROL}, 32'h1};
      send(packet, 1'b1, halt_id);
      wait_sent(halt_id, halt_slot);
      wait_response(packet.addr, 300, response, data, answer_slot);
      if (response !== OK) fail($sformatf("halt answered %b", response));
      read_status(status);
      if (status[2:0] !== 3'd4 || status[HALTED_BIT] !== 1'b1) fail($sformatf("status %h after halt in mid-update", status));
      for (int lane = 0; lane < lanes; lane++) begin
        for (int choice = 0; choice < 5; choice++) begin
          int word;
          logic [63:0] again;
          word = sampled_word(lane, choice);
          read_word(bank_address(lane, word), value);
          if (!in_bank_history(lane, word, value[47:0]) || value[63:48] !== 16'h0) begin
            fail($sformatf("lane %0d word %0d read %h while halted, a value it never held", lane, word, value));
          end
          check_buffer(choice % 2, 1, random_below(BLOCK));
          read_word(bank_address(lane, word), again);
          if (again !== value) fail($sformatf("lane %0d word %0d read %h and then %h while halted", lane, word, value, again));
        end
      end
      read_status(status);
      if (status[2:0] !== 3'd4 || status[HALTED_BIT] !== 1'b1) fail($sformatf("status %h while halted in mid-update", status));
      packet = '{WRITE, {NODE, CONTROL}, 32'h0};
      send(packet, 1'b1, halt_id);
      wait_sent(halt_id, release_slot);
      wait_response(packet.addr, 300, response, data, answer_slot);
      if (response !== OK) fail($sformatf("release answered %b", response));
      block_length += longint'((ring_edge_time[release_slot] - ring_edge_time[halt_slot]) / core_period + 0.5);
    end
    begin
      realtime target;
      packet_t packet;
      target = core_period / 2.0 + real'(block_start_cycle + block_length + 11 - 1) * core_period - latency;
      while ($realtime + ring_period * 1.5 < target) @(posedge ring_clk);
      packet = '{WRITE, {NODE, CONTROL}, 32'h1};
      send(packet, 1'b1, id);
      wait_sent(id, request_slot);
    end
    begin
      logic [2:0] response;
      longint answer_slot;
      wait_response({NODE, CONTROL}, 60000, response, data, answer_slot);
      if (response !== OK) fail($sformatf("halt answered %b", response));
    end
    read_status(status);
    before_halt = seen_index.size();
    $display("halt landed after %0d coefficients", before_halt);
    if (before_halt == 0 || before_halt >= TERMS) fail($sformatf("halt landed after %0d coefficients, not inside the write-out", before_halt));
    if (status[2:0] !== 3'd5 || status[HALTED_BIT] !== 1'b1) fail($sformatf("status %h while halted in the write-out", status));

    // every weight and some factor words while the write-out waits
    for (int row = 0; row < TERMS; row++) begin
      for (int lane = 0; lane < lanes; lane++) begin
        int word;
        word = weight_word(lane, row);
        if (word >= 0) check_bank_word(0, lane, word);
      end
    end
    check_bank_word(0, 0, 0);
    check_bank_word(0, lanes - 1, lane_words[lanes - 1] - 2);
    expect_access(WRITE, bank_address(0, 1) | 12'h1, 32'h0000_0011, OK, data);
    expect_access(WRITE, bank_address(0, 1), 32'h2222_2222, BUSY, data);
    expect_access(WRITE, 12'h1FF, 32'h3333_3333, BUSY, data);
    expect_access(WRITE, COMMAND, START, BUSY, data);
    read_status(status);
    if (status[2:0] !== 3'd5 || status[HALTED_BIT] !== 1'b1 || status[START_REFUSED_BIT] !== 1'b1) begin
      fail($sformatf("status %h while halted in the write-out", status));
    end
    if (seen_index.size() != before_halt) fail($sformatf("%0d coefficients sent while halted", seen_index.size() - before_halt));
    write_register(CONTROL, 32'h0);
    wait_coefficients(TERMS, 2000);
    check_coefficients(1);
    read_status(status);
    if (status !== 32'h050) fail($sformatf("status %h after the block, expected 050", status));
    check_register(BLOCKS, 32'd2, '1);
    check_bank_word(0, 0, 1);
    check_bins(0, 0, BINS - 1);
    halted_commands();
  endtask

  // starts and aborts written while halted and idle: a start that follows the abort arms the capture when
  // the halt clears and runs from an initialized factor, a start that the abort follows is dropped
  task automatic halted_commands();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] blocks;
    string what;
    read_register(BLOCKS, blocks);
    for (int single = 0; single < 2; single++) begin
      what = single ? "abort with start in one write while halted" : "abort, then start, while halted";
      write_register(COMMAND, CLEAR_STATUS);
      write_register(CONTROL, 32'h1);
      if (single) begin
        expect_access(WRITE, COMMAND, ABORT | START, OK, data);
      end else begin
        expect_access(WRITE, COMMAND, ABORT, OK, data);
        expect_access(WRITE, COMMAND, START, OK, data);
      end
      check_status(32'h1100, '1, {what, ", still halted"});
      write_register(CONTROL, 32'h0);
      check_status(32'h0301, '1, {what, ", halt cleared"});
      drive_block(1, 255, -1, 0, -1, 1'b0, 1'b1);
      wait_coefficients(TERMS, coefficient_start(255) + 1000);
      check_coefficients(1);
      wait_idle(40, status);
      if (status !== 32'h0110) fail($sformatf("%s: status %h after the block, expected 0110", what, status));
      blocks++;
      expect_blocks(blocks, what);
      for (int lane = 0; lane < lanes; lane++) begin
        for (int choice = 0; choice < 5; choice++) check_bank_word(0, lane, sampled_word(lane, choice));
      end
    end

    what = "start, then abort, while halted";
    write_register(COMMAND, CLEAR_STATUS);
    write_register(CONTROL, 32'h1);
    expect_access(WRITE, COMMAND, START, OK, data);
    expect_access(WRITE, COMMAND, ABORT, OK, data);
    check_status(32'h1100, '1, {what, ", still halted"});
    write_register(CONTROL, 32'h0);
    check_status(32'h0300, '1, {what, ", halt cleared"});
    drive_block(0, 255, -1, 0, -1, 1'b0, 1'b1);
    repeat (100) @(negedge core_clk);
    check_status(32'h0300, '1, {what, ", after the streams"});
    for (int word = 0; word < 4; word++) check_buffer(1'b0, 1, word);
    expect_no_coefficients(what);
    expect_blocks(blocks, what);
  endtask

  // collects every response for a while, for the outcomes around a reset
  task automatic collect_responses(input int cycles, ref packet_t packets [$], ref longint slots [$]);
    repeat (cycles) begin
      @(negedge ring_clk);
      #1;
      while (responses.size() != 0) begin
        packets.push_back(responses.pop_front());
        slots.push_back(response_slots.pop_front());
      end
    end
  endtask

  // one reset at a chosen ring cycle of a transfer; kind 0 writes D_INIT, 1 reads it, 2 reads a buffer word
  logic [31:0] d_init_now = D_INIT_RESET;
  int sweep_ok = 0;
  int sweep_error = 0;
  int sweep_lost = 0;
  logic [31:0] buffer_word_now;

  task automatic reset_in_transfer(input bit core, input bit ring, input int offset, input int kind);
    packet_t packet;
    packet_t probe;
    packet_t packets [$];
    longint slots [$];
    int unsigned id;
    longint request_slot;
    longint first_slot;
    longint probe_slot;
    longint assert_slot;
    realtime assert_time;
    logic [31:0] new_value;
    logic [31:0] expected_data;
    logic [31:0] data;
    logic [2:0] response;
    int answers;
    bit answered_ok;
    string name;
    name = $sformatf("%s reset %0d ring cycles into a %s", core && ring ? "both" : core ? "core" : "ring", offset,
                     kind == 0 ? "register write" : kind == 1 ? "register read" : "buffer read");
    new_value = random_word() | 32'h0100_0001;
    case (kind)
      0: begin
        packet = '{WRITE, {NODE, D_INIT}, new_value};
        expected_data = new_value;
      end
      1: begin
        packet = '{READ, {NODE, D_INIT}, 32'h0};
        expected_data = d_init_now;
      end
      default: begin
        packet = '{READ, {NODE, 12'h133}, 32'h0};
        expected_data = buffer_word_now;
      end
    endcase

    send(packet, 1'b1, id);
    wait_sent(id, request_slot);
    while (ring_cycle < request_slot + offset) @(posedge ring_clk);
    #(ring_period * (0.05 + 0.4 * real'(random_below(1000)) / 1000.0));
    assert_slot = ring_cycle;
    assert_time = $realtime;
    assert_resets(core, ring);

    // a request and a foreign packet in the middle of the reset
    repeat (5) @(posedge ring_clk);
    probe = '{READ, {NODE, LAMBDA}, 32'h0};
    send(probe, 1'b1, id);
    wait_sent(id, probe_slot);
    begin
      packet_t other;
      int unsigned other_id;
      longint other_slot;
      other = '{READ, 16'h7003, random_word()};
      send(other, 1'b1, other_id);
      wait_sent(other_id, other_slot);
    end
    #(assert_time + RESET_RING_CYCLES * ring_period - $realtime);
    release_resets(core, ring);

    begin
      packet_t first;
      first = '{READ, {NODE, ID}, 32'h0};
      send(first, 1'b1, id);
      wait_sent(id, first_slot);
    end
    collect_responses(30, packets, slots);

    answers = 0;
    answered_ok = 1'b0;
    foreach (packets[k]) begin
      if (packets[k].addr == packet.addr) begin
        answers++;
        if (packets[k].cmd == OK) begin
          answered_ok = 1'b1;
          if (packets[k].data !== expected_data) fail($sformatf("%s: answered ok with data %h, expected %h", name, packets[k].data, expected_data));
        end
        if (ring && slots[k] > assert_slot) fail($sformatf("%s: answered %b in slot %0d, after the reset", name, packets[k].cmd, slots[k]));

        // an acknowledge that crossed before the node's synchronizer showed the core reset may still answer ok
        if (!ring && packets[k].cmd == OK && slots[k] > assert_slot + 4) begin
          fail($sformatf("%s: answered ok in slot %0d, %0d slots after the core reset", name, slots[k], slots[k] - assert_slot));
        end
        if (packets[k].cmd != OK && !(core && !ring && packets[k].cmd == ERROR)) fail($sformatf("%s: answered %b", name, packets[k].cmd));
      end else if (packets[k].addr == probe.addr) begin
        if (ring) fail($sformatf("%s: request during the ring reset answered %b", name, packets[k].cmd));
        else if (packets[k].cmd != ERROR || slots[k] != probe_slot + 2) begin
          fail($sformatf("%s: request during the core reset answered %b in slot %0d, expected error in slot %0d", name, packets[k].cmd, slots[k], probe_slot + 2));
        end
      end else if (packets[k].addr == {NODE, ID}) begin
        if (ring) fail($sformatf("%s: request in the first cycle after the reset answered %b", name, packets[k].cmd));
        else if (packets[k].cmd == ERROR && slots[k] != first_slot + 2) fail($sformatf("%s: first request after reset answered error in slot %0d, not in place", name, slots[k]));
        else if (packets[k].cmd == OK && packets[k].data !== 32'hD9DA_0100 + 32'(lanes)) fail($sformatf("%s: first request after reset read ID %h", name, packets[k].data));
        else if (packets[k].cmd != OK && packets[k].cmd != ERROR) fail($sformatf("%s: first request after reset answered %b", name, packets[k].cmd));
      end else begin
        fail($sformatf("%s: stray response cmd %b addr %h", name, packets[k].cmd, packets[k].addr));
      end
    end
    if (core && !ring && answers != 1) fail($sformatf("%s: %0d responses, expected exactly one", name, answers));
    if (verbose) begin
      foreach (packets[k]) $display("%s: response %b to %h in slot %0d, request in slot %0d, reset from slot %0d", name, packets[k].cmd, packets[k].addr, slots[k], request_slot, assert_slot);
    end
    if (answered_ok) sweep_ok++;
    else if (answers != 0) sweep_error++;
    else sweep_lost++;
    if (answers > 1) fail($sformatf("%s: %0d responses", name, answers));

    // recovery, then the registers
    for (int attempt = 0; attempt < 20; attempt++) begin
      ring_access(READ, ID, 32'h0, response, data);
      if (response === OK || (response !== BUSY && response !== ERROR)) break;
    end
    if (response !== OK || data !== 32'hD9DA_0100 + 32'(lanes)) fail($sformatf("%s: ID read after the reset answered %b data %h", name, response, data));
    read_register(D_INIT, data);
    if (core) begin
      if (data !== D_INIT_RESET) fail($sformatf("%s: D_INIT %h after core reset", name, data));
      check_register(STATUS, STATUS_RESET, '1);
    end else if (kind == 0) begin
      if (data !== d_init_now && data !== new_value) fail($sformatf("%s: D_INIT %h, neither old %h nor new %h", name, data, d_init_now, new_value));
      if (answered_ok && data !== new_value) fail($sformatf("%s: write answered ok but D_INIT is %h", name, data));
    end else if (data !== d_init_now) begin
      fail($sformatf("%s: D_INIT %h, expected %h", name, data, d_init_now));
    end
    d_init_now = data;
  endtask

  // the sweep covers every ring cycle of the longest transfer and two more
  task automatic reset_sweep(input bit core, input bit ring);
    int longest;
    buffer_word_now = random_word();
    write_register(12'h133, buffer_word_now);
    longest = 0;
    for (int k = 0; k < 2; k++) begin
      packet_t request;
      int unsigned id;
      longint request_slot;
      longint answer_slot;
      logic [2:0] response;
      logic [31:0] data;
      request = '{READ, {NODE, k == 0 ? D_INIT : 12'h133}, 32'h0};
      send(request, 1'b1, id);
      wait_sent(id, request_slot);
      wait_response(request.addr, 300, response, data, answer_slot);
      if (response !== OK) fail($sformatf("read of %h answered %b", request.addr, response));
      if (answer_slot - request_slot > longest) longest = int'(answer_slot - request_slot);
    end
    $display("longest transfer %0d ring cycles, reset swept over cycles 0 to %0d", longest, longest + 2);
    for (int offset = 0; offset <= longest + 2; offset++) begin
      for (int kind = 0; kind < 3; kind++) reset_in_transfer(core, ring, offset, kind);
    end
    $display("transfers hit by the reset: %0d answered ok, %0d answered error, %0d dropped", sweep_ok, sweep_error, sweep_lost);
    check_register(12'h133, buffer_word_now, '1);
    expect_no_coefficients("during the reset sweep");
    write_register(D_INIT, D_INIT_RESET);
    d_init_now = D_INIT_RESET;
  endtask

  // a core reset asserted a few ring cycles after a request leaves it; the request gets ok or error once
  task automatic core_reset_in_flight(input logic [11:0] local_address, string what);
    packet_t request;
    packet_t packets [$];
    longint slots [$];
    int unsigned id;
    longint request_slot;
    int answers;
    request = '{READ, {NODE, local_address}, 32'h0};
    send(request, 1'b1, id);
    wait_sent(id, request_slot);
    @(posedge ring_clk);
    reset_pulse(1'b1, 1'b0);
    request = '{READ, {NODE, ID}, 32'h0};
    send(request, 1'b1, id);
    wait_sent(id, request_slot);
    collect_responses(30, packets, slots);
    answers = 0;
    foreach (packets[k]) begin
      if (packets[k].addr == {NODE, local_address} && (packets[k].cmd == OK || packets[k].cmd == ERROR)) answers++;
      else if (packets[k].addr != {NODE, ID} || (packets[k].cmd != OK && packets[k].cmd != ERROR)) begin
        fail($sformatf("%s: response %b to %h", what, packets[k].cmd, packets[k].addr));
      end
    end
    if (answers != 1) fail($sformatf("%s: %0d responses to the read in flight, expected one", what, answers));
  endtask

  task automatic recover_ring(string what);
    logic [2:0] response;
    logic [31:0] data;
    for (int attempt = 0; attempt < 20; attempt++) begin
      ring_access(READ, ID, 32'h0, response, data);
      if (response === OK || (response !== BUSY && response !== ERROR)) break;
    end
    if (response !== OK || data !== 32'hD9DA_0100 + 32'(lanes)) fail($sformatf("%s: ID read answered %b data %h", what, response, data));
  endtask

  task automatic run_reset_core();
    logic [31:0] status;
    check_reset_registers();
    reset_sweep(1'b1, 1'b0);

    // core reset in mid-capture with the streams running and a status read in flight
    write_register(OBS_DELAY, 32'd7);
    start_block(START);
    fork
      drive_block(0, 7, -1, 0, -1, 1'b0, 1'b1);
      begin
        @(negedge core_clk);
        while (core_cycle < block_start_cycle + 100) @(negedge core_clk);
        core_reset_in_flight(STATUS, "core reset in capture");
      end
    join
    recover_ring("core reset in capture");
    check_register(STATUS, STATUS_RESET, '1);
    check_register(BLOCKS, 32'h0, '1);
    expect_no_coefficients("after a core reset in capture");

    // core reset at binning sample 100 with a bin read in flight
    write_register(OBS_DELAY, 32'd100);
    foreign_traffic = 1'b1;
    start_block(START);
    fork
      drive_block(1, 100, -1, 0, -1, 1'b0, 1'b1);
      begin
        @(negedge core_clk);
        while (core_cycle < block_start_cycle + 356 + 200) @(negedge core_clk);
        foreign_traffic = 1'b0;
        core_reset_in_flight(bin_address(20), "core reset in binning");
      end
    join
    recover_ring("core reset in binning");
    check_register(STATUS, STATUS_RESET, '1);
    expect_no_coefficients("after a core reset in binning");

    // the next block starts from cleared bins and an initialized factor; register writes wait for the next start
    write_register(OBS_DELAY, 32'd100);
    write_register(LAMBDA, 32'h0000_C000);
    write_register(D_INIT, 32'h0010_0000);
    foreign_traffic = 1'b1;
    start_block(START);
    drive_block(2, 100, -1, 0, -1, 1'b0, 1'b0);
    wait_phase(4, 40, status);
    write_register(LAMBDA, 32'h0000_8000);
    write_register(D_INIT, 32'h0000_0001);
    write_register(OBS_DELAY, 32'd3);
    wait_coefficients(TERMS, 60000);
    check_block_timing(100);
    check_coefficients(0);
    check_register(STATUS, 32'h010, '1);
    check_register(BLOCKS, 32'h1, '1);
    check_register(LAMBDA, 32'h0000_8000, '1);
    check_bins(0, 0, BINS - 1);

    // the writes take effect here: lambda 0.5 and obs_delay 3, from the factor of the last block
    start_block(START);
    drive_block(3, 3, -1, 0, -1, 1'b0, 1'b0);
    wait_coefficients(TERMS, 60000);
    check_block_timing(3);
    check_coefficients(1);
    check_register(STATUS, 32'h010, '1);
    check_register(BLOCKS, 32'h2, '1);
    check_bins(1, 0, BINS - 1);
    foreign_traffic = 1'b0;
  endtask

  task automatic run_reset_ring();
    logic [31:0] status;
    packet_t packets [$];
    longint slots [$];
    check_reset_registers();
    reset_sweep(1'b0, 1'b1);

    // ring reset in mid-update with a bank read in flight; the block goes on
    write_register(OBS_DELAY, 32'd7);
    start_block(START);
    drive_block(0, 7, -1, 0, -1, 1'b0, 1'b0);
    wait_phase(4, 40, status);
    while (core_cycle < block_start_cycle + 15000) @(negedge core_clk);
    foreign_traffic = 1'b1;
    repeat (20) @(posedge ring_clk);
    foreign_traffic = 1'b0;
    begin
      packet_t request;
      int unsigned id;
      longint request_slot;
      request = '{READ, {NODE, bank_address(0, 5)}, 32'h0};
      send(request, 1'b1, id);
      wait_sent(id, request_slot);
      repeat (3) @(posedge ring_clk);
      reset_pulse(1'b0, 1'b1);
      first_access_after_reset();
    end
    read_status(status);
    if (status[2:0] !== 3'd4) fail($sformatf("status %h after a ring reset in mid-update, expected the block to go on", status));
    foreign_traffic = 1'b1;
    wait_coefficients(TERMS, 60000);
    check_coefficients(0);
    read_status(status);
    if (status !== 32'h010) fail($sformatf("status %h after the block, expected 010", status));
    check_register(BLOCKS, 32'h1, '1);
    check_bins(0, 0, BINS - 1);
    foreign_traffic = 1'b0;
  endtask

  task automatic run_reset_both();
    check_reset_registers();
    reset_sweep(1'b1, 1'b1);
    for (int k = 0; k < 4; k++) begin
      reset_pulse(1'b1, 1'b1);
      first_access_after_reset();
      check_reset_registers();
    end
  endtask

  // blocks that stop after binning
  task automatic binning_only_block(input int block, input int delay, input int abort_phase);
    logic [31:0] status;
    start_block(START);
    drive_block(block, delay, -1, 0, -1, 1'b0, 1'b0);
    repeat (500) @(negedge core_clk);
    for (int poll = 0; poll < 40; poll++) begin
      read_status(status);
      if (status[2:0] >= 3'(abort_phase)) break;
    end
    if (status[2:0] < 3'(abort_phase) || status[2:0] > 3'd4) fail($sformatf("status %h before abort", status));
    write_register(COMMAND, ABORT);
    read_status(status);
    if (status[2:0] !== 3'd0 || status[ABORTED_BIT] !== 1'b1 || status[FACTOR_BIT] !== 1'b1 || status[DONE_BIT] !== 1'b0) begin
      fail($sformatf("status %h after abort", status));
    end
  endtask

  task automatic run_bins();
    logic [31:0] status;
    logic [31:0] data;
    binning_only_block(0, 0, 3);
    expect_no_coefficients("after an abort");
    check_bins(0, 0, BINS - 1);
    read_status(status);
    if (status !== 32'h300) fail($sformatf("status %h after the ramp, expected 300", status));

    write_register(COMMAND, CLEAR_STATUS | CLEAR_BINS);
    for (int poll = 0; poll < 10; poll++) begin
      read_status(status);
      if (!status[CLEARING_BIT]) break;
    end
    if (status !== 32'h200) fail($sformatf("status %h after clearing, expected 200", status));
    check_register(bin_address(63), 32'h0, '1);
    check_register(bin_address(0) | 12'h1, 32'h0, '1);

    // abort in capture, and a start refused while capture is armed
    start_block(START);
    expect_access(WRITE, COMMAND, START, BUSY, data);
    expect_access(READ, 12'h100, 32'h0, BUSY, data);
    read_status(status);
    if (status !== 32'h241) fail($sformatf("status %h with capture armed and a start refused, expected 241", status));
    write_register(COMMAND, ABORT);
    read_status(status);
    if (status !== 32'h340) fail($sformatf("status %h after abort in capture, expected 340", status));
    write_register(COMMAND, CLEAR_STATUS);

    // the same ramp into the cleared bins, aborted in the updates this time
    write_register(OBS_DELAY, 32'd5);
    binning_only_block(0, 5, 4);
    check_bins(0, 0, BINS - 1);
    expect_no_coefficients("after aborted blocks");

    // the ramp once more, aborted in mid-binning, after which every pair is counted whole or not at all
    write_register(OBS_DELAY, 32'd0);
    start_block(START);
    drive_block(0, 0, -1, 0, -1, 1'b0, 1'b0);
    wait_phase(2, 10, status);
    write_register(COMMAND, ABORT);
    read_status(status);
    if (status[2:0] !== 3'd0 || status[ABORTED_BIT] !== 1'b1) fail($sformatf("status %h after abort in binning", status));
    begin
      int pairs;
      match_bin_steps(0, pairs);
      $display("abort in binning left %0d pairs counted", pairs);
      if (pairs < 0) fail("bins after an abort in binning are not those of any number of whole pairs");
      else if (pairs == 0 || pairs == BLOCK) fail($sformatf("abort landed with %0d pairs counted, not in mid-binning", pairs));
    end
    expect_no_coefficients("after aborted blocks");
    run_capture_end_aborts();
    run_clear_aborts();
  endtask

  // where a ring slot's edge falls within the core clock's cycle, as a fraction from its rising edge
  function automatic real slot_phase(longint slot);
    real cycles;
    cycles = (ring_edge_time[ring_cycle] + real'(slot - ring_cycle) * ring_period - core_period / 2.0) / core_period;
    return cycles - $floor(cycles);
  endfunction

  // The first slot from first on whose edge lies within 0.004 cycles of a phase. The start latency dates a
  // request only to the core cycle, and the error of that date depends on the slot's phase, so requests
  // sent at one phase all carry the same error.
  function automatic longint slot_at_phase(longint first, real phase);
    for (longint slot = first; slot < first + 1000; slot++) begin
      real distance;
      distance = slot_phase(slot) - phase;
      distance = distance - $floor(distance + 0.5);
      if (distance < 0.004 && distance > -0.004) return slot;
    end
    return first;
  endfunction

  // A block started and ended by an abort whose request the start latency dates lead cycles after reference
  // word 0. Requests go out at one ring phase, so that aborts aimed alike land alike.
  task automatic aimed_abort(input int block, input longint lead, input realtime latency, input real phase);
    int unsigned id;
    longint target_slot;
    longint landed;
    logic [31:0] data;
    start_block(START);
    @(posedge ring_clk);
    #1;
    target_slot = slot_at_phase(ring_cycle + 40 + longint'(real'(lead) * core_period / ring_period), phase);
    landed = longint'((ring_edge_time[ring_cycle] + real'(target_slot - ring_cycle) * ring_period + latency - core_period / 2.0) / core_period) + 1;
    fork
      begin
        while (core_cycle < landed - lead - 2) @(negedge core_clk);
        drive_block(block, 0, -1, 0, -1, 1'b0, 1'b0);
        if (block_start_cycle != landed - lead) fail($sformatf("stream started at cycle %0d, aimed at %0d", block_start_cycle, landed - lead));
      end
      begin
        packet_t packet;
        logic [2:0] response;
        longint slot;
        longint answer_slot;
        while (ring_cycle < target_slot - 1) begin
          @(posedge ring_clk);
          #1;
        end
        packet = '{WRITE, {NODE, COMMAND}, ABORT};
        send(packet, 1'b1, id);
        wait_sent(id, slot);
        if (slot != target_slot) fail($sformatf("abort sent in slot %0d, aimed at %0d", slot, target_slot));
        wait_response(packet.addr, 300, response, data, answer_slot);
        if (response !== OK) fail($sformatf("abort aimed %0d cycles after reference word 0 answered %b", lead, response));
      end
    join
  endtask

  // Whether observation word 255 reached the buffer, which the bench overwrote before the block. An abort
  // that acts before that word leaves the mark.
  task automatic mark_last_word();
    write_register(12'h2FF, ~stimulus[2 * BLOCK - 1]);
  endtask

  task automatic last_word_taken(input int late, output bit taken);
    logic [31:0] data;
    read_register(12'h2FF, data);
    taken = data === stimulus[2 * BLOCK - 1];
    if (!taken && data !== ~stimulus[2 * BLOCK - 1]) begin
      fail($sformatf("observation word 255 reads %h after an abort at capture end %0d, neither the block's %h nor the mark", data, late, stimulus[2 * BLOCK - 1]));
    end
  endtask

  task automatic clear_all_bins();
    logic [31:0] status;
    write_register(COMMAND, CLEAR_BINS);
    for (int poll = 0; poll < 10; poll++) begin
      read_status(status);
      if (!status[CLEARING_BIT]) break;
    end
    if (status[CLEARING_BIT] || status[BINS_BIT]) fail($sformatf("status %h after clear bins", status));
  endtask

  // every bin must read zero; the first that does not is reported with the count
  task automatic check_bins_zero(input string what);
    int count;
    int first;
    logic [63:0] first_word;
    count = 0;
    for (int index = 0; index < BINS; index++) begin
      logic [63:0] word;
      read_word(bin_address(index), word);
      if (word !== 64'h0) begin
        if (count == 0) begin
          first = index;
          first_word = word;
        end
        count++;
      end
    end
    if (count != 0) fail($sformatf("%s: %0d of %0d bins not zero, bin %0d is %h", what, count, BINS, first, first_word));
  endtask

  // Aborts around the last cycle of capture, in which the sequencer has taken capture done and not yet left
  // the phase. The sweep first finds the first abort that lets observation word 255 in, one cycle before
  // that last cycle, and then repeats the cycles around it: after each abort the bins must stop changing
  // once STATUS reads idle, a clear must leave every bin zero, and the next block must bin its own pairs.
  task automatic run_capture_end_aborts();
    realtime latency;
    real phase;
    logic [31:0] status;
    logic [31:0] counts [3];
    logic [31:0] again [3];
    int watched [3];
    int changed;
    int first;
    bit taken [int];
    int window;

    measure_latency(latency);
    @(posedge ring_clk);
    #1;
    phase = slot_phase(ring_cycle + 110);
    watched = '{32, 48, 63};
    window = 1 << 20;
    for (int late = -3; late <= 3; late++) begin
      mark_last_word();
      aimed_abort(0, CAPTURE_END + late, latency, phase);
      read_status(status);
      if (status !== 32'h300) fail($sformatf("status %h after an abort at capture end %0d, expected 300", status, late));
      foreach (watched[k]) read_register(bin_address(watched[k]), counts[k]);
      while (core_cycle < block_start_cycle + 3 * BLOCK + 200) @(negedge core_clk);
      changed = 0;
      foreach (watched[k]) begin
        read_register(bin_address(watched[k]), again[k]);
        if (again[k] !== counts[k]) begin
          if (changed == 0) first = k;
          changed++;
        end
      end
      if (changed != 0) begin
        fail($sformatf("%0d of 3 watched bins changed after STATUS read idle and aborted, abort at capture end %0d, bin %0d from %h to %h",
                       changed, late, watched[first], counts[first], again[first]));
      end
      last_word_taken(late, taken[late]);
      if (taken[late] && window > late + 1) window = late + 1;
      if (!taken[late] && window <= late) fail($sformatf("observation word 255 missed at capture end %0d but taken earlier", late));
      write_register(COMMAND, CLEAR_STATUS);
    end
    $display("aborts at the end of capture let the last observation word in from %0d, window %0d", window - 1, window);
    if (taken[-3] || window > 3) fail("the aborts at the end of capture do not bracket the last observation word");

    // a clear after the abort
    for (int late = window - 1; late <= window + 1; late++) begin
      mark_last_word();
      aimed_abort(0, CAPTURE_END + late, latency, phase);
      write_register(COMMAND, CLEAR_BINS);
      check_status(32'h300, 32'hFFFF_F3FF, $sformatf("clear bins after an abort at capture end %0d", late));
      for (int poll = 0; poll < 10; poll++) begin
        read_status(status);
        if (!status[CLEARING_BIT]) break;
      end
      check_bins_zero($sformatf("clear bins after an abort at capture end %0d", late));
      last_word_taken(late, taken[late]);
      write_register(COMMAND, CLEAR_STATUS);
    end

    // the next block started at once bins its own pairs alone
    for (int late = window - 1; late <= window + 1; late++) begin
      int pairs;
      int differ;
      logic [63:0] first_word;
      clear_all_bins();
      mark_last_word();
      aimed_abort(0, CAPTURE_END + late, latency, phase);
      last_word_taken(late, taken[late]);
      binning_only_block(0, 0, 3);
      pairs = 0;
      differ = 0;
      for (int index = 0; index < BINS; index++) begin
        logic [63:0] word;
        read_word(bin_address(index), word);
        pairs += int'(word[11:0]);
        if (word !== expected_bins[index]) begin
          if (differ == 0) begin
            first = index;
            first_word = word;
          end
          differ++;
        end
      end
      if (pairs != BLOCK) fail($sformatf("bins count %0d pairs after a block that followed an abort at capture end %0d, expected %0d", pairs, late, BLOCK));
      if (differ != 0) begin
        fail($sformatf("%0d of %0d bins differ from the block's own after an abort at capture end %0d, bin %0d is %h, expected %h",
                       differ, BINS, late, first, first_word, expected_bins[first]));
      end
      write_register(COMMAND, CLEAR_STATUS);
    end
    check_register(BLOCKS, 32'h0, '1);
    expect_no_coefficients("after aborts at the end of capture");
  endtask

  // a command sent in the first slot at a phase, then an abort gap slots after it; both must be taken
  task automatic command_then_abort(input logic [31:0] command, input int gap, input real phase);
    int unsigned id;
    longint first_slot;
    longint slot;
    longint answer_slot;
    logic [2:0] response;
    logic [31:0] data;
    packet_t packet;
    @(posedge ring_clk);
    #1;
    first_slot = slot_at_phase(ring_cycle + 2, phase);
    while (ring_cycle < first_slot - 1) begin
      @(posedge ring_clk);
      #1;
    end
    packet = '{WRITE, {NODE, COMMAND}, command};
    send(packet, 1'b1, id);
    wait_sent(id, slot);
    if (slot != first_slot) fail($sformatf("command %h sent in slot %0d, aimed at %0d", command, slot, first_slot));
    wait_response(packet.addr, 300, response, data, answer_slot);
    if (response !== OK) fail($sformatf("command %h answered %b", command, response));
    if (answer_slot >= first_slot + gap) fail($sformatf("command %h answered in slot %0d, too late for an abort %0d slots after it", command, answer_slot, gap));
    while (ring_cycle < first_slot + gap - 1) begin
      @(posedge ring_clk);
      #1;
    end
    packet = '{WRITE, {NODE, COMMAND}, ABORT};
    send(packet, 1'b1, id);
    wait_sent(id, slot);
    if (slot != first_slot + gap) fail($sformatf("abort sent in slot %0d, aimed at %0d", slot, first_slot + gap));
    wait_response(packet.addr, 300, response, data, answer_slot);
    if (response !== OK) fail($sformatf("abort %0d slots after command %h answered %b", gap, command, response));
  endtask

  // every bin set to a word that is not zero in either half
  task automatic fill_bins();
    write_register(bin_address(0) | 12'h1, 32'h5A5A_A5A5);
    for (int index = 0; index < BINS; index++) write_register(bin_address(index), 32'hC1EA_0000 | 32'(index));
  endtask

  // once the clear is through every bin must be zero, unless the bins are still marked uninitialized
  task automatic check_cleared(input string what);
    logic [31:0] status;
    for (int poll = 0; poll < 10; poll++) begin
      read_status(status);
      if (!status[CLEARING_BIT]) break;
    end
    if ((status & ~(32'h1 << BINS_BIT)) !== 32'h300) fail($sformatf("%s: status %h once the clear is through, expected 300 or 700", what, status));
    if (!status[BINS_BIT]) check_bins_zero(what);
  endtask

  // Aborts while the bins clear, by the clear command while idle or with a capture armed, and by the first
  // start after a core reset. The abort follows the command by gap ring slots: 9 is the first slot in which
  // the node takes another request, about 28 cycles into the clear, and 18 or 19 reach its last cycles.
  task automatic run_clear_aborts();
    real phase;
    int gaps [3];
    @(posedge ring_clk);
    #1;
    phase = slot_phase(ring_cycle + 2);
    gaps = '{9, 14, 18};
    foreach (gaps[k]) begin
      string what;
      what = $sformatf("abort %0d slots after clear bins", gaps[k]);
      fill_bins();
      if (k == 1) begin
        start_block(START);
        what = {what, " with a capture armed"};
      end
      command_then_abort(CLEAR_BINS, gaps[k], phase);
      check_cleared(what);
      write_register(COMMAND, CLEAR_STATUS);
    end
    gaps = '{9, 14, 19};
    foreach (gaps[k]) begin
      fill_bins();
      reset_pulse(1'b1, 1'b0);
      recover_ring("core reset before a start with an abort in its clear");
      command_then_abort(START, gaps[k], phase);
      check_cleared($sformatf("abort %0d slots after the first start after a core reset", gaps[k]));
      write_register(COMMAND, CLEAR_STATUS);
    end
    expect_no_coefficients("after aborts in the clear of the bins");
  endtask

  task automatic run_bin_limit();
    logic [31:0] status;
    for (int block = 1; block <= 16; block++) begin
      binning_only_block(0, 0, 3);
      read_status(status);
      if (block == 15) begin
        check_bins(0, 63, 63);
        if (status[BIN_OVERFLOW_BIT] !== expected_flags[0][0]) fail($sformatf("status %h after 15 blocks of the tone", status));
      end
    end
    if (status !== 32'h380 || !expected_flags[1][0]) fail($sformatf("status %h after 16 blocks of the tone, expected 380", status));
    check_bins(1, 0, BINS - 1);

    write_register(COMMAND, CLEAR_STATUS);
    check_register(STATUS, 32'h200, '1);
    binning_only_block(1, 0, 3);
    read_status(status);
    if (status[BIN_OVERFLOW_BIT] !== expected_flags[2][0]) fail($sformatf("status %h after the ramp on a full bin", status));
    check_bins(2, 0, BINS - 1);
    expect_no_coefficients("after aborted blocks");
  endtask

  // capture errors and a dead reference stream
  task automatic capture_error_block(input int delay, input int ref_gap, input int obs_gap, input bit dead, string what);
    logic [31:0] status;
    logic [31:0] data;
    write_register(OBS_DELAY, 32'(delay));
    start_block(START);
    fork
      drive_block(0, delay, ref_gap, 3, obs_gap, dead, 1'b0);
      if (dead) begin
        expect_access(READ, 12'h2C0, 32'h0, BUSY, data);
      end
    join
    wait_idle(10, status);
    if ((status & 32'h1FF) !== 32'h020) fail($sformatf("%s: status %h, expected the capture error alone", what, status));
    expect_no_coefficients(what);
    write_register(COMMAND, CLEAR_STATUS);
  endtask

  task automatic run_capture();
    logic [31:0] status;
    logic [31:0] data;
    foreign_traffic = 1'b1;
    capture_error_block(40, 100, -1, 1'b0, "gap in the reference stream");
    capture_error_block(40, -1, 77, 1'b0, "gap in the observation stream");
    capture_error_block(255, -1, -1, 1'b1, "dead observation stream");
    capture_error_block(0, 255, -1, 1'b0, "last reference word missing");
    capture_error_block(0, -1, 255, 1'b0, "last observation word missing");
    check_register(BLOCKS, 32'h0, '1);

    // dead reference stream: capture stays armed until aborted
    start_block(START);
    fork
      begin
        for (int cycle = 0; cycle < 3000; cycle++) begin
          @(negedge core_clk);
          obs_valid <= 1'b1;
          {obs_i, obs_q} <= random_word();
        end
        obs_valid <= 1'b0;
      end
      begin
        repeat (200) @(posedge ring_clk);
        read_status(status);
        if (status[2:0] !== 3'd1) fail($sformatf("status %h with a dead reference stream", status));
        expect_access(READ, 12'h100, 32'h0, BUSY, data);
        expect_access(WRITE, 12'h200, 32'h0, BUSY, data);
      end
    join
    write_register(COMMAND, ABORT);
    read_status(status);
    if ((status & 32'h1FF) !== 32'h100) fail($sformatf("status %h after aborting a dead reference stream", status));
    write_register(COMMAND, CLEAR_STATUS);
    foreign_traffic = 1'b0;
  endtask

  // ring protocol: forwarding, collisions, unmapped addresses, register fields, memories while idle
  task automatic run_ring();
    logic [31:0] data;
    logic [63:0] value;
    logic [2:0] response;
    packet_t packets [$];
    longint slots [$];
    check_reset_registers();

    // a burst of foreign packets over a register read
    begin
      int unsigned id;
      longint request_slot;
      packet_t request;
      request = '{READ, {NODE, LAMBDA}, 32'h0};
      send(request, 1'b0, id);
      for (int k = 0; k < 40; k++) begin
        packet_t other;
        int unsigned other_id;
        other = foreign_packet();
        if (k % 5 == 0) other = '{3'(2 + k % 2), {NODE, 12'(random_word())}, random_word()};
        if (k % 7 == 0) other = '{3'(4 + k % 3), {NODE, 12'h005}, random_word()};
        send(other, 1'b0, other_id);
      end
      wait_sent(id, request_slot);
      wait_response(request.addr, 300, response, data, request_slot);
      if (response !== OK || data !== LAMBDA_RESET) fail($sformatf("LAMBDA read over a foreign burst answered %b data %h", response, data));
    end

    // two requests at once: the second is busy in place and changes nothing
    for (int gap = 1; gap <= 3; gap += 2) begin
      int unsigned first_id;
      int unsigned second_id;
      longint first_slot;
      longint second_slot;
      packet_t first;
      packet_t second;
      first = '{READ, {NODE, D_INIT}, 32'h0};
      second = '{WRITE, {NODE, D_INIT}, 32'h1357_9BDF};
      send(first, 1'b0, first_id);
      wait_sent(first_id, first_slot);
      repeat (gap - 1) @(posedge ring_clk);
      send(second, 1'b1, second_id);
      wait_sent(second_id, second_slot);
      packets.delete();
      slots.delete();
      collect_responses(40, packets, slots);
      if (packets.size() != 2) begin
        fail($sformatf("%0d responses to two requests %0d cycles apart", packets.size(), second_slot - first_slot));
      end else begin
        if (packets[0].cmd != BUSY || slots[0] != second_slot + 2) fail($sformatf("second request answered %b in slot %0d, expected busy in slot %0d", packets[0].cmd, slots[0], second_slot + 2));
        if (packets[1].cmd != OK || packets[1].data !== D_INIT_RESET) fail($sformatf("first request answered %b data %h", packets[1].cmd, packets[1].data));
      end
      check_register(D_INIT, D_INIT_RESET, '1);
    end

    // unmapped addresses
    begin
      logic [11:0] unmapped [8];
      unmapped = '{12'h009, 12'h0FF, 12'h380, 12'h3FF, 12'h400, 12'h7FF, 12'hE00, 12'hFFF};
      foreach (unmapped[k]) expect_access(READ, unmapped[k], 32'h0, ERROR, data);
    end
    if (lanes < 3) expect_access(READ, 12'hC00, 32'h0, ERROR, data);
    if (lanes < 2) expect_access(READ, 12'hA00, 32'h0, ERROR, data);

    // register fields
    write_register(OBS_DELAY, 32'hFFFF_FF5A);
    check_register(OBS_DELAY, 32'h0000_005A, '1);
    write_register(LAMBDA, 32'hABCD_1234);
    check_register(LAMBDA, 32'h0000_1234, '1);
    write_register(CONTROL, 32'hFFFF_FFFE);
    check_register(CONTROL, 32'h2, '1);
    write_register(D_INIT, 32'hFEDC_BA98);
    check_register(D_INIT, 32'hFEDC_BA98, '1);
    check_register(COMMAND, 32'h0, '1);
    ring_access(WRITE, ID, 32'h0, response, data);
    check_register(ID, 32'hD9DA_0100 + 32'(lanes), '1);

    // memories while idle
    write_word(bank_address(0, 5), 64'h0000_00AB_CDE1_2345);
    write_word(bank_address(lanes - 1, lane_words[lanes - 1] - 1), 64'h0000_0012_3456_789A);
    write_register(12'h137, 32'hDEAD_BEEF);
    write_register(12'h2FF, 32'h1234_5678);
    write_word(bin_address(17), 64'h0123_4567_89AB_CDEF);
    write_word(bin_address(63), 64'hFEDC_BA98_7654_3210);
    read_word(bank_address(0, 5), value);
    if (value !== 64'h0000_00AB_CDE1_2345) fail($sformatf("bank word written while idle reads %h", value));
    read_word(bank_address(lanes - 1, lane_words[lanes - 1] - 1), value);
    if (value !== 64'h0000_0012_3456_789A) fail($sformatf("bank word written while idle reads %h", value));
    check_register(12'h137, 32'hDEAD_BEEF, '1);
    check_register(12'h2FF, 32'h1234_5678, '1);
    read_word(bin_address(63), value);
    if (value !== 64'hFEDC_BA98_7654_3210) fail($sformatf("bin 63 written while idle reads %h", value));
    read_word(bin_address(17), value);
    if (value !== 64'h0123_4567_89AB_CDEF) fail($sformatf("bin 17 written while idle reads %h", value));

    // the upper half comes from the holding register of the last lower-half read
    read_register(bin_address(63), data);
    read_register(bin_address(17) | 12'h1, data);
    if (data !== 32'hFEDC_BA98) fail($sformatf("upper half after a read of bin 63 is %h", data));
    check_register(STATUS, STATUS_RESET, '1);
  endtask

  // coefficient port outputs that must not move while a block holds its coefficients
  bit port_still = 1'b0;
  logic [36:0] still_value;

  always @(negedge core_clk) begin
    if (port_still && core_rst_n && {coef_index, coef_i, coef_q} !== still_value) begin
      fail($sformatf("coefficient port moved to index %0d (%h, %h) in a block that holds its coefficients",
                     coef_index, coef_i, coef_q));
      port_still = 1'b0;
    end
  end

  task automatic watch_port(input bit on);
    still_value = {coef_index, coef_i, coef_q};
    port_still = on;
  endtask

  // a weight part as the coefficient port narrows it to Q2.14
  function automatic logic [15:0] port_part(logic [19:0] part);
    int quotient;
    quotient = int'($signed(part)) >>> 2;
    if (part[1:0] == 2'b11 || (part[1:0] == 2'b10 && quotient[0])) quotient++;
    if (quotient > 32767) quotient = 32767;
    if (quotient < -32768) quotient = -32768;
    return 16'(quotient);
  endfunction

  // the time from a ring request to the core, dated by a counted reference stream in a block that a dead
  // observation stream ends in capture
  task automatic measure_latency(output realtime latency);
    logic [31:0] status;
    logic [31:0] data;
    logic [2:0] response;
    int unsigned id;
    longint request_slot;
    longint answer_slot;
    packet_t packet;
    write_register(OBS_DELAY, 32'd80);
    counter_stream = 1'b1;
    packet = '{WRITE, {NODE, COMMAND}, START};
    send(packet, 1'b0, id);
    wait_sent(id, request_slot);
    wait_response(packet.addr, 300, response, data, answer_slot);
    if (response !== OK) fail($sformatf("start answered %b", response));
    wait_idle(20, status);
    counter_stream = 1'b0;
    @(negedge core_clk);
    ref_valid <= 1'b0;
    if (status[CAPTURE_ERROR_BIT] !== 1'b1) fail($sformatf("status %h after a dead observation stream", status));
    read_register(12'h100, data);
    latency = core_period / 2.0 + real'(longint'(data) - 1) * core_period - ring_edge_time[request_slot];
    $display("start took effect %0.1f ns after its request", latency);
    write_register(COMMAND, CLEAR_STATUS);
    write_register(OBS_DELAY, 32'd0);
  endtask

  task automatic write_control_at(input longint cycle, input realtime latency, input logic [31:0] value);
    realtime target;
    packet_t packet;
    int unsigned id;
    longint request_slot;
    longint answer_slot;
    logic [2:0] response;
    logic [31:0] data;
    target = core_period / 2.0 + real'(cycle - 1) * core_period - latency;
    while ($realtime + ring_period * 1.5 < target) @(posedge ring_clk);
    packet = '{WRITE, {NODE, CONTROL}, value};
    send(packet, 1'b1, id);
    wait_sent(id, request_slot);
    wait_response(packet.addr, 300, response, data, answer_slot);
    if (response !== OK) fail($sformatf("CONTROL write aimed at cycle %0d answered %b", cycle, response));
  endtask

  // A block started with CONTROL set to first, in whose capture, binning, prologue, updates and write-out
  // CONTROL[1] is written back to its start value and then flipped. The write-out is reached by a write
  // that also halts the engine there, so that the other writes of that phase land while it waits.
  task automatic flipped_block(input int block, input logic [31:0] command, input logic [31:0] first,
                               input logic [31:0] lambda, input realtime latency, input longint block_length);
    logic [31:0] flipped;
    logic [31:0] status;
    logic [31:0] data;
    int before_halt;
    flipped = first ^ 32'h2;
    write_register(CONTROL, first);
    start_block(command);

    // capture, armed until reference word 0
    write_register(CONTROL, first);
    write_register(CONTROL, flipped);
    check_register(CONTROL, flipped, '1);
    bracket_phase(1, 1'b0, "capture");
    drive_block(block, 0, -1, 0, -1, 1'b0, 1'b0);

    // binning
    while (core_cycle < block_start_cycle + BLOCK + 12) @(negedge core_clk);
    bracket_phase(2, 1'b0, "binning");
    write_register(CONTROL, first);
    write_register(CONTROL, flipped);
    check_register(CONTROL, flipped, '1);
    bracket_phase(2, 1'b0, "binning");

    // prologue
    wait_phase(3, 40, status);
    write_register(CONTROL, first);
    write_register(CONTROL, flipped);
    bracket_phase(3, 1'b0, "prologue");

    // updates, with a start refused as busy
    wait_phase(4, 40, status);
    write_register(CONTROL, first);
    write_register(CONTROL, flipped);
    expect_access(WRITE, COMMAND, START, BUSY, data);
    write_register(LAMBDA, lambda);
    check_register(CONTROL, flipped, '1);
    bracket_phase(4, 1'b0, "updates");

    // write-out
    write_control_at(block_start_cycle + block_length + 11, latency, flipped | 32'h1);
    read_status(status);
    before_halt = seen_index.size();
    $display("write-out halted after %0d coefficients with CONTROL %h", before_halt, flipped | 32'h1);
    if (status[2:0] !== 3'd5 || status[HALTED_BIT] !== 1'b1) fail($sformatf("status %h after a halt aimed inside the write-out", status));
    if (first == 32'h0 && (before_halt == 0 || before_halt >= TERMS)) fail($sformatf("halt landed after %0d coefficients", before_halt));
    check_register(CONTROL, flipped | 32'h1, '1);
    write_register(CONTROL, first | 32'h1);
    write_register(CONTROL, flipped | 32'h1);
    read_status(status);
    if (status[2:0] !== 3'd5 || status[HALTED_BIT] !== 1'b1) fail($sformatf("status %h while halted in the write-out", status));
    if (seen_index.size() != before_halt) fail($sformatf("%0d coefficients sent while halted", seen_index.size() - before_halt));
    write_register(CONTROL, flipped);
  endtask

  // Blocks aborted two at a time in the prologue's pass or an update, with no block ending done between them.
  // The second abort runs over consecutive cycles at the first slots of the pass, at slots later in the pass,
  // or early in the first update.
  task automatic run_aborted_pairs(input realtime latency);
    real phase;
    longint pass;
    longint updates;
    longint first [$];
    longint second [$];
    int update;
    update = lanes == 1 ? 368 : lanes == 3 ? 142 : 198;
    pass = BLOCK + 527 + 232;
    updates = pass + update;
    for (int k = 0; k < 6; k++) begin
      first.push_back(pass + 85);
      second.push_back(pass + 18 + k);
    end
    for (int k = 0; k < 4; k++) begin
      first.push_back(updates + update + 50);
      second.push_back(pass + 74 + k);
    end
    for (int k = 0; k < 2; k++) begin
      first.push_back(pass + 85);
      second.push_back(updates + 50 + k);
    end
    @(posedge ring_clk);
    #1;
    phase = slot_phase(ring_cycle + 2);
    write_register(COMMAND, CLEAR_STATUS);
    foreach (first[k]) begin
      aimed_abort(0, first[k], latency, phase);
      check_aborted($sformatf("first of two aborts, aimed %0d cycles after reference word 0", first[k]));
      aimed_abort(0, second[k], latency, phase);
      check_aborted($sformatf("second of two aborts, aimed %0d cycles after reference word 0", second[k]));
    end
  endtask

  // CONTROL[1] copied at each start: held blocks, the next block's coefficients, and writes in every phase
  task automatic run_hold_coefficients();
    logic [31:0] status;
    logic [31:0] held_cycles;
    logic [31:0] cycles;
    realtime latency;
    longint block_length;

    // CONTROL fields while idle
    check_reset_registers();
    write_register(CONTROL, 32'h2);
    check_register(CONTROL, 32'h2, '1);
    write_register(CONTROL, 32'hFFFF_FFFF);
    check_register(CONTROL, 32'h3, '1);
    write_register(CONTROL, 32'hFFFF_FFFD);
    check_register(CONTROL, 32'h1, '1);
    write_register(CONTROL, 32'h0);
    check_register(CONTROL, 32'h0, '1);
    measure_latency(latency);
    // a held block: every phase runs, nothing leaves, and the banks and bins end as the model's
    write_register(CONTROL, 32'h2);
    foreign_traffic = 1'b1;
    watch_port(1'b1);
    start_block(START);
    fork
      drive_block(0, 0, -1, 0, -1, 1'b0, 1'b0);
      poll_phases(0);
    join
    check_phases(0);
    watch_port(1'b0);
    foreign_traffic = 1'b0;
    expect_no_coefficients("in a block started with CONTROL[1] set");
    read_status(status);
    if (status !== 32'h2010) fail($sformatf("status %h after a held block, expected 2010", status));
    check_register(BLOCKS, 32'h1, '1);
    check_register(CONTROL, 32'h2, '1);
    read_register(UPDATE_CYCLES, held_cycles);
    if (held_cycles > 378 / lanes + 24 || held_cycles == 0) fail($sformatf("longest update of a held block took %0d cycles", held_cycles));
    check_banks(0);
    check_bins(0, 0, BINS - 1);
    run_aborted_pairs(latency);

    // the same block again from an initialized factor and with the bit clear sends what was held, and
    // dates the write-out
    write_register(CONTROL, 32'h0);
    start_block(START | INITIALIZE);
    drive_block(0, 0, -1, 0, -1, 1'b0, 1'b0);
    wait_coefficients(TERMS, 60000);
    block_length = seen_cycle[0] - block_start_cycle;
    check_block_timing(0);
    check_coefficients(0);
    wait_idle(10, status);
    if (status !== 32'h010) fail($sformatf("status %h after the block, expected 010", status));
    check_register(BLOCKS, 32'h2, '1);
    read_register(UPDATE_CYCLES, cycles);
    if (cycles !== held_cycles) fail($sformatf("longest update %0d cycles, %0d in the held block", cycles, held_cycles));
    check_banks(0);

    // two chained blocks from cleared bins with writes in every phase. The held one's weights are read
    // over the ring, and the next block, which continues from its factor, must match the model.
    load_case("workload");
    write_register(COMMAND, CLEAR_STATUS | CLEAR_BINS);
    for (int poll = 0; poll < 10; poll++) begin
      read_status(status);
      if (!status[CLEARING_BIT]) break;
    end
    watch_port(1'b1);
    flipped_block(0, START | INITIALIZE, 32'h2, 32'h0000_FE00, latency, block_length);
    wait_idle(10, status);
    watch_port(1'b0);
    expect_no_coefficients("in a block started with CONTROL[1] set and cleared during it");
    if (status !== 32'h2050) fail($sformatf("status %h after a held block, expected 2050", status));
    check_register(BLOCKS, 32'h3, '1);
    for (int row = 0; row < TERMS; row++) begin
      for (int lane = 0; lane < lanes; lane++) begin
        int word;
        logic [63:0] value;
        logic [31:0] expected;
        word = weight_word(lane, row);
        expected = expected_coefficients[row];
        if (word >= 0) begin
          read_word(bank_address(lane, word), value);
          if ({port_part(value[39:20]), port_part(value[19:0])} !== expected) begin
            fail($sformatf("held weight %0d is %h, which narrows to (%h, %h), expected (%h, %h)", row, value,
                           port_part(value[39:20]), port_part(value[19:0]), expected[31:16], expected[15:0]));
          end
        end
      end
    end
    write_register(COMMAND, CLEAR_STATUS);

    flipped_block(1, START, 32'h0, 32'h0000_FE00, latency, block_length);
    wait_coefficients(TERMS, 2000);
    check_coefficients(1);
    wait_idle(10, status);
    if (status !== 32'h050) fail($sformatf("status %h after the block, expected 050", status));
    check_register(BLOCKS, 32'h4, '1);
    check_register(CONTROL, 32'h2, '1);
    check_bins(0, 0, BINS - 1);
    check_banks(0);

    // a core reset clears the bit
    reset_pulse(1'b1, 1'b0);
    recover_ring("core reset with CONTROL[1] set");
    check_register(CONTROL, 32'h0, '1);
  endtask

  // cycle of coefficient 0 after reference word 0 without a stall. The prologue's pass and the 251 updates
  // scale with the update length, so the figure at LANES = 2 is moved by 252 cycles per update cycle.
  function automatic longint coefficient_start(int delay);
    int update;
    update = lanes == 1 ? 368 : lanes == 3 ? 142 : 198;
    return FIRST_COEFFICIENT + delay + 252 * (update - 198);
  endfunction

  // a command write aimed to act at a core cycle; landed is the cycle that the start latency gives it
  task automatic command_at(input longint cycle, input realtime latency, input logic [31:0] value, output longint landed);
    realtime target;
    packet_t packet;
    int unsigned id;
    longint request_slot;
    longint answer_slot;
    logic [2:0] response;
    logic [31:0] data;
    target = core_period / 2.0 + real'(cycle - 1) * core_period - latency;
    while ($realtime + ring_period * 1.5 < target) @(posedge ring_clk);
    packet = '{WRITE, {NODE, COMMAND}, value};
    send(packet, 1'b1, id);
    wait_sent(id, request_slot);
    landed = longint'((ring_edge_time[request_slot] + latency - core_period / 2.0) / core_period) + 1;
    wait_response(packet.addr, 300, response, data, answer_slot);
    if (response !== OK) fail($sformatf("command %h aimed at cycle %0d answered %b", value, cycle, response));
  endtask

  task automatic wait_block_end(output logic [31:0] status);
    longint deadline;
    deadline = core_cycle + 2 * coefficient_start(255);
    do begin
      repeat (2000) @(negedge core_clk);
      read_status(status);
    end while (status[2:0] != 3'd0 && core_cycle < deadline);
    if (status[2:0] != 3'd0) fail($sformatf("block still in phase %0d", status[2:0]));
  endtask

  // an abort while the last block to end done is one that held its coefficients
  task automatic check_aborted(string what);
    logic [31:0] status;
    read_status(status);
    if (status !== 32'h2300) fail($sformatf("%s: status %h, expected 2300", what, status));
    expect_no_coefficients(what);
    write_register(COMMAND, CLEAR_STATUS);
  endtask

  // BLOCKS against the count so far, which then follows the register so that one miss is reported once
  task automatic expect_blocks(inout logic [31:0] blocks, input string what);
    logic [31:0] data;
    read_register(BLOCKS, data);
    if (data !== blocks) fail($sformatf("%s: BLOCKS reads %0d, expected %0d", what, data, blocks));
    blocks = data;
  endtask

  // every weight word and the sampled words of each lane
  task automatic check_weights(input int checkpoint);
    for (int lane = 0; lane < lanes; lane++) begin
      for (int row = 0; row < TERMS; row++) begin
        int word;
        word = weight_word(lane, row);
        if (word >= 0) check_bank_word(checkpoint, lane, word);
      end
      for (int choice = 0; choice < 5; choice++) check_bank_word(checkpoint, lane, sampled_word(lane, choice));
    end
  endtask

  // the indices sent before an abort in the write-out: a leading run of the block's coefficients
  task automatic check_sent_coefficients(input int checkpoint, output int sent);
    sent = seen_index.size();
    for (int k = 0; k < sent && k < TERMS; k++) begin
      logic [31:0] expected;
      expected = expected_coefficients[checkpoint * TERMS + k];
      if (seen_index[k] !== 5'(k)) begin
        fail($sformatf("coefficient %0d came with index %0d", k, seen_index[k]));
      end else if (seen_value[k] !== expected) begin
        fail($sformatf("coefficient %0d is (%h, %h) at cycle %0d, expected (%h, %h)", k,
                       seen_value[k][31:16], seen_value[k][15:0], seen_cycle[k], expected[31:16], expected[15:0]));
      end
    end
    seen_index.delete();
    seen_value.delete();
    seen_cycle.delete();
  endtask

  // CONTROL[1] against a ring reset, capture errors and aborts in every phase
  task automatic run_hold_events();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] registers [9];
    logic [63:0] value;
    logic [63:0] kept [int];
    logic [2:0] response;
    logic [31:0] blocks;
    realtime latency;
    longint landed;
    longint sent;
    longint answered;
    longint offset;
    longint prologue;
    longint updates;
    int update;
    int count;
    int zeroed;

    load_case("hold_events");
    check_reset_registers();
    measure_latency(latency);
    update = lanes == 1 ? 368 : lanes == 3 ? 142 : 198;
    prologue = BLOCK + 527;
    updates = prologue + 232 + update;

    // ring reset while idle with the bit set
    write_register(CONTROL, 32'h2);
    for (int address = 1; address < 9; address++) read_register(12'(address), registers[address]);
    reset_pulse(1'b0, 1'b1);
    first_access_after_reset();
    for (int address = 1; address < 9; address++) check_register(12'(address), registers[address], '1);

    // the next block holds; a ring reset in its updates with a bank read in flight
    watch_port(1'b1);
    start_block(START);
    drive_block(0, 0, -1, 0, -1, 1'b0, 1'b0);
    wait_phase(4, 40, status);
    while (core_cycle < block_start_cycle + 15000) @(negedge core_clk);
    begin
      packet_t request;
      int unsigned id;
      longint request_slot;
      request = '{READ, {NODE, bank_address(0, 5)}, 32'h0};
      send(request, 1'b1, id);
      wait_sent(id, request_slot);
      repeat (3) @(posedge ring_clk);
      reset_pulse(1'b0, 1'b1);
      first_access_after_reset();
    end
    read_status(status);
    if (status !== 32'h004) fail($sformatf("status %h after a ring reset in a held block's updates, expected 004", status));
    check_register(CONTROL, 32'h2, '1);
    wait_block_end(status);
    expect_no_coefficients("in a held block with a ring reset");
    if (status !== 32'h2010) fail($sformatf("status %h after a held block with a ring reset, expected 2010", status));
    blocks = 32'h1;
    expect_blocks(blocks, "held block with a ring reset");
    check_register(CONTROL, 32'h2, '1);
    read_register(UPDATE_CYCLES, data);
    if (data > 378 / lanes + 24 || data == 0) fail($sformatf("longest update of a held block took %0d cycles", data));
    check_banks(0);
    check_bins(0, 0, BINS - 1);
    write_register(COMMAND, CLEAR_STATUS);

    // capture errors in held blocks leave the factor, the bins and BLOCKS as they were
    for (int stream = 0; stream < 2; stream++) begin
      string what;
      what = stream == 0 ? "held block with a gap in the reference stream" : "held block with a gap in the observation stream";
      write_register(OBS_DELAY, stream == 0 ? 32'd0 : 32'd40);
      start_block(START);
      drive_block(1, stream == 0 ? 0 : 40, stream == 0 ? 100 : -1, 1, stream == 1 ? 77 : -1, 1'b0, 1'b0);
      wait_idle(10, status);
      if (status !== 32'h2020) fail($sformatf("%s: status %h, expected 2020", what, status));
      expect_no_coefficients(what);
      write_register(COMMAND, CLEAR_STATUS);
    end
    write_register(OBS_DELAY, 32'd0);
    expect_blocks(blocks, "capture errors in held blocks");
    check_register(CONTROL, 32'h2, '1);
    check_weights(0);
    check_bins(0, 0, BINS - 1);

    // a held block from that factor, aborted in its write-out: nothing leaves and the block does not count
    start_block(START);
    drive_block(1, 0, -1, 0, -1, 1'b0, 1'b0);
    command_at(block_start_cycle + coefficient_start(0) + 11, latency, ABORT, landed);
    $display("abort of a held block took effect about %0d cycles after coefficient 0 was due",
             landed - block_start_cycle - coefficient_start(0));
    check_aborted("held block aborted in its write-out");
    expect_blocks(blocks, "held block aborted in its write-out");
    check_register(CONTROL, 32'h2, '1);
    check_weights(1);
    check_bins(1, 0, BINS - 1);

    // the next block, without the bit, is aborted in its write-out after some of its coefficients
    write_register(CONTROL, 32'h0);
    watch_port(1'b0);
    start_block(START);
    drive_block(2, 0, -1, 0, -1, 1'b0, 1'b0);
    command_at(block_start_cycle + coefficient_start(0) + 11, latency, ABORT, landed);
    repeat (100) @(negedge core_clk);
    check_sent_coefficients(2, count);
    $display("abort of a block without the bit landed after %0d coefficients", count);
    if (count == 0 || count >= TERMS) fail($sformatf("abort landed after %0d coefficients, not inside the write-out", count));
    check_aborted("block aborted in its write-out");
    expect_blocks(blocks, "block aborted in its write-out");
    check_weights(2);
    check_bins(2, 0, BINS - 1);

    // held blocks aborted in capture, the prologue, the updates and binning
    write_register(CONTROL, 32'h2);
    watch_port(1'b1);
    write_register(OBS_DELAY, 32'd200);
    start_block(START);
    fork
      drive_block(3, 200, -1, 0, -1, 1'b0, 1'b0);
      begin
        @(negedge core_clk);
        #1;
        while (core_cycle < block_start_cycle + 100) @(negedge core_clk);
        dated_transfer(WRITE, COMMAND, ABORT, OK, response, data, sent, answered);
        if (answered - block_start_cycle >= BLOCK + 200) fail($sformatf("abort aimed at capture answered %0d cycles after reference word 0", answered - block_start_cycle));
      end
    join
    check_aborted("held block aborted in capture");
    expect_blocks(blocks, "held block aborted in capture");
    write_register(OBS_DELAY, 32'd0);
    check_weights(2);
    check_bins(2, 0, BINS - 1);

    // in the prologue the initialization pass is under way, so each word is either old or zero
    start_block(START);
    drive_block(3, 0, -1, 0, -1, 1'b0, 1'b0);
    command_at(block_start_cycle + prologue + 300, latency, ABORT, landed);
    offset = landed - block_start_cycle;
    if (offset < prologue + PHASE_MARGIN || offset >= updates - PHASE_MARGIN) fail($sformatf("abort aimed at the prologue took effect %0d cycles after reference word 0", offset));
    check_aborted("held block aborted in the prologue");
    expect_blocks(blocks, "held block aborted in the prologue");
    zeroed = 0;
    for (int lane = 0; lane < lanes; lane++) begin
      for (int word = 0; word < lane_words[lane]; word++) begin
        read_word(bank_address(lane, word), value);
        if (value === 64'h0 && expected_bank(2, lane, word) !== 48'h0) zeroed++;
        else if (value !== {16'h0, expected_bank(2, lane, word)}) begin
          fail($sformatf("lane %0d word %0d is %h after an abort in the prologue, expected %h or 0", lane, word, value, expected_bank(2, lane, word)));
        end
      end
    end
    $display("abort in the prologue %0d cycles after reference word 0 left %0d words initialized", offset, zeroed);
    check_bins(3, 0, BINS - 1);

    start_block(START);
    drive_block(3, 0, -1, 0, -1, 1'b0, 1'b0);
    command_at(block_start_cycle + updates + 20 * update + 100, latency, ABORT, landed);
    offset = landed - block_start_cycle;
    if (offset < updates + PHASE_MARGIN || offset >= updates + (BLOCK - 5) * update) fail($sformatf("abort aimed at the updates took effect %0d cycles after reference word 0", offset));
    check_aborted("held block aborted in the updates");
    expect_blocks(blocks, "held block aborted in the updates");
    for (int lane = 0; lane < lanes; lane++) begin
      for (int choice = 0; choice < 5; choice++) begin
        int word;
        word = sampled_word(lane, choice);
        read_word(bank_address(lane, word), value);
        if (!in_bank_history(lane, word, value[47:0]) || value[63:48] !== 16'h0) begin
          fail($sformatf("lane %0d word %0d is %h after an abort in the updates, a value it never held", lane, word, value));
        end
      end
      for (int row = 0; row < TERMS; row++) begin
        int word;
        word = weight_word(lane, row);
        if (word >= 0) begin
          read_word(bank_address(lane, word), value);
          kept[512 * lane + word] = value;
        end
      end
    end
    check_bins(4, 0, BINS - 1);

    start_block(START);
    drive_block(3, 0, -1, 0, -1, 1'b0, 1'b0);
    wait_phase(2, 10, status);
    write_register(COMMAND, ABORT);
    check_aborted("held block aborted in binning");
    begin
      int pairs;
      match_bin_steps(4, pairs);
      $display("abort of a held block in binning left %0d pairs counted", pairs);
      if (pairs < 0) fail("bins after an abort in binning are not those of any number of whole pairs");
      else if (pairs == 0 || pairs == BLOCK) fail($sformatf("abort landed with %0d pairs counted, not in mid-binning", pairs));
    end
    foreach (kept[key]) begin
      read_word(bank_address(key / 512, key % 512), value);
      if (value !== kept[key]) fail($sformatf("lane %0d word %0d changed from %h to %h in a block aborted in binning", key / 512, key % 512, kept[key], value));
    end
    expect_blocks(blocks, "held block aborted in binning");
    check_register(CONTROL, 32'h2, '1);
    watch_port(1'b0);
    expect_no_coefficients("after held blocks");
  endtask

  task automatic check_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] status;
    read_status(status);
    if ((status & mask) !== (expected & mask)) fail($sformatf("%s: status %h, expected %h under mask %h", what, status, expected, mask));
  endtask

  // STATUS reads through a block until a phase. coefficients_held must keep its old value until the read
  // that first shows done, and show the block's own copy from that read on.
  task automatic watch_held(input bit previous, input bit copy, input int until_phase, input string what,
                            output logic [31:0] status);
    bit reported;
    reported = 1'b0;
    for (int k = 0; k < 4000; k++) begin
      read_status(status);
      if (!reported && status[DONE_BIT] && status[HELD_BIT] !== copy) begin
        fail($sformatf("%s: status %h, coefficients_held should be %b with done", what, status, copy));
        reported = 1'b1;
      end else if (!reported && !status[DONE_BIT] && status[HELD_BIT] !== previous) begin
        fail($sformatf("%s: status %h, coefficients_held should be %b before done", what, status, previous));
        reported = 1'b1;
      end
      if (status[2:0] == 3'(until_phase)) return;
    end
    fail($sformatf("%s: phase %0d not reached in 4000 polls", what, until_phase));
  endtask

  // A block aborted in one phase. Capture is aborted while it waits for reference word 0, the later phases by
  // a command aimed from the start latency and the phase table.
  task automatic aborted_block(input int phase, input realtime latency, input logic [31:0] expected, input string what);
    longint prologue;
    longint updates;
    longint low;
    longint high;
    longint margin;
    longint landed;
    int update;
    update = lanes == 1 ? 368 : lanes == 3 ? 142 : 198;
    prologue = BLOCK + 527;
    updates = prologue + 232 + update;
    start_block(START);
    if (phase == 1) begin
      write_register(COMMAND, ABORT);
    end else begin
      drive_block(0, 0, -1, 0, -1, 1'b0, 1'b0);
      low = phase == 2 ? BLOCK : phase == 3 ? prologue : phase == 4 ? updates : coefficient_start(0);
      high = phase == 2 ? prologue : phase == 3 ? updates : phase == 4 ? updates + 4 * update : low + 23;
      margin = phase == 5 ? 0 : PHASE_MARGIN;
      command_at(block_start_cycle + (phase == 5 ? low + 11 : (low + high) / 2), latency, ABORT, landed);
      if (landed - block_start_cycle < low + margin || landed - block_start_cycle >= high - margin) begin
        fail($sformatf("%s: abort took effect %0d cycles after reference word 0, outside phase %0d", what, landed - block_start_cycle, phase));
      end
    end
    check_status(expected, '1, what);
    expect_no_coefficients(what);
    write_register(COMMAND, CLEAR_STATUS);
  endtask

  // STATUS[13] against every event that meets it
  task automatic run_held_status();
    logic [31:0] status;
    logic [31:0] data;
    realtime latency;

    load_case("workload");
    reset_pulse(1'b1, 1'b0);
    recover_ring("core reset before the run");
    check_reset_registers();
    measure_latency(latency);

    // held blocks that do not end done leave the bit at its reset value
    write_register(CONTROL, 32'h2);
    watch_port(1'b1);
    start_block(START);
    drive_block(0, 0, 100, 1, -1, 1'b0, 1'b0);
    wait_idle(10, status);
    if ((status & 32'h21FF) !== 32'h020) fail($sformatf("held block with a missing valid: status %h, expected 020 under mask 21ff", status));
    expect_no_coefficients("in a held block with a missing valid");
    write_register(COMMAND, CLEAR_STATUS);
    for (int phase = 1; phase <= 5; phase++) aborted_block(phase, latency, 32'h300, $sformatf("held block aborted in phase %0d", phase));
    check_register(BLOCKS, 32'h0, '1);

    // a held block with CONTROL[1] cleared, starts refused before and after, and a halt in its write-out
    start_block(START);
    expect_access(WRITE, COMMAND, START, BUSY, data);
    check_status(32'h0, 32'h2000, "start refused in a held block");
    write_register(CONTROL, 32'h0);
    expect_access(WRITE, COMMAND, START, BUSY, data);
    drive_block(1, 0, -1, 0, -1, 1'b0, 1'b0);
    watch_held(1'b0, 1'b1, 4, "held block", status);
    write_control_at(block_start_cycle + coefficient_start(0) + 11, latency, 32'h1);
    check_status(32'h1045, '1, "held block halted in its write-out");
    check_status(32'h1045, '1, "held block halted in its write-out");
    write_register(CONTROL, 32'h0);
    watch_held(1'b0, 1'b1, 0, "held block after its halt", status);
    if (status !== 32'h2050) fail($sformatf("status %h after a held block, expected 2050", status));
    expect_no_coefficients("in a held block");
    check_register(BLOCKS, 32'h1, '1);

    // clear status and a ring reset keep the bit, and early aborts of blocks without the bit leave it set
    write_register(COMMAND, CLEAR_STATUS);
    check_status(32'h2000, '1, "clear status after a held block");
    reset_pulse(1'b0, 1'b1);
    first_access_after_reset();
    check_status(32'h2000, '1, "ring reset after a held block");
    watch_port(1'b0);
    for (int phase = 1; phase <= 4; phase++) aborted_block(phase, latency, 32'h2300, $sformatf("block without the bit aborted in phase %0d", phase));

    // a block without the bit, with CONTROL[1] set during it, starts refused before and after, and a halt
    start_block(START);
    expect_access(WRITE, COMMAND, START, BUSY, data);
    check_status(32'h2000, 32'h2000, "start refused in a block without the bit");
    write_register(CONTROL, 32'h2);
    expect_access(WRITE, COMMAND, START, BUSY, data);
    drive_block(1, 0, -1, 0, -1, 1'b0, 1'b0);
    watch_held(1'b1, 1'b0, 2, "block without the bit", status);
    write_register(CONTROL, 32'h3);
    check_status(32'h3042, 32'hFFFF_FDFF, "block without the bit halted in binning");
    write_register(CONTROL, 32'h2);
    watch_held(1'b1, 1'b0, 4, "block without the bit", status);
    while (core_cycle < block_start_cycle + coefficient_start(0) - 300) @(negedge core_clk);
    watch_held(1'b1, 1'b0, 0, "block without the bit", status);
    if (status !== 32'h050) fail($sformatf("status %h after a block without the bit, expected 050", status));
    if (seen_index.size() != TERMS) fail($sformatf("%0d coefficients sent by a block without the bit", seen_index.size()));
    seen_index.delete();
    seen_value.delete();
    seen_cycle.delete();
    check_register(BLOCKS, 32'h2, '1);

    // a held block after done, with a halt in binning and a ring reset in its updates
    watch_port(1'b1);
    start_block(START);
    drive_block(2, 0, -1, 0, -1, 1'b0, 1'b0);
    wait_phase(2, 10, status);
    write_register(CONTROL, 32'h3);
    check_status(32'h1052, '1, "held block halted in binning");
    write_register(CONTROL, 32'h2);
    wait_phase(4, 40, status);
    reset_pulse(1'b0, 1'b1);
    first_access_after_reset();
    check_status(32'h054, '1, "held block after a ring reset in its updates");
    check_register(CONTROL, 32'h2, '1);
    wait_block_end(status);
    if (status !== 32'h2050) fail($sformatf("status %h after a held block with a ring reset, expected 2050", status));
    expect_no_coefficients("in a held block with a ring reset");
    check_register(BLOCKS, 32'h3, '1);

    // a core reset clears the bit
    watch_port(1'b0);
    reset_pulse(1'b1, 1'b0);
    recover_ring("core reset after a held block");
    check_register(STATUS, STATUS_RESET, '1);
  endtask

  initial begin
    real limit_us;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;
    ring_phase = ring_period * (0.05 + 0.4 * real'(random_below(1000)) / 1000.0);
    case (test)
      "streams": limit_us = 600.0;
      "bins": limit_us = 1500.0;
      "busy": limit_us = 1500.0;
      "hold_coefficients": limit_us = 8000.0;
      default: limit_us = 2500.0;
    endcase
    void'($value$plusargs("watchdog_us=%f", limit_us));
    void'($value$plusargs("error_limit=%d", error_limit));
    verbose = $test$plusargs("verbose");

    // clocks, with the ring clock at a phase drawn from the seed
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(ring_phase);
        forever begin
          #(ring_period / 2.0);
          ring_clk = ~ring_clk;
        end
      end
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run still going after %0.0f us", limit_us));
        finish_bench();
      end
    join_none

    #1;
    $display("run %s, seed %0d, core_clk %0.3f ns, ring_clk %0.3f ns, ring phase %0.3f ns",
             test, seed, core_period, ring_period, ring_phase);
    scan_in = 9'(random_word());
    power_up_sequence();
    read_lanes();
    tests_go = 1'b1;
    case (test)
      "workload", "borrow", "busy", "halt", "reset_core", "reset_ring", "reset_both", "capture", "bins", "bin_limit", "ring", "hold_coefficients",
      "hold_events", "held_status": ;
      default: begin
        fail({"unknown run ", test});
        finish_bench();
      end
    endcase
  end

  // one process a run, so that each compiles on its own
  initial begin
    wait (tests_go);
    if (test == "workload") begin
      run_workload();
      finish_bench();
    end
  end

  initial begin
    wait (tests_go);
    if (test == "borrow") begin
      run_borrow();
      finish_bench();
    end
  end

  initial begin
    wait (tests_go);
    if (test == "busy") begin
      run_busy();
      finish_bench();
    end
  end

  initial begin
    wait (tests_go);
    if (test == "halt") begin
      run_halt();
      finish_bench();
    end
  end

  initial begin
    wait (tests_go);
    if (test == "reset_core") begin
      run_reset_core();
      finish_bench();
    end
  end

  initial begin
    wait (tests_go);
    if (test == "reset_ring") begin
      run_reset_ring();
      finish_bench();
    end
  end

  initial begin
    wait (tests_go);
    if (test == "reset_both") begin
      run_reset_both();
      finish_bench();
    end
  end

  initial begin
    wait (tests_go);
    if (test == "capture") begin
      run_capture();
      finish_bench();
    end
  end

  initial begin
    wait (tests_go);
    if (test == "bins") begin
      run_bins();
      finish_bench();
    end
  end

  initial begin
    wait (tests_go);
    if (test == "bin_limit") begin
      run_bin_limit();
      finish_bench();
    end
  end

  initial begin
    wait (tests_go);
    if (test == "ring") begin
      run_ring();
      finish_bench();
    end
  end

  initial begin
    wait (tests_go);
    if (test == "hold_coefficients") begin
      run_hold_coefficients();
      run_hold_events();
      run_held_status();
      finish_bench();
    end
  end

  initial begin
    wait (tests_go);
    if (test == "hold_events") begin
      run_hold_events();
      finish_bench();
    end
  end

  initial begin
    wait (tests_go);
    if (test == "held_status") begin
      run_held_status();
      finish_bench();
    end
  end

endmodule
