`timescale 1ns / 1ps

module dpd_coef_port_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.57 clk = ~clk;

  logic        stall_q = 1'b0;
  logic        weight_valid = 1'b0;
  logic [4:0]  weight_index = '0;
  logic [19:0] weight_re = '0;
  logic [19:0] weight_im = '0;
  logic        coef_valid;
  logic [4:0]  coef_index;
  logic [15:0] coef_i;
  logic [15:0] coef_q;

  dpd_coef_port u_coef_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .stall_q      (stall_q),
    .weight_valid (weight_valid),
    .weight_index (weight_index),
    .weight_re    (weight_re),
    .weight_im    (weight_im),
    .coef_valid   (coef_valid),
    .coef_index   (coef_index),
    .coef_i       (coef_i),
    .coef_q       (coef_q)
  );

  // sat(rhe(w, 2), 16) in plain integer arithmetic
  function automatic logic [15:0] expected_part(input logic [19:0] weight);
    int value;
    int quotient;
    int remainder;
    value = int'($signed(weight));
    quotient = value >>> 2;
    remainder = value - quotient * 4;
    if (remainder > 2 || (remainder == 2 && (quotient % 2) != 0)) begin
      quotient++;
    end
    if (quotient > 32767) quotient = 32767;
    if (quotient < -32768) quotient = -32768;
    return 16'(quotient);
  endfunction

  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  logic [19:0] sent_re [$];
  logic [19:0] sent_im [$];
  int          errors = 0;
  int          shown = 0;
  int          sent = 0;

  // every index is shown in exactly one cycle, in order, with its narrowed parts
  always @(posedge clk) begin
    if (rst_n && coef_valid) begin
      if (sent_re.size() == 0) begin
        $error("coefficient %0d shown twice or unasked", coef_index);
        errors++;
      end else begin
        logic [19:0] re;
        logic [19:0] im;
        re = sent_re.pop_front();
        im = sent_im.pop_front();
        if (coef_index != 5'(shown % 18) || coef_i != expected_part(re) || coef_q != expected_part(im)) begin
          $error("index %0d: %h %h from %h %h", coef_index, coef_i, coef_q, re, im);
          errors++;
        end
        shown++;
      end
    end
  end

  // the weight stream comes from stalled registers: it moves on only after an unstalled cycle
  initial begin
    logic [19:0] edges [10];
    int          weight;
    edges = '{20'h7ffff, 20'h80000, 20'h00002, 20'h00006, 20'hffffe, 20'hffffa, 20'h1fffe, 20'h1fffd,
              20'h20002, 20'hdfffe};
    repeat (3) tick();
    rst_n <= 1'b1;
    repeat (2) tick();
    weight = 0;
    while (weight < 18 * 60) begin
      if (!stall_q) begin
        if ($urandom_range(0, 4) == 0) begin
          weight_valid <= 1'b0;
        end else begin
          logic [19:0] re;
          logic [19:0] im;
          re = (weight < 10) ? edges[weight] : 20'($urandom);
          im = (weight < 10) ? edges[9 - weight] : 20'($urandom);
          weight_valid <= 1'b1;
          weight_index <= 5'(weight % 18);
          weight_re <= re;
          weight_im <= im;
          sent_re.push_back(re);
          sent_im.push_back(im);
          sent++;
          weight++;
        end
      end
      stall_q <= $urandom_range(0, 3) == 0;
      tick();
    end
    if (!stall_q) begin
      weight_valid <= 1'b0;
    end
    while (stall_q) begin
      stall_q <= 1'b0;
      tick();
      weight_valid <= 1'b0;
    end
    repeat (10) tick();
    if (shown != sent) begin
      $error("%0d coefficients shown for %0d weights", shown, sent);
      errors++;
    end
    if (errors == 0) begin
      $display("COEF PASS, %0d coefficients", shown);
    end else begin
      $display("COEF FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
