module dpd_coef_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall_q,
  input  logic        weight_valid,
  input  logic [4:0]  weight_index,
  input  logic [19:0] weight_re,
  input  logic [19:0] weight_im,
  output logic        coef_valid,
  output logic [4:0]  coef_index,
  output logic [15:0] coef_i,
  output logic [15:0] coef_q
);

  logic        valid_clk;
  logic        data_clk;
  logic        valid_q;
  logic [15:0] narrow_re;
  logic [15:0] narrow_im;

  function automatic logic [15:0] narrow_weight(input logic [19:0] value);
    logic signed [17:0] shifted;
    logic               round_up;
    logic signed [18:0] rounded;
    shifted = $signed(value[19:2]);
    round_up = value[1] & (value[0] | value[2]);
    rounded = $signed({shifted[17], shifted}) + $signed({18'b0, round_up});
    if (rounded > 19'sd32767) begin
      narrow_weight = 16'h7fff;
    end else if (rounded < -19'sd32768) begin
      narrow_weight = 16'h8000;
    end else begin
      narrow_weight = rounded[15:0];
    end
  endfunction

  assign narrow_re = narrow_weight(weight_re);
  assign narrow_im = narrow_weight(weight_im);

  // output registers hold through a stall, and the data also while no weight comes
  clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (~stall_q & (weight_valid | valid_q)),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (~stall_q & weight_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= weight_valid;
    end
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_index <= 5'd0;
      coef_i <= 16'd0;
      coef_q <= 16'd0;
    end else begin
      coef_index <= weight_index;
      coef_i <= narrow_re;
      coef_q <= narrow_im;
    end
  end

  // a register's content is shown in exactly one unstalled cycle
  assign coef_valid = valid_q & ~stall_q;

endmodule
