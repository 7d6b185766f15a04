module dpd_basis
  import dpd_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 stall_q,
  input  logic                 block_start,
  input  logic                 term_request,
  input  logic                 term_shift,
  output logic                 ref_read_en,
  output logic [7:0]           ref_read_addr,
  input  logic [31:0]          ref_read_data,
  input  logic                 sum_read,
  input  logic [4:0]           sum_column,
  input  logic                 sum_early,
  output logic [31:0]          boundary_term,
  input  logic [LANES-1:0]     slot_valid,
  input  logic [LANES*5-1:0]   slot_row,
  output logic [LANES*32-1:0]  lane_term
);

  logic run_clk;

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (~stall_q),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  // term engine: one shared multiplier, one sample per request
  logic [8:0] next_sample;
  logic [4:0] step;
  logic outside;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      if (term_request) step <= 5'd1;
      else if (step != 5'd0 && step != 5'd16) step <= step + 5'd1;
      else step <= 5'd0;
    end
  end

  // the read enable reaches the buffer's enable, so it takes the reset synchronously
  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      ref_read_en <= 1'b0;
    end else begin
      ref_read_en <= term_request && !next_sample[8];
    end
  end

  logic sample_clk;
  logic address_clk;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (~stall_q & (block_start | term_request)),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    next_sample <= block_start ? 9'd0 : next_sample + 9'd1;
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (~stall_q & term_request & ~block_start),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    ref_read_addr <= next_sample[7:0];
    outside <= next_sample[8];
  end

  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic [16:0] power;
  logic signed [15:0] t3_re;
  logic signed [15:0] t3_im;
  logic signed [15:0] t5_re;
  logic signed [15:0] t5_im;
  logic signed [33:0] product;
  logic signed [32:0] square_sum;
  logic signed [17:0] factor_a;
  logic signed [17:0] factor_b;
  logic [95:0] next_terms;

  always_comb begin
    factor_a = 18'(x_re);
    factor_b = 18'(x_re);
    case (step)
      5'd7: begin
        factor_a = 18'(x_im);
        factor_b = 18'(x_im);
      end
      5'd10: factor_b = $signed({1'b0, power});
      5'd11: begin
        factor_a = 18'(x_im);
        factor_b = $signed({1'b0, power});
      end
      5'd13: begin
        factor_a = 18'(t3_re);
        factor_b = $signed({1'b0, power});
      end
      5'd14: begin
        factor_a = 18'(t3_im);
        factor_b = $signed({1'b0, power});
      end
      default: ;
    endcase
  end

  always_ff @(posedge run_clk) begin
    product <= factor_a * factor_b;
  end

  // one clock gate per step of the term engine in place of hold multiplexers
  logic x_clk;
  logic square_clk;
  logic power_clk;
  logic t3_re_clk;
  logic t3_im_clk;
  logic t5_re_clk;
  logic t5_im_clk;
  logic terms_clk;

  clock_gate u_x_gate (
    .clk         (clk),
    .enable      (~stall_q & step == 5'd5),
    .test_enable (scan_en),
    .gated_clk   (x_clk)
  );

  always_ff @(posedge x_clk) begin
    x_re <= outside ? 16'sd0 : ref_read_data[31:16];
    x_im <= outside ? 16'sd0 : ref_read_data[15:0];
  end

  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (~stall_q & (step == 5'd7 | step == 5'd8)),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    square_sum <= step == 5'd7 ? 33'(product) : square_sum + 33'(product);
  end

  clock_gate u_power_gate (
    .clk         (clk),
    .enable      (~stall_q & step == 5'd9),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
  );

  always_ff @(posedge power_clk) begin
    power <= 17'(saturate_unsigned(round_shift(64'(square_sum), 15), 17));
  end

  clock_gate u_t3_re_gate (
    .clk         (clk),
    .enable      (~stall_q & step == 5'd11),
    .test_enable (scan_en),
    .gated_clk   (t3_re_clk)
  );

  always_ff @(posedge t3_re_clk) begin
    t3_re <= 16'(saturate(round_shift(64'(product), 15), 16));
  end

  clock_gate u_t3_im_gate (
    .clk         (clk),
    .enable      (~stall_q & step == 5'd12),
    .test_enable (scan_en),
    .gated_clk   (t3_im_clk)
  );

  always_ff @(posedge t3_im_clk) begin
    t3_im <= 16'(saturate(round_shift(64'(product), 15), 16));
  end

  clock_gate u_t5_re_gate (
    .clk         (clk),
    .enable      (~stall_q & step == 5'd14),
    .test_enable (scan_en),
    .gated_clk   (t5_re_clk)
  );

  always_ff @(posedge t5_re_clk) begin
    t5_re <= 16'(saturate(round_shift(64'(product), 15), 16));
  end

  clock_gate u_t5_im_gate (
    .clk         (clk),
    .enable      (~stall_q & step == 5'd15),
    .test_enable (scan_en),
    .gated_clk   (t5_im_clk)
  );

  always_ff @(posedge t5_im_clk) begin
    t5_im <= 16'(saturate(round_shift(64'(product), 15), 16));
  end

  clock_gate u_terms_gate (
    .clk         (clk),
    .enable      (~stall_q & step == 5'd16),
    .test_enable (scan_en),
    .gated_clk   (terms_clk)
  );

  always_ff @(posedge terms_clk) begin
    next_terms <= {x_re, x_im, t3_re, t3_im, t5_re, t5_im};
  end

  // delay line, tap m holds sample n + 1 - m during update n
  logic [95:0] taps [7];
  logic shift_clk;

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (~stall_q & (block_start | term_shift)),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    taps[0] <= block_start ? 96'd0 : next_terms;
    for (int m = 1; m < 7; m++) begin
      taps[m] <= block_start ? 96'd0 : taps[m-1];
    end
  end

  // term k of a tap: order k / 6 at tap k % 6
  function automatic logic [31:0] term_of(input logic [95:0] tap, input int index);
    if (index >= 12) return tap[31:0];
    if (index >= 6) return tap[63:32];
    return tap[95:64];
  endfunction

  // h_j for the boundary cell: taps 1 to 6 in its own update, taps 0 to 5 for the next one
  logic [31:0] boundary_value;

  always_comb begin
    boundary_value = '0;
    for (int k = 0; k < TERMS; k++) begin
      if (sum_column == 5'(k)) boundary_value = sum_early ? term_of(taps[k % 6], k) : term_of(taps[k % 6 + 1], k);
    end
  end

  always_ff @(posedge run_clk) begin
    if (sum_read) begin
      boundary_term <= boundary_value;
    end
  end

  // h_i(n + 1) per lane: select at R + 2, repeater, lane input at R + 5
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_term
    logic [2:0] valid_delay;
    logic [4:0] row_delay [3];
    logic [31:0] source_term;
    logic [31:0] repeat_term;
    logic [31:0] lane_value;

    always_comb begin
      lane_value = '0;
      for (int k = 0; k < TERMS; k++) begin
        if (row_delay[2] == 5'(k)) lane_value = term_of(taps[k % 6], k);
      end
    end

    always_ff @(posedge run_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_delay <= '0;
      end else begin
        valid_delay <= {valid_delay[1:0], slot_valid[lane]};
      end
    end

    always_ff @(posedge run_clk) begin
      row_delay[0] <= slot_row[lane*5 +: 5];
      row_delay[1] <= row_delay[0];
      row_delay[2] <= row_delay[1];
      if (valid_delay[2]) begin
        source_term <= lane_value;
      end
      repeat_term <= source_term;
    end

    assign lane_term[lane*32 +: 32] = repeat_term;
  end

endmodule
