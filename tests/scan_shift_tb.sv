module scan_shift_tb;

  localparam int CHAINS = 9;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic coef_valid;
  logic [4:0] coef_index;
  logic [15:0] coef_i;
  logic [15:0] coef_q;
  logic ring_out_valid;
  logic [2:0] ring_out_cmd;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;

  // shift mode: resets released, synchronizers bypassed, every flop on its scan input
  dpd_adapt dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ref_valid(1'b0),
    .ref_i(16'h0),
    .ref_q(16'h0),
    .obs_valid(1'b0),
    .obs_i(16'h0),
    .obs_q(16'h0),
    .coef_valid(coef_valid),
    .coef_index(coef_index),
    .coef_i(coef_i),
    .coef_q(coef_q),
    .ring_in_valid(1'b0),
    .ring_in_cmd(3'h0),
    .ring_in_addr(16'h0),
    .ring_in_data(32'h0),
    .ring_out_valid(ring_out_valid),
    .ring_out_cmd(ring_out_cmd),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real period = 40.0;
  real ring_phase = 10.0;
  int unsigned seed = 1;
  int lengths [CHAINS];
  string domains [CHAINS];
  int cycles = 0;
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int finished = 0;
  bit setup_error = 1'b0;

  function automatic int unsigned next_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // one chain: a new pseudo-random bit at each falling edge, and the bit sent exactly
  // length cycles earlier expected at the scan output just before it changes
  task automatic shift_chain(int chain);
    bit pattern [];
    int unsigned state;
    int length;
    length = lengths[chain];
    pattern = new[cycles];
    state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9) ^ (chain * 32'h85EB_CA6B);
    if (state == 0) state = 1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      state = next_random(state);
      pattern[cycle] = state[16];
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (domains[chain] == "ring_clk") @(negedge ring_clk);
      else @(negedge core_clk);
      if (cycle >= length) begin
        checked[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
          if (unknown[chain] + mismatches[chain] <= 5) $error("chain %0d: scan_out unknown at cycle %0d", chain, cycle);
        end else if (scan_out[chain] !== pattern[cycle - length]) begin
          mismatches[chain]++;
          if (unknown[chain] + mismatches[chain] <= 5) $error("chain %0d: scan_out %b at cycle %0d, expected %b", chain, scan_out[chain], cycle, pattern[cycle - length]);
        end
      end
      scan_in[chain] = pattern[cycle];
    end
    finished++;
  endtask

  initial begin
    int longest;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = 0;
      domains[chain] = "";
      void'($value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]));
      void'($value$plusargs($sformatf("domain%0d=%%s", chain), domains[chain]));
      if (lengths[chain] < 1 || !(domains[chain] inside {"core_clk", "ring_clk"})) begin
        $error("chain %0d: no length or clock given (+length%0d, +domain%0d)", chain, chain, chain);
        setup_error = 1'b1;
      end
      if (lengths[chain] > longest) longest = lengths[chain];
    end
    if (setup_error) begin
      $display("SCAN FAIL");
      $finish;
    end

    // every chain is flushed once and then checked over more than its own length
    cycles = 2 * longest + 16;
    $display("scan shift: %0d chains, %0d cycles at %0.1f ns, seed %0d", CHAINS, cycles, period, seed);

    fork
      forever #(period / 2.0) core_clk = ~core_clk;
      begin
        #(ring_phase);
        forever #(period / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      checked[index] = 0;
      mismatches[index] = 0;
      unknown[index] = 0;
      fork
        shift_chain(index);
      join_none
    end
    wait (finished == CHAINS);

    begin
      int failures;
      failures = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d %s: %0d flops, %0d bits checked, %0d mismatches, %0d unknown",
                 chain, domains[chain], lengths[chain], checked[chain], mismatches[chain], unknown[chain]);
        if (mismatches[chain] != 0 || unknown[chain] != 0 || checked[chain] < lengths[chain]) failures++;
      end
      if (failures == 0) begin
        $display("SCAN PASS");
      end else begin
        $error("%0d of %0d chains failed", failures, CHAINS);
        $display("SCAN FAIL");
      end
    end
    $finish;
  end

endmodule
