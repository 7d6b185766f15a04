module known_outputs (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic        coef_valid,
  input logic [4:0]  coef_index,
  input logic [15:0] coef_i,
  input logic [15:0] coef_q,
  input logic        ring_out_valid,
  input logic [2:0]  ring_out_cmd
);

  // each domain is checked from the first release of its reset to the end of the run
  bit core_released = 1'b0;
  bit ring_released = 1'b0;
  int core_checks = 0;
  int ring_checks = 0;
  int unknown = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) core_released = 1'b1;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b1) ring_released = 1'b1;
  end

  // outputs are sampled in the middle of each cycle
  always @(negedge core_clk) begin
    if (core_released) begin
      core_checks++;
      if ($isunknown({coef_valid, coef_index, coef_i, coef_q})) begin
        unknown++;
        if (unknown <= 10) $error("coefficient port unknown: valid %b index %b data %h %h", coef_valid, coef_index, coef_i, coef_q);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_released) begin
      ring_checks++;
      if ($isunknown({ring_out_valid, ring_out_cmd})) begin
        unknown++;
        if (unknown <= 10) $error("ring output unknown: valid %b cmd %b", ring_out_valid, ring_out_cmd);
      end
    end
  end

  final begin
    $display("known outputs: %0d core_clk and %0d ring_clk cycles checked, %0d unknown", core_checks, ring_checks, unknown);
  end

endmodule

bind dpd_adapt known_outputs u_known_outputs (.*);
