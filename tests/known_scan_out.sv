// scan_out in functional mode: with test_mode low every chain output must read 0, as the RTL ties
// it, from the first release of the core reset to the end of the run
module known_scan_out (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic       test_mode,
  input logic [8:0] scan_out
);

  bit released = 1'b0;
  int checks = 0;
  int wrong = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) released = 1'b1;
  end

  always @(negedge core_clk) begin
    if (released && test_mode === 1'b0) begin
      checks++;
      if (scan_out !== 9'd0) begin
        wrong++;
        if (wrong <= 10) $error("scan_out %b outside test mode", scan_out);
      end
    end
  end

  final begin
    $display("scan outputs: %0d core_clk cycles checked, %0d not at 0", checks, wrong);
  end

endmodule

bind dpd_adapt known_scan_out u_known_scan_out (.*);
