module dpd_sequencer
  import dpd_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 start,
  input  logic                 initialize,
  input  logic                 abort,
  input  logic                 halt,
  input  logic                 mem_request,
  output logic                 mem_done,
  output logic                 stall_q,
  output logic                 ring_slot_q,
  output logic                 replay_q,
  output logic                 halted,
  output logic [2:0]           phase,
  output logic                 block_start,
  output logic                 block_done,
  output logic                 aborted,
  output logic                 factor_uninitialized,
  output logic [15:0]          update_cycles,
  output logic                 capture_start,
  input  logic                 capture_done,
  input  logic                 capture_error,
  output logic                 binning_start,
  input  logic                 binning_done,
  output logic                 term_request,
  output logic                 term_shift,
  output logic                 factor_initialize,
  output logic                 update_start,
  output logic [7:0]           sample,
  output logic                 params_zero,
  output logic                 pass_initialize,
  output logic                 sums_clear,
  output logic                 sum_read,
  output logic [4:0]           sum_column,
  output logic                 sum_early,
  output logic [LANES-1:0]     slot_valid,
  output logic [LANES-1:0]     word_read,
  output logic [LANES*8-1:0]   slot_address,
  output logic [LANES*5-1:0]   slot_row,
  output logic [LANES*5-1:0]   slot_gain_row,
  output logic [LANES*5-1:0]   slot_column,
  output logic [LANES-1:0]     gain_load,
  input  logic [LANES*40-1:0]  read_word,
  output logic                 weight_valid,
  output logic [4:0]           weight_index,
  output logic [19:0]          weight_re,
  output logic [19:0]          weight_im
);

  localparam int UPDATE_LENGTH = update_length(LANES);
  localparam int FIRST_ISSUE = FIRST_MULTIPLY - 3;
  localparam int EARLY = early_columns(LANES);
  localparam int EARLY_START = early_start(LANES);
  localparam int FILL_LENGTH = 232;
  localparam logic [255:0] WEIGHT_ADDRESS = weight_addresses(LANES);
  localparam logic [63:0] WEIGHT_LANE = weight_lanes(LANES);
  localparam int COEFFICIENT_LENGTH = TERMS + 5;

  // global stall: borrowed ring accesses and halt
  logic accept;
  logic halt_q;

  assign accept = mem_request && !ring_slot_q && !replay_q;

  // these three steer the SRAM inputs, so they take the reset synchronously to avoid cutting an access mid-cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
      ring_slot_q <= 1'b0;
      replay_q <= 1'b0;
    end else begin
      ring_slot_q <= accept;
      replay_q <= ring_slot_q;
      stall_q <= accept || ring_slot_q || halt;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_done <= 1'b0;
      halt_q <= 1'b0;
    end else begin
      mem_done <= ring_slot_q;
      halt_q <= halt;
    end
  end

  assign halted = halt_q & stall_q;

  // incoming events are registered and held through a stall until a running edge takes them. A held
  // abort is taken before a held start, so the start waits one more edge behind it, and an abort drops
  // a start held from before it.
  logic start_seen;
  logic initialize_seen;
  logic abort_seen;
  logic capture_done_seen;
  logic capture_error_seen;
  logic binning_done_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      initialize_seen <= 1'b0;
      abort_seen <= 1'b0;
      capture_done_seen <= 1'b0;
      capture_error_seen <= 1'b0;
      binning_done_seen <= 1'b0;
    end else begin
      start_seen <= start | (start_seen & (stall_q | abort_seen) & ~abort);
      initialize_seen <= (start & initialize) | (initialize_seen & (stall_q | abort_seen) & ~abort);
      abort_seen <= abort | (abort_seen & stall_q);
      capture_done_seen <= capture_done | (capture_done_seen & stall_q);
      capture_error_seen <= capture_error | (capture_error_seen & stall_q);
      binning_done_seen <= binning_done | (binning_done_seen & stall_q);
    end
  end

  logic run_clk;

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (~stall_q),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  // phases
  logic [2:0] phase_q;
  logic [8:0] count_q;
  logic [8:0] count_next;
  logic pass_q;
  logic initialize_q;
  logic [7:0] sample_q;
  logic last_cycle;
  logic fill_done;
  logic [2:0] phase_next;
  logic pass_next;

  assign last_cycle = count_q == 9'(UPDATE_LENGTH - 1);
  assign fill_done = count_q == 9'(FILL_LENGTH - 1);

  always_comb begin
    phase_next = phase_q;
    pass_next = pass_q;
    count_next = count_q + 9'd1;
    if (abort_seen) begin
      phase_next = PHASE_IDLE;
      pass_next = 1'b0;
    end else begin
      case (phase_q)
        PHASE_IDLE: begin
          if (start_seen) phase_next = PHASE_CAPTURE;
        end
        PHASE_CAPTURE: begin
          if (capture_error_seen) phase_next = PHASE_IDLE;
          else if (capture_done_seen) phase_next = PHASE_BINNING;
        end
        PHASE_BINNING: begin
          if (binning_done_seen) begin
            phase_next = PHASE_PROLOGUE;
            count_next = '0;
          end
        end
        PHASE_PROLOGUE: begin
          if (!pass_q && fill_done) begin
            pass_next = 1'b1;
            count_next = '0;
          end else if (pass_q && last_cycle) begin
            phase_next = PHASE_UPDATE;
            count_next = '0;
          end
        end
        PHASE_UPDATE: begin
          if (last_cycle) begin
            count_next = '0;
            if (sample_q == 8'(LAST_UPDATE)) begin
              phase_next = PHASE_COEFFICIENTS;
              pass_next = 1'b0;
            end
          end
        end
        PHASE_COEFFICIENTS: begin
          if (count_q == 9'(COEFFICIENT_LENGTH - 1)) phase_next = PHASE_IDLE;
        end
        default: phase_next = PHASE_IDLE;
      endcase
    end
  end

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= PHASE_IDLE;
      pass_q <= 1'b0;
      count_q <= '0;
      initialize_q <= 1'b0;
    end else begin
      phase_q <= phase_next;
      pass_q <= pass_next;
      count_q <= count_next;
      if (phase_q == PHASE_IDLE && start_seen) begin
        initialize_q <= initialize_seen | factor_uninitialized;
      end
    end
  end

  logic sample_clk;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (~stall_q & ((phase_q == PHASE_PROLOGUE & phase_next == PHASE_UPDATE) | (phase_q == PHASE_UPDATE & last_cycle))),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q <= '0;
    end else begin
      sample_q <= phase_q == PHASE_PROLOGUE ? 8'(FIRST_UPDATE) : sample_q + 8'd1;
    end
  end

  assign phase = phase_q;
  assign sample = sample_q;

  // pulses toward units that do not hold in a stall are seen once
  logic block_start_q;
  logic block_done_q;
  logic aborted_q;
  logic capture_start_q;
  logic binning_start_q;
  logic factor_initialize_q;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_start_q <= 1'b0;
      block_done_q <= 1'b0;
      aborted_q <= 1'b0;
      capture_start_q <= 1'b0;
      binning_start_q <= 1'b0;
      factor_initialize_q <= 1'b0;
    end else begin
      block_start_q <= phase_q == PHASE_IDLE && start_seen && !abort_seen;
      capture_start_q <= phase_q == PHASE_IDLE && start_seen && !abort_seen;
      binning_start_q <= phase_q == PHASE_CAPTURE && phase_next == PHASE_BINNING;
      block_done_q <= phase_q == PHASE_COEFFICIENTS && phase_next == PHASE_IDLE && !abort_seen;
      aborted_q <= abort_seen;
      factor_initialize_q <= phase_q == PHASE_BINNING && phase_next == PHASE_PROLOGUE && initialize_q;
    end
  end

  // capture and binning take the abort a cycle before abort_seen, so a start registered in that cycle is dropped
  assign block_start = block_start_q & ~stall_q;
  assign capture_start = capture_start_q & ~stall_q & ~abort_seen;
  assign binning_start = binning_start_q & ~stall_q & ~abort_seen;
  assign block_done = block_done_q & ~stall_q;
  assign aborted = aborted_q & ~stall_q;
  assign factor_initialize = factor_initialize_q;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_uninitialized <= 1'b1;
    end else if (abort_seen) begin
      factor_uninitialized <= 1'b1;
    end else if (factor_initialize_q) begin
      factor_uninitialized <= 1'b0;
    end
  end

  // schedule of the cycle that follows
  logic prologue_next;
  logic update_next;
  logic pass_running_next;
  logic fill_next;

  assign prologue_next = phase_next == PHASE_PROLOGUE;
  assign update_next = phase_next == PHASE_UPDATE;
  assign pass_running_next = (prologue_next && pass_next) || update_next;
  assign fill_next = prologue_next && !pass_next;

  // boundary jobs, one column every four cycles: the main jobs at the start of an update, the early
  // columns of the next update once the lanes are done with them, except after the last update
  logic main_read;
  logic early_read;

  assign main_read = update_next
                  && count_next < 9'(4 * (TERMS - EARLY))
                  && count_next[1:0] == 2'd0;
  assign early_read = pass_running_next
                   && !(update_next && sample_q == 8'(LAST_UPDATE))
                   && count_next >= 9'(EARLY_START - 2)
                   && count_next <= 9'(EARLY_START - 2 + 4 * EARLY)
                   && count_next[1:0] == 2'(EARLY_START - 2);

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_request <= 1'b0;
      term_shift <= 1'b0;
      update_start <= 1'b0;
      sum_read <= 1'b0;
      sum_early <= 1'b0;
      sums_clear <= 1'b0;
      params_zero <= 1'b0;
      pass_initialize <= 1'b0;
    end else begin
      // fill: samples 0 to 5 into the delay line, sample 6 waiting
      term_request <= (fill_next && count_next < 9'd224 && count_next[4:0] == 5'd0)
                   || (update_next && count_next == 9'd1);
      term_shift <= (fill_next && count_next < 9'd192 && count_next[4:0] == 5'd28)
                 || (pass_running_next && count_next == 9'(UPDATE_LENGTH - 1));
      update_start <= update_next && count_next == 9'd0;
      sum_read <= main_read || early_read;
      sum_early <= early_read;
      sums_clear <= fill_next && count_next == 9'd0;
      params_zero <= prologue_next;
      pass_initialize <= prologue_next && initialize_q;
    end
  end

  always_ff @(posedge run_clk) begin
    if (early_read) sum_column <= 5'((count_next - 9'(EARLY_START - 2)) >> 2);
    else sum_column <= 5'((count_next >> 2) + 9'(EARLY + 1));
  end

  // slot issue per lane: one word every two cycles, streams A and B alternating
  for (genvar lane = 0; lane < LANES; lane++) begin : g_slot
    localparam int WORDS = lane_words(LANES, lane);
    localparam logic [79:0] ROWS_A = stream_rows(LANES, lane, 0);
    localparam logic [79:0] ROWS_B = stream_rows(LANES, lane, 1);

    logic [7:0] slot_q;
    logic [3:0] position_q [2];
    logic [4:0] column_q [2];
    logic issue;
    logic gain_issue;
    logic gain_stream;
    logic stream;
    logic [4:0] row;
    logic [4:0] column;
    logic [4:0] next_row;
    logic [3:0] next_position;

    assign issue = pass_running_next
                && count_next >= 9'(FIRST_ISSUE)
                && count_next < 9'(FIRST_ISSUE + 2 * WORDS)
                && count_next[0] == 1'(FIRST_ISSUE);
    assign gain_issue = pass_running_next
                     && (count_next == 9'(FIRST_ISSUE - 4) || count_next == 9'(FIRST_ISSUE - 2));
    assign gain_stream = count_next == 9'(FIRST_ISSUE - 2);
    assign stream = slot_q[0];
    assign row = stream ? ROWS_B[position_q[1]*5 +: 5] : ROWS_A[position_q[0]*5 +: 5];
    assign column = column_q[stream];
    assign next_position = position_q[stream] + 4'd1;
    assign next_row = stream ? ROWS_B[next_position*5 +: 5] : ROWS_A[next_position*5 +: 5];

    always_ff @(posedge run_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid[lane] <= 1'b0;
        gain_load[lane] <= 1'b0;
        word_read[lane] <= 1'b0;
      end else begin
        slot_valid[lane] <= issue || gain_issue;
        gain_load[lane] <= gain_issue;
        word_read[lane] <= phase_next == PHASE_COEFFICIENTS && count_next < 9'(TERMS)
                        && WEIGHT_LANE[count_next[4:0]*2 +: 2] == 2'(lane);
      end
    end

    logic stream_start;
    logic slot_clk;
    logic position_clk;
    logic address_clk;
    logic row_clk;
    logic [4:0] first_row;

    assign stream_start = pass_running_next && count_next == 9'd0;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (~stall_q & (stream_start | issue)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= stream_start ? 8'd0 : slot_q + 8'd1;
    end

    // one gate for both streams, because an entry alone has only four flops
    clock_gate u_position_gate (
      .clk         (clk),
      .enable      (~stall_q & (stream_start | (issue & column == 5'(WEIGHT_COLUMN)))),
      .test_enable (scan_en),
      .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk) begin
      position_q[0] <= stream_start ? 4'd0 : stream ? position_q[0] : position_q[0] + 4'd1;
      position_q[1] <= stream_start ? 4'd0 : stream ? position_q[1] + 4'd1 : position_q[1];
    end

    always_ff @(posedge run_clk) begin
      if (stream_start) begin
        column_q[0] <= ROWS_A[4:0] + 5'd1;
        column_q[1] <= ROWS_B[4:0] + 5'd1;
      end else if (issue) begin
        if (column == 5'(WEIGHT_COLUMN)) begin
          column_q[stream] <= next_row + 5'd1;
        end else begin
          column_q[stream] <= column + 5'd1;
        end
      end
    end

    // the first gain of each stream travels in a slot of its own before the stream starts
    clock_gate u_address_gate (
      .clk         (clk),
      .enable      (~stall_q & (gain_issue | issue | phase_next == PHASE_COEFFICIENTS)),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      slot_address[lane*8 +: 8] <= gain_issue ? 8'(gain_stream)
                                 : issue ? slot_q
                                 : WEIGHT_ADDRESS[count_next[4:0]*8 +: 8];
    end

    assign first_row = gain_stream ? ROWS_B[4:0] : ROWS_A[4:0];

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (~stall_q & (gain_issue | issue)),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      slot_row[lane*5 +: 5] <= gain_issue ? first_row : row;
      slot_column[lane*5 +: 5] <= gain_issue ? first_row : column;
    end

    always_ff @(posedge run_clk) begin
      if (issue && !gain_issue) begin
        slot_gain_row[lane*5 +: 5] <= next_row;
      end
    end

    // slots are two cycles apart, so two words of one row are never closer than four
    logic [4:0] previous_row;

    always_ff @(posedge run_clk) begin
      if (stream_start) begin
        previous_row <= NO_ROW;
      end else if (issue) begin
        previous_row <= row;
      end
    end

    // the verdicts wait for the next edge, because a reset held from power-up shows on rst_n only after the first edge
    assert property (@(posedge run_clk) disable iff (!rst_n) issue && row == NO_ROW |=> 1'b0)
      else $error("lane %0d: slot past the end of its stream", lane);
    assert property (@(posedge run_clk) disable iff (!rst_n) issue && row == previous_row |=> 1'b0)
      else $error("lane %0d: row %0d issued in consecutive slots", lane, $past(row));
  end

  // coefficient write-out: read at c, lane read register at c + 3, weight at c + 4
  logic [3:0] weight_pending;
  logic [4:0] weight_slot [4];
  logic [39:0] weight_word;

  always_comb begin
    weight_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (WEIGHT_LANE[weight_slot[3]*2 +: 2] == 2'(lane)) weight_word = read_word[lane*40 +: 40];
    end
  end

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_pending <= '0;
      weight_valid <= 1'b0;
    end else begin
      weight_pending <= {weight_pending[2:0], phase_next == PHASE_COEFFICIENTS && count_next < 9'(TERMS)};
      weight_valid <= weight_pending[3];
    end
  end

  always_ff @(posedge run_clk) begin
    weight_slot[0] <= 5'(count_next);
    for (int d = 1; d < 4; d++) begin
      weight_slot[d] <= weight_slot[d-1];
    end
  end

  logic weight_clk;

  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (~stall_q & weight_pending[3]),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_index <= weight_slot[3];
    weight_re <= weight_word[39:20];
    weight_im <= weight_word[19:0];
  end

  // longest update of the block
  logic [15:0] length_q;
  logic [15:0] longest_q;

  logic length_clk;
  logic longest_clk;
  logic cycles_clk;

  clock_gate u_length_gate (
    .clk         (clk),
    .enable      (~stall_q & (update_start | length_q != 16'hFFFF)),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk or negedge rst_n) begin
    if (!rst_n) begin
      length_q <= '0;
    end else begin
      length_q <= update_start ? 16'd1 : length_q + 16'd1;
    end
  end

  clock_gate u_longest_gate (
    .clk         (clk),
    .enable      (~stall_q & update_start & (sample_q == 8'(FIRST_UPDATE) | length_q > longest_q)),
    .test_enable (scan_en),
    .gated_clk   (longest_clk)
  );

  always_ff @(posedge longest_clk or negedge rst_n) begin
    if (!rst_n) begin
      longest_q <= '0;
    end else begin
      longest_q <= sample_q == 8'(FIRST_UPDATE) ? 16'd0 : length_q;
    end
  end

  clock_gate u_cycles_gate (
    .clk         (clk),
    .enable      (~stall_q & phase_q == PHASE_COEFFICIENTS & count_q == 9'd0),
    .test_enable (scan_en),
    .gated_clk   (cycles_clk)
  );

  always_ff @(posedge cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_cycles <= '0;
    end else begin
      update_cycles <= length_q > longest_q ? length_q : longest_q;
    end
  end

endmodule
