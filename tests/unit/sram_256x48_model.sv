module sram_256x48 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [47:0] din,
  output logic [47:0] dout
);

  logic [47:0] memory [256];

  initial begin
    for (int i = 0; i < 256; i++) begin
      memory[i] = {$urandom, $urandom};
    end
    dout = '0;
  end

  always @(posedge clk) begin
    if (men && wen) memory[addr] <= din;
    if (men && ren) dout <= memory[addr];
  end

endmodule
