module dpd_registers #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  request_level,
  input  logic                  ring_ready,
  input  logic                  request_write,
  input  logic [11:0]           request_addr,
  input  logic [31:0]           request_data,
  output logic                  acknowledge_level,
  output logic                  core_ready,
  output logic [1:0]            response_status,
  output logic [31:0]           response_data,
  output logic [2:0]            ring_target,
  output logic                  ring_write,
  output logic [7:0]            ring_addr,
  output logic [63:0]           ring_wdata,
  output logic                  mem_request,
  input  logic                  mem_done,
  input  logic [31:0]           ref_buffer_dout,
  input  logic [31:0]           obs_buffer_dout,
  input  logic [63:0]           bin_dout,
  input  logic [LANES*48-1:0]   bank_dout,
  output logic                  start,
  output logic                  initialize,
  output logic                  abort,
  output logic                  halt,
  output logic                  hold_coefficients,
  output logic                  clear_bins,
  output logic [7:0]            obs_delay,
  output logic [15:0]           lambda,
  output logic [31:0]           d_init,
  input  logic [2:0]            phase,
  input  logic                  factor_uninitialized,
  input  logic                  bins_uninitialized,
  input  logic                  clearing_bins,
  input  logic                  halted,
  input  logic                  stall_q,
  input  logic                  block_done,
  input  logic                  capture_error,
  input  logic                  bin_overflow,
  input  logic                  aborted,
  input  logic [15:0]           update_cycles
);

  localparam logic [31:0] IDENTITY = 32'hd9da_0100 + LANES;
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_CAPTURE = 3'd1;
  localparam logic [2:0] PHASE_BINNING = 3'd2;

  localparam logic [2:0] TARGET_REFERENCE = 3'd0;
  localparam logic [2:0] TARGET_OBSERVATION = 3'd1;
  localparam logic [2:0] TARGET_BINS = 3'd2;
  localparam logic [2:0] TARGET_BANK = 3'd3;

  // crossing, core half
  logic request_sync;
  logic ring_ready_sync;

  sync_cell u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request_level),
    .data_out (request_sync)
  );

  sync_cell u_ring_ready_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ring_ready),
    .data_out (ring_ready_sync)
  );

  // after a reset the synchronizers refill before the request level is trusted
  logic [1:0] settle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= 2'd0;
      core_ready <= 1'b0;
    end else begin
      if (settle_q != 2'd3) begin
        settle_q <= settle_q + 2'd1;
      end
      if ((settle_q == 2'd3) & ~request_sync) begin
        core_ready <= 1'b1;
      end
    end
  end

  // transfer states
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    COMMAND,
    MEMORY,
    FORMAT,
    RESPOND,
    RELEASE
  } state_t;

  state_t state_q;
  logic   accept;

  assign accept = (state_q == IDLE) & core_ready & ring_ready_sync & request_sync & ~acknowledge_level;

  // request copy
  logic        write_q;
  logic [11:0] addr_q;
  logic [31:0] data_q;
  logic        request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write_q <= request_write;
    addr_q <= request_addr;
    data_q <= request_data;
  end

  // address decode
  logic       is_register;
  logic       is_memory;
  logic [2:0] memory_target;
  logic [7:0] memory_word;
  logic       wide_word;
  logic       upper_half;
  logic [1:0] lane_index;

  assign lane_index = addr_q[10:9];

  always_comb begin
    is_register = 1'b0;
    is_memory = 1'b0;
    memory_target = TARGET_REFERENCE;
    memory_word = addr_q[7:0];
    wide_word = 1'b0;
    case (addr_q[11:8])
      4'h0: begin
        is_register = addr_q[7:0] <= 8'h08;
      end
      4'h1: begin
        is_memory = 1'b1;
        memory_target = TARGET_REFERENCE;
      end
      4'h2: begin
        is_memory = 1'b1;
        memory_target = TARGET_OBSERVATION;
      end
      4'h3: begin
        is_memory = ~addr_q[7];
        memory_target = TARGET_BINS;
        memory_word = {2'b00, addr_q[6:1]};
        wide_word = 1'b1;
      end
      4'h8, 4'h9, 4'ha, 4'hb, 4'hc, 4'hd: begin
        is_memory = {1'b0, lane_index} < 3'(LANES);
        memory_target = TARGET_BANK + {1'b0, lane_index};
        memory_word = addr_q[8:1];
        wide_word = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign upper_half = wide_word & addr_q[0];

  // busy rules of the ring accesses
  logic block_active;
  logic memory_busy;

  assign block_active = phase != PHASE_IDLE;

  always_comb begin
    memory_busy = 1'b0;
    if ((memory_target == TARGET_REFERENCE) | (memory_target == TARGET_OBSERVATION)) begin
      memory_busy = write_q ? block_active : (phase == PHASE_CAPTURE);
    end else if (memory_target == TARGET_BINS) begin
      memory_busy = clearing_bins | (write_q & (phase == PHASE_BINNING));
    end else begin
      memory_busy = write_q & block_active;
    end
  end

  // registers
  logic        halt_q;
  logic        hold_coefficients_q;
  logic        block_holds_coefficients_q;
  logic [7:0]  obs_delay_q;
  logic [15:0] lambda_q;
  logic [31:0] d_init_q;
  logic [15:0] blocks_q;
  logic [15:0] update_cycles_q;
  logic        done_flag_q;
  logic        capture_error_flag_q;
  logic        start_refused_flag_q;
  logic        bin_overflow_flag_q;
  logic        aborted_flag_q;
  logic        coefficients_held_q;
  logic [31:0] status_word;
  logic [31:0] register_read;
  logic        register_write;

  assign status_word = {18'd0, coefficients_held_q, halted, clearing_bins, bins_uninitialized, factor_uninitialized,
                        aborted_flag_q, bin_overflow_flag_q, start_refused_flag_q, capture_error_flag_q,
                        done_flag_q, 1'b0, phase};

  always_comb begin
    case (addr_q[3:0])
      4'h0: register_read = IDENTITY;
      4'h1: register_read = {30'd0, hold_coefficients_q, halt_q};
      4'h3: register_read = status_word;
      4'h4: register_read = {24'd0, obs_delay_q};
      4'h5: register_read = {16'd0, lambda_q};
      4'h6: register_read = d_init_q;
      4'h7: register_read = {16'd0, blocks_q};
      4'h8: register_read = {16'd0, update_cycles_q};
      default: register_read = 32'd0;
    endcase
  end

  assign register_write = (state_q == DECODE) & is_register & write_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halt_q <= 1'b0;
      hold_coefficients_q <= 1'b0;
    end else if (register_write & (addr_q[3:0] == 4'h1)) begin
      halt_q <= data_q[0];
      hold_coefficients_q <= data_q[1];
    end
  end

  // parameter registers
  // the gates of registers with a reset also open while the reset is low, so a reset that is low
  // from power-up without an edge still clears them at the first clock edge
  logic obs_delay_clk;
  logic lambda_clk;
  logic d_init_clk;

  clock_gate u_obs_delay_gate (
    .clk         (clk),
    .enable      (~rst_n | (register_write & (addr_q[3:0] == 4'h4))),
    .test_enable (scan_en),
    .gated_clk   (obs_delay_clk)
  );

  clock_gate u_lambda_gate (
    .clk         (clk),
    .enable      (~rst_n | (register_write & (addr_q[3:0] == 4'h5))),
    .test_enable (scan_en),
    .gated_clk   (lambda_clk)
  );

  clock_gate u_d_init_gate (
    .clk         (clk),
    .enable      (~rst_n | (register_write & (addr_q[3:0] == 4'h6))),
    .test_enable (scan_en),
    .gated_clk   (d_init_clk)
  );

  always_ff @(posedge obs_delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      obs_delay_q <= 8'd0;
    end else begin
      obs_delay_q <= data_q[7:0];
    end
  end

  always_ff @(posedge lambda_clk or negedge rst_n) begin
    if (!rst_n) begin
      lambda_q <= 16'hfd71;
    end else begin
      lambda_q <= data_q[15:0];
    end
  end

  always_ff @(posedge d_init_clk or negedge rst_n) begin
    if (!rst_n) begin
      d_init_q <= 32'h0040_0000;
    end else begin
      d_init_q <= data_q;
    end
  end

  assign halt = halt_q;

  // CONTROL[1] is copied at each start, so a write during a block acts on the next one and the
  // actuator gets every index of a block or none
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_holds_coefficients_q <= 1'b0;
    end else if (start) begin
      block_holds_coefficients_q <= hold_coefficients_q;
    end
  end

  assign hold_coefficients = block_holds_coefficients_q;
  assign obs_delay = obs_delay_q;
  assign lambda = lambda_q;
  assign d_init = d_init_q;

  // command bits act in the order clear status, abort, clear bins, start
  logic       command_write;
  logic       clear_status;
  logic       start_refused;
  logic       clear_refused;
  logic [2:0] abort_wait_q;

  assign command_write = (state_q == DECODE) & is_register & write_q & (addr_q[3:0] == 4'h2);
  assign clear_status = command_write & data_q[3];
  assign start_refused = (state_q == COMMAND) & (abort_wait_q == 3'd0) & data_q[0] & block_active;
  assign clear_refused = (state_q == COMMAND) & (abort_wait_q == 3'd0) & data_q[2]
                         & (clearing_bins | (phase == PHASE_BINNING));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort <= 1'b0;
      start <= 1'b0;
      initialize <= 1'b0;
      clear_bins <= 1'b0;
    end else begin
      abort <= command_write & data_q[4];
      start <= 1'b0;
      initialize <= 1'b0;
      clear_bins <= 1'b0;
      if ((state_q == COMMAND) & (abort_wait_q == 3'd0)) begin
        start <= data_q[0] & ~block_active;
        initialize <= data_q[0] & data_q[1] & ~block_active;
        clear_bins <= data_q[2] & ~clear_refused;
      end
    end
  end

  // status flags and block counter
  logic block_counted;

  // a stalled producer holds its pulse, so it is counted in the unstalled cycle only
  assign block_counted = block_done & ~stall_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_flag_q <= 1'b0;
      capture_error_flag_q <= 1'b0;
      start_refused_flag_q <= 1'b0;
      bin_overflow_flag_q <= 1'b0;
      aborted_flag_q <= 1'b0;
    end else begin
      if (clear_status) begin
        done_flag_q <= 1'b0;
        capture_error_flag_q <= 1'b0;
        start_refused_flag_q <= 1'b0;
        bin_overflow_flag_q <= 1'b0;
        aborted_flag_q <= 1'b0;
      end
      if (block_done) begin
        done_flag_q <= 1'b1;
      end
      if (capture_error) begin
        capture_error_flag_q <= 1'b1;
      end
      if (start_refused) begin
        start_refused_flag_q <= 1'b1;
      end
      if (bin_overflow) begin
        bin_overflow_flag_q <= 1'b1;
      end
      if (aborted | (command_write & data_q[4])) begin
        aborted_flag_q <= 1'b1;
      end
    end
  end

  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (~rst_n | block_counted),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_q <= 16'd0;
      update_cycles_q <= 16'd0;
      coefficients_held_q <= 1'b0;
    end else begin
      blocks_q <= blocks_q + 16'd1;
      update_cycles_q <= update_cycles;
      coefficients_held_q <= block_holds_coefficients_q;
    end
  end

  // borrowed memory access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_request <= 1'b0;
    end else if ((state_q == DECODE) & is_memory & ~upper_half & ~memory_busy) begin
      mem_request <= 1'b1;
    end else if (mem_done) begin
      mem_request <= 1'b0;
    end
  end

  logic [31:0] write_hold_q;
  logic [31:0] read_hold_q;
  logic        access_clk;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      ((state_q == DECODE) & is_memory & ~upper_half & ~memory_busy),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    ring_target <= memory_target;
    ring_write <= write_q;
    ring_addr <= memory_word;
    ring_wdata <= {write_hold_q, data_q};
  end

  // read data taken beside each source, then selected at leisure
  logic                capture_enable;
  logic                reference_clk;
  logic                observation_clk;
  logic                bins_clk;
  logic [31:0]         reference_word_q;
  logic [31:0]         observation_word_q;
  logic [63:0]         bins_word_q;
  logic [LANES*48-1:0] bank_word;

  assign capture_enable = mem_request & mem_done & ~ring_write;

  clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (capture_enable & (ring_target == TARGET_REFERENCE)),
    .test_enable (scan_en),
    .gated_clk   (reference_clk)
  );

  clock_gate u_observation_gate (
    .clk         (clk),
    .enable      (capture_enable & (ring_target == TARGET_OBSERVATION)),
    .test_enable (scan_en),
    .gated_clk   (observation_clk)
  );

  clock_gate u_bins_gate (
    .clk         (clk),
    .enable      (capture_enable & (ring_target == TARGET_BINS)),
    .test_enable (scan_en),
    .gated_clk   (bins_clk)
  );

  always_ff @(posedge reference_clk) begin
    reference_word_q <= ref_buffer_dout;
  end

  always_ff @(posedge observation_clk) begin
    observation_word_q <= obs_buffer_dout;
  end

  always_ff @(posedge bins_clk) begin
    bins_word_q <= bin_dout;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_bank_word
    logic bank_clk;

    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (capture_enable & (ring_target == TARGET_BANK + 3'(lane))),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    logic [47:0] word_q;

    always_ff @(posedge bank_clk) begin
      word_q <= bank_dout[lane*48 +: 48];
    end

    assign bank_word[lane*48 +: 48] = word_q;
  end

  logic [63:0] memory_word_read;

  always_comb begin
    memory_word_read = {32'd0, reference_word_q};
    case (ring_target)
      TARGET_REFERENCE: memory_word_read = {32'd0, reference_word_q};
      TARGET_OBSERVATION: memory_word_read = {32'd0, observation_word_q};
      TARGET_BINS: memory_word_read = bins_word_q;
      default: begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (ring_target == TARGET_BANK + 3'(lane)) begin
            memory_word_read = {16'd0, bank_word[lane*48 +: 48]};
          end
        end
      end
    endcase
  end

  // half-word holding registers
  logic write_hold_clk;
  logic read_hold_clk;

  clock_gate u_write_hold_gate (
    .clk         (clk),
    .enable      (~rst_n | ((state_q == DECODE) & is_memory & upper_half & write_q)),
    .test_enable (scan_en),
    .gated_clk   (write_hold_clk)
  );

  clock_gate u_read_hold_gate (
    .clk         (clk),
    .enable      (~rst_n | ((state_q == FORMAT) & ~ring_write & (ring_target >= TARGET_BINS))),
    .test_enable (scan_en),
    .gated_clk   (read_hold_clk)
  );

  always_ff @(posedge write_hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_hold_q <= 32'd0;
    end else begin
      write_hold_q <= data_q;
    end
  end

  always_ff @(posedge read_hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_hold_q <= 32'd0;
    end else begin
      read_hold_q <= memory_word_read[63:32];
    end
  end

  // response fields are held for the ring node and carry no reset
  logic [1:0]  next_status;
  logic [31:0] next_data;
  logic        load_response;

  always_comb begin
    next_status = STATUS_OK;
    next_data = data_q;
    if (state_q == FORMAT) begin
      if (~ring_write) begin
        next_data = memory_word_read[31:0];
      end
    end else if (state_q == COMMAND) begin
      if (start_refused | clear_refused) begin
        next_status = STATUS_BUSY;
      end
    end else if (~is_register & ~is_memory) begin
      next_status = STATUS_ERROR;
    end else if (is_register) begin
      if (~write_q) begin
        next_data = register_read;
      end
    end else if (upper_half) begin
      if (~write_q) begin
        next_data = read_hold_q;
      end
    end else if (memory_busy) begin
      next_status = STATUS_BUSY;
    end
  end

  assign load_response = ((state_q == DECODE) & ~command_write & ~(is_memory & ~upper_half & ~memory_busy))
                         | ((state_q == COMMAND) & (abort_wait_q == 3'd0))
                         | (state_q == FORMAT);

  logic response_clk;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (load_response),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_status <= next_status;
    response_data <= next_data;
  end

  // transfer sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      abort_wait_q <= 3'd0;
      acknowledge_level <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (accept) begin
            state_q <= DECODE;
          end
        end
        DECODE: begin
          if (command_write) begin
            state_q <= COMMAND;
            abort_wait_q <= data_q[4] ? 3'd7 : 3'd0;
          end else if (is_memory & ~upper_half & ~memory_busy) begin
            state_q <= MEMORY;
          end else begin
            state_q <= RESPOND;
          end
        end
        COMMAND: begin
          // an abort is given time to return the engine to idle before start is judged
          if (abort_wait_q != 3'd0) begin
            abort_wait_q <= (phase == PHASE_IDLE) & (abort_wait_q < 3'd5) ? 3'd0 : abort_wait_q - 3'd1;
          end else begin
            state_q <= RESPOND;
          end
        end
        MEMORY: begin
          if (mem_done) begin
            state_q <= FORMAT;
          end
        end
        FORMAT: begin
          state_q <= RESPOND;
        end
        RESPOND: begin
          // a request dropped by a ring reset is completed here without an acknowledge
          if (request_sync) begin
            acknowledge_level <= 1'b1;
            state_q <= RELEASE;
          end else begin
            state_q <= IDLE;
          end
        end
        RELEASE: begin
          if (~request_sync) begin
            acknowledge_level <= 1'b0;
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

endmodule
