module dpd_lane_inner
  import dpd_pkg::*;
(
  input  logic        clk,
  input  logic        run_clk,
  input  logic        run,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        word_load,
  input  logic [4:0]  word_column,
  input  logic [39:0] word,
  input  logic [31:0] term,
  input  logic        sums_clear,
  input  logic        sum_read,
  input  logic [4:0]  sum_column,
  output logic [59:0] inner_sum
);

  logic signed [15:0] term_re;
  logic signed [15:0] term_im;

  assign term_re = term[31:16];
  assign term_im = term[15:0];

  // real products over two cycles: rr and ii, then ir and ri with the word's parts swapped
  logic [3:0] stage_valid;
  logic [4:0] stage_column [4];
  logic [39:0] word_q;
  logic signed [28:0] product_a_high;
  logic signed [28:0] product_a_low;
  logic signed [28:0] product_b_high;
  logic signed [28:0] product_b_low;
  logic signed [36:0] high_a;
  logic signed [36:0] low_a;
  logic signed [36:0] high_b;
  logic signed [36:0] low_b;
  logic signed [36:0] complex_value;
  logic subtract;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], word_load};
    end
  end

  always_ff @(posedge run_clk) begin
    stage_column[0] <= word_column;
    for (int d = 1; d < 4; d++) begin
      stage_column[d] <= stage_column[d-1];
    end
    word_q <= word_load ? word : {word_q[19:0], word_q[39:20]};
    product_a_high <= $signed(word_q[39:20]) * $signed(term_re[15:8]);
    product_a_low <= $signed(word_q[39:20]) * $signed({1'b0, term_re[7:0]});
    product_b_high <= $signed(word_q[19:0]) * $signed(term_im[15:8]);
    product_b_low <= $signed(word_q[19:0]) * $signed({1'b0, term_im[7:0]});
    complex_value <= high_a + low_a + high_b + low_b + 37'({subtract, 1'b0});
  end

  // the real part subtracts the ii product: both of its halves are inverted and 2 is added,
  // so the four halves meet in one carry-save sum instead of two carry chains and a multiplexer
  assign subtract = stage_valid[1];
  assign high_a = 37'(product_a_high) <<< 8;
  assign low_a = 37'(product_a_low);
  assign high_b = (37'(product_b_high) <<< 8) ^ {37{subtract}};
  assign low_b = 37'(product_b_low) ^ {37{subtract}};

  // rounded product added to its column: real part three cycles after the word is written, imaginary four
  logic signed [29:0] accumulator_re [TERMS];
  logic signed [29:0] accumulator_im [TERMS];
  logic signed [29:0] rounded;
  logic signed [29:0] total;
  logic [4:0] column;

  logic signed [29:0] current;

  assign column = stage_valid[2] ? stage_column[2] : stage_column[3];
  assign rounded = 30'(round_shift(64'(complex_value), 12));
  assign total = current + rounded;

  always_comb begin
    current = '0;
    for (int j = 1; j <= TERMS; j++) begin
      if (column == 5'(j)) current = stage_valid[2] ? accumulator_re[j-1] : accumulator_im[j-1];
    end
  end

  // one clock gate per accumulator part in place of hold multiplexers
  for (genvar j = 1; j <= TERMS; j++) begin : g_column
    logic clear;
    logic real_clk;
    logic imaginary_clk;

    assign clear = sums_clear | (sum_read & sum_column == 5'(j));

    clock_gate u_real_gate (
      .clk         (clk),
      .enable      (run & (clear | (stage_valid[2] & column == 5'(j)))),
      .test_enable (scan_en),
      .gated_clk   (real_clk)
    );

    clock_gate u_imaginary_gate (
      .clk         (clk),
      .enable      (run & (clear | (stage_valid[3] & column == 5'(j)))),
      .test_enable (scan_en),
      .gated_clk   (imaginary_clk)
    );

    logic signed [29:0] real_part;
    logic signed [29:0] imaginary_part;

    always_ff @(posedge real_clk) begin
      real_part <= clear ? 30'd0 : total;
    end

    always_ff @(posedge imaginary_clk) begin
      imaginary_part <= clear ? 30'd0 : total;
    end

    assign accumulator_re[j-1] = real_part;
    assign accumulator_im[j-1] = imaginary_part;
  end

  // column read by the boundary cell, column 0 reads zero
  logic [59:0] column_sum;

  always_comb begin
    column_sum = '0;
    for (int j = 1; j <= TERMS; j++) begin
      if (sum_column == 5'(j)) column_sum = {accumulator_re[j-1], accumulator_im[j-1]};
    end
  end

  always_ff @(posedge run_clk) begin
    inner_sum <= sum_read ? column_sum : 60'd0;
  end

  // the verdict waits for the next edge, because a reset held from power-up shows on rst_n only after the first edge
  assert property (@(posedge run_clk) disable iff (!rst_n) (stage_valid[2] || stage_valid[3]) && sum_read && column == sum_column |=> 1'b0)
    else $error("inner product lands on the column being read");

endmodule
