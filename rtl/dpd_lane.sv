module dpd_lane
  import dpd_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall_q,
  input  logic        ring_slot_q,
  input  logic        replay_q,
  input  logic [2:0]  ring_target,
  input  logic        ring_write,
  input  logic [7:0]  ring_addr,
  input  logic [63:0] ring_wdata,
  output logic [47:0] bank_dout,
  input  logic        slot_valid,
  input  logic        word_read,
  input  logic [7:0]  slot_address,
  input  logic [4:0]  slot_column,
  input  logic        gain_load,
  input  logic        pass_initialize,
  input  logic [47:0] param,
  input  logic [31:0] term,
  input  logic        sums_clear,
  input  logic        sum_read,
  input  logic [4:0]  sum_column,
  output logic [59:0] inner_sum,
  output logic [39:0] read_word
);

  localparam logic [2:0] TARGET = 3'(3 + LANE);

  logic run_clk;

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (~stall_q),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  // lane input registers of the broadcasts
  logic signed [23:0] param_re;
  logic signed [23:0] param_im;
  logic [31:0] term_q;

  always_ff @(posedge run_clk) begin
    param_re <= param[47:24];
    param_im <= param[23:0];
    term_q <= term;
  end

  // slot pipeline, index d is cycle R + d after the read access R
  // a gain slot only carries the first gain of a stream and leaves the bank alone
  logic word_slot;
  logic [5:0] stage_valid;
  logic [3:0] stage_gain;
  logic [5:0] stage_stream;
  logic [7:0] stage_address [6];
  logic [4:0] stage_column [6];

  assign word_slot = slot_valid & ~gain_load;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_gain <= '0;
    end else begin
      stage_valid <= {stage_valid[4:0], word_slot};
      stage_gain <= {stage_gain[2:0], gain_load};
    end
  end

  always_ff @(posedge run_clk) begin
    stage_stream <= {stage_stream[4:0], slot_address[0]};
    stage_address[0] <= slot_address;
    stage_column[0] <= slot_column;
    for (int d = 1; d < 6; d++) begin
      stage_address[d] <= stage_address[d-1];
      stage_column[d] <= stage_column[d-1];
    end
  end

  logic initialize_q;

  always_ff @(posedge run_clk) begin
    initialize_q <= pass_initialize;
  end

  // bank read register, no logic in front
  logic [39:0] read_q;

  always_ff @(posedge run_clk) begin
    read_q <= bank_dout[39:0];
  end

  // copy for the second cycle of the word; a borrowed ring read may change the bank output after a write
  logic [39:0] word_q;

  always_ff @(posedge run_clk) begin
    word_q <= read_q[39:0];
  end

  logic signed [19:0] old_re;
  logic signed [19:0] old_im;

  assign old_re = word_q[39:20];
  assign old_im = word_q[19:0];
  assign read_word = read_q[39:0];

  // gain per stream
  logic signed [23:0] gain_a_re;
  logic signed [23:0] gain_a_im;
  logic signed [23:0] gain_b_re;
  logic signed [23:0] gain_b_im;

  // multiply: b p at R + 2, U v at R + 3; the operand register takes the gain as it is written
  logic signed [23:0] operand_re;
  logic signed [23:0] operand_im;
  logic signed [23:0] gain_a_next_re;
  logic signed [23:0] gain_a_next_im;
  logic signed [23:0] gain_b_next_re;
  logic signed [23:0] gain_b_next_im;
  logic signed [47:0] product_rr;
  logic signed [47:0] product_ii;
  logic signed [47:0] product_ri;
  logic signed [47:0] product_ir;

  // an initializing pass reads a bank that has never been written, so its words enter as zero
  always_ff @(posedge run_clk) begin
    if (stage_valid[2] && initialize_q) begin
      operand_re <= '0;
      operand_im <= '0;
    end else if (stage_valid[2]) begin
      operand_re <= 24'($signed(read_q[39:20]));
      operand_im <= 24'($signed(read_q[19:0]));
    end else if (stage_stream[1]) begin
      operand_re <= gain_b_next_re;
      operand_im <= gain_b_next_im;
    end else begin
      operand_re <= gain_a_next_re;
      operand_im <= gain_a_next_im;
    end
    product_rr <= operand_re * param_re;
    product_ii <= operand_im * param_im;
    product_ri <= operand_re * param_im;
    product_ir <= operand_im * param_re;
  end

  // sum: 2^17 U + b p at R + 3, 2^16 b + U v at R + 4
  logic signed [49:0] addend_re;
  logic signed [49:0] addend_im;
  logic signed [49:0] sum_re;
  logic signed [49:0] sum_im;

  always_comb begin
    if (stage_valid[4]) begin
      addend_re = stage_stream[4] ? 50'(gain_b_re) <<< 16 : 50'(gain_a_re) <<< 16;
      addend_im = stage_stream[4] ? 50'(gain_b_im) <<< 16 : 50'(gain_a_im) <<< 16;
    end else if (initialize_q) begin
      addend_re = '0;
      addend_im = '0;
    end else begin
      addend_re = 50'(old_re) <<< 17;
      addend_im = 50'(old_im) <<< 17;
    end
  end

  always_ff @(posedge run_clk) begin
    sum_re <= 50'(product_rr) - 50'(product_ii) + addend_re;
    sum_im <= 50'(product_ri) + 50'(product_ir) + addend_im;
  end

  // round: new word at R + 4, new gain at R + 5
  logic signed [19:0] word_re;
  logic signed [19:0] word_im;
  logic signed [23:0] next_gain_re;
  logic signed [23:0] next_gain_im;

  assign word_re = 20'(saturate(round_shift(64'(sum_re), 17), 20));
  assign word_im = 20'(saturate(round_shift(64'(sum_im), 17), 20));
  assign next_gain_re = 24'(saturate(round_shift(64'(sum_re), 16), 24));
  assign next_gain_im = 24'(saturate(round_shift(64'(sum_im), 16), 24));

  // the gain of a row's first word arrives in the second cycle of the row before it, its weight word,
  // whose own U v product is not needed
  logic gain_from_bus;
  logic gain_from_round;

  assign gain_from_bus = (stage_valid[3] && stage_column[3] == 5'(WEIGHT_COLUMN)) || stage_gain[3];
  assign gain_from_round = stage_valid[5] && stage_column[5] != 5'(WEIGHT_COLUMN);

  always_comb begin
    gain_a_next_re = gain_a_re;
    gain_a_next_im = gain_a_im;
    gain_b_next_re = gain_b_re;
    gain_b_next_im = gain_b_im;
    if (gain_from_bus && !stage_stream[3]) begin
      gain_a_next_re = param_re;
      gain_a_next_im = param_im;
    end else if (gain_from_round && !stage_stream[5]) begin
      gain_a_next_re = next_gain_re;
      gain_a_next_im = next_gain_im;
    end
    if (gain_from_bus && stage_stream[3]) begin
      gain_b_next_re = param_re;
      gain_b_next_im = param_im;
    end else if (gain_from_round && stage_stream[5]) begin
      gain_b_next_re = next_gain_re;
      gain_b_next_im = next_gain_im;
    end
  end

  always_ff @(posedge run_clk) begin
    gain_a_re <= gain_a_next_re;
    gain_a_im <= gain_a_next_im;
    gain_b_re <= gain_b_next_re;
    gain_b_im <= gain_b_next_im;
  end

  // pipeline access of the bank: read at R, write at R + 5
  logic access_read_q;
  logic access_write_q;
  logic [7:0] access_address_q;
  logic [47:0] access_data_q;

  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      access_read_q <= 1'b0;
      access_write_q <= 1'b0;
    end else begin
      access_read_q <= word_slot | word_read;
      access_write_q <= stage_valid[4];
    end
  end

  always_ff @(posedge run_clk) begin
    access_address_q <= stage_valid[4] ? stage_address[4] : slot_address;
  end

  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (~stall_q & stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    access_data_q <= {8'd0, word_re, word_im};
  end

  // record of the access performed on each running edge
  logic record_read_q;
  logic [7:0] record_address_q;

  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      record_read_q <= 1'b0;
    end else begin
      record_read_q <= access_read_q;
    end
    record_address_q <= access_address_q;
  end

  // bank inputs: ring, replay, stall, pipeline
  logic ring_access;
  logic bank_enable;
  logic bank_write;
  logic bank_read;
  logic [7:0] bank_address;
  logic [47:0] bank_data;

  assign ring_access = ring_slot_q && ring_target == TARGET;

  always_comb begin
    bank_data = access_data_q;
    if (ring_access) begin
      bank_enable = 1'b1;
      bank_write = ring_write;
      bank_read = ~ring_write;
      bank_address = ring_addr;
      bank_data = ring_wdata[47:0];
    end else if (replay_q && record_read_q) begin
      bank_enable = 1'b1;
      bank_write = 1'b0;
      bank_read = 1'b1;
      bank_address = record_address_q;
    end else if (stall_q) begin
      bank_enable = 1'b0;
      bank_write = 1'b0;
      bank_read = 1'b0;
      bank_address = access_address_q;
    end else begin
      bank_enable = access_read_q | access_write_q;
      bank_write = access_write_q;
      bank_read = access_read_q;
      bank_address = access_address_q;
    end
  end

  sram_256x48 u_bank (
    .clk  (clk),
    .men  (bank_enable),
    .wen  (bank_write),
    .ren  (bank_read),
    .addr (bank_address),
    .din  (bank_data),
    .dout (bank_dout)
  );

  // inner product of each written word with the next sample's term
  dpd_lane_inner u_inner (
    .clk         (clk),
    .run_clk     (run_clk),
    .run         (~stall_q),
    .scan_en     (scan_en),
    .rst_n       (rst_n),
    .word_load   (stage_valid[4]),
    .word_column (stage_column[4]),
    .word        ({word_re, word_im}),
    .term        (term_q),
    .sums_clear  (sums_clear),
    .sum_read    (sum_read),
    .sum_column  (sum_column),
    .inner_sum   (inner_sum)
  );

  // a read and a write never meet on the single port
  // the verdict waits for the next edge, because a reset held from power-up shows on rst_n only after the first edge
  assert property (@(posedge run_clk) disable iff (!rst_n) (word_slot || word_read) && stage_valid[4] |=> 1'b0)
    else $error("lane %0d: read and write on one cycle", LANE);

endmodule
