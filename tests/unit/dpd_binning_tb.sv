`timescale 1ns / 1ps

module dpd_binning_tb;

  localparam int BLOCK_WORDS = 642;
  localparam int MAX_BLOCKS = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.57 clk = ~clk;

  // stimulus
  logic        ref_valid = 1'b0;
  logic [15:0] ref_i = '0;
  logic [15:0] ref_q = '0;
  logic        obs_valid = 1'b0;
  logic [15:0] obs_i = '0;
  logic [15:0] obs_q = '0;
  logic        capture_start = 1'b0;
  logic [7:0]  obs_delay = '0;
  logic        abort = 1'b0;
  logic        block_start = 1'b0;
  logic        clear_bins = 1'b0;
  logic        binning_start = 1'b0;

  // borrowed accesses, as the sequencer drives them
  logic        stall_q = 1'b0;
  logic        ring_slot_q = 1'b0;
  logic        replay_q = 1'b0;
  logic [2:0]  ring_target = '0;
  logic        ring_write = 1'b0;
  logic [7:0]  ring_addr = '0;
  logic [63:0] ring_wdata = '0;

  logic        capture_done;
  logic        capture_error;
  logic        capturing;
  logic        binning_done;
  logic        bin_overflow;
  logic        clearing_bins;
  logic        bins_uninitialized;
  logic        bin_ref_read_en;
  logic [7:0]  bin_ref_read_addr;
  logic        bin_obs_read_en;
  logic [7:0]  bin_obs_read_addr;
  logic [31:0] ref_read_data;
  logic [31:0] obs_read_data;
  logic [31:0] ref_buffer_dout;
  logic [31:0] obs_buffer_dout;
  logic [63:0] bin_dout;

  dpd_capture u_capture (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .ref_valid       (ref_valid),
    .ref_i           (ref_i),
    .ref_q           (ref_q),
    .obs_valid       (obs_valid),
    .obs_i           (obs_i),
    .obs_q           (obs_q),
    .capture_start   (capture_start),
    .obs_delay       (obs_delay),
    .abort           (abort),
    .capture_done    (capture_done),
    .capture_error   (capture_error),
    .capturing       (capturing),
    .ref_read_en     (bin_ref_read_en),
    .ref_read_addr   (bin_ref_read_addr),
    .ref_read_data   (ref_read_data),
    .obs_read_en     (bin_obs_read_en),
    .obs_read_addr   (bin_obs_read_addr),
    .obs_read_data   (obs_read_data),
    .ring_target     (ring_target),
    .ring_write      (ring_write),
    .ring_addr       (ring_addr),
    .ring_wdata      (ring_wdata[31:0]),
    .stall_q         (stall_q),
    .ring_slot_q     (ring_slot_q),
    .replay_q        (replay_q),
    .ref_buffer_dout (ref_buffer_dout),
    .obs_buffer_dout (obs_buffer_dout)
  );

  dpd_binning u_binning (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .block_start        (block_start),
    .clear_bins         (clear_bins),
    .binning_start      (binning_start),
    .abort              (abort),
    .binning_done       (binning_done),
    .bin_overflow       (bin_overflow),
    .clearing_bins      (clearing_bins),
    .bins_uninitialized (bins_uninitialized),
    .bin_ref_read_en    (bin_ref_read_en),
    .bin_ref_read_addr  (bin_ref_read_addr),
    .bin_obs_read_en    (bin_obs_read_en),
    .bin_obs_read_addr  (bin_obs_read_addr),
    .ref_read_data      (ref_read_data),
    .obs_read_data      (obs_read_data),
    .ring_target        (ring_target),
    .ring_write         (ring_write),
    .ring_addr          (ring_addr),
    .ring_wdata         (ring_wdata),
    .stall_q            (stall_q),
    .ring_slot_q        (ring_slot_q),
    .replay_q           (replay_q),
    .bin_dout           (bin_dout)
  );

  logic [63:0] vectors [0:1 + MAX_BLOCKS * BLOCK_WORDS - 1];
  int          errors = 0;
  int          overflow_seen = 0;
  int          block_index = 0;
  bit          random_stalls = 1'b0;
  bit          in_ring_access = 1'b0;
  int          borrowed_reads = 0;

  int capture_errors = 0;
  int capture_dones = 0;
  int error_cycle = 0;
  int cycle_count = 0;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    if (bin_overflow) begin
      overflow_seen <= 1;
    end
    if (capture_error) begin
      capture_errors <= capture_errors + 1;
      error_cycle <= cycle_count;
    end
    if (capture_done) begin
      capture_dones <= capture_dones + 1;
    end
  end

  // stimulus changes just after the edge, so flops behind clock gates never see it early
  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  function automatic logic [63:0] vector(int block, int offset);
    return vectors[1 + block * BLOCK_WORDS + offset];
  endfunction

  // one borrowed access: slot cycle, replay cycle, then release
  task automatic ring_access(input logic [2:0] target, input logic write, input logic [7:0] addr,
                             input logic [63:0] data, output logic [63:0] read_word);
    in_ring_access = 1'b1;
    tick();
    stall_q <= 1'b1;
    ring_slot_q <= 1'b1;
    ring_target <= target;
    ring_write <= write;
    ring_addr <= addr;
    ring_wdata <= data;
    tick();
    ring_slot_q <= 1'b0;
    replay_q <= 1'b1;
    @(negedge clk);
    case (target)
      3'd0: read_word = {32'd0, ref_buffer_dout};
      3'd1: read_word = {32'd0, obs_buffer_dout};
      default: read_word = bin_dout;
    endcase
    tick();
    replay_q <= 1'b0;
    stall_q <= 1'b0;
    in_ring_access = 1'b0;
  endtask

  // random stalls and borrowed reads of the buffers while binning runs
  always begin
    tick();
    if (random_stalls && !in_ring_access && ($urandom_range(0, 15) == 0)) begin
      logic [63:0] word;
      logic [7:0]  addr;
      int          choice;
      choice = $urandom_range(0, 3);
      addr = 8'($urandom_range(0, 255));
      if (choice == 0) begin
        ring_access(3'd0, 1'b0, addr, '0, word);
        borrowed_reads++;
        if (word[31:0] != vector(block_index, addr)) begin
          $error("borrowed read of reference word %0d gave %h", addr, word[31:0]);
          errors++;
        end
      end else if (choice == 1) begin
        ring_access(3'd1, 1'b0, addr, '0, word);
        borrowed_reads++;
        if (word[31:0] != vector(block_index, 256 + addr)) begin
          $error("borrowed read of observation word %0d gave %h", addr, word[31:0]);
          errors++;
        end
      end else if (choice == 2) begin
        ring_access(3'd2, 1'b0, {2'b00, addr[5:0]}, '0, word);
        borrowed_reads++;
      end else begin
        int length;
        length = $urandom_range(1, 5);
        stall_q <= 1'b1;
        repeat (length) tick();
        stall_q <= 1'b0;
      end
    end
  end

  task automatic run_capture(input int block, input logic [7:0] delay);
    int start_gap;
    tick();
    capture_start <= 1'b1;
    obs_delay <= delay;
    tick();
    capture_start <= 1'b0;
    start_gap = $urandom_range(1, 9);
    repeat (start_gap) tick();
    for (int cycle = 0; cycle < 256 + delay + 4; cycle++) begin
      ref_valid <= cycle < 256;
      if (cycle < 256) begin
        {ref_i, ref_q} <= vector(block, cycle);
      end else begin
        {ref_i, ref_q} <= 32'($urandom);
      end
      obs_valid <= (cycle >= delay) && (cycle < delay + 256);
      if ((cycle >= delay) && (cycle < delay + 256)) begin
        {obs_i, obs_q} <= vector(block, 256 + cycle - delay);
      end else begin
        {obs_i, obs_q} <= 32'($urandom);
      end
      tick();
    end
    ref_valid <= 1'b0;
    obs_valid <= 1'b0;
  endtask

  // a stream that stops: kind 0 reference gap, 1 observation gap, 2 dead observation stream, 3 abort
  task automatic capture_fault(input int kind, input logic [7:0] delay, input int gap_word);
    int errors_before;
    int dones_before;
    int first_cycle;
    errors_before = capture_errors;
    dones_before = capture_dones;
    tick();
    capture_start <= 1'b1;
    obs_delay <= delay;
    tick();
    capture_start <= 1'b0;
    repeat (3) tick();
    if (kind == 3) begin
      abort <= 1'b1;
      tick();
      abort <= 1'b0;
    end
    first_cycle = cycle_count;
    for (int cycle = 0; cycle < 256 + delay + 4; cycle++) begin
      ref_valid <= (cycle < 256) && !(kind == 0 && cycle == gap_word);
      {ref_i, ref_q} <= 32'($urandom);
      obs_valid <= (cycle >= delay) && (cycle < delay + 256) && !(kind == 1 && cycle == delay + gap_word) && kind != 2;
      {obs_i, obs_q} <= 32'($urandom);
      tick();
    end
    ref_valid <= 1'b0;
    obs_valid <= 1'b0;
    repeat (4) tick();
    if (capture_dones != dones_before) begin
      $error("capture fault %0d ended with done", kind);
      errors++;
    end
    if (capture_errors != errors_before + ((kind == 3) ? 0 : 1)) begin
      $error("capture fault %0d gave %0d errors", kind, capture_errors - errors_before);
      errors++;
    end
    if (kind == 2 && error_cycle - first_cycle != int'(delay) + 2) begin
      $error("dead observation stream seen after %0d cycles with delay %0d", error_cycle - first_cycle, delay);
      errors++;
    end
    if (capturing) begin
      $error("capture fault %0d left the capture running", kind);
      errors++;
    end
  endtask

  task automatic check_bins(input int block);
    logic [63:0] word;
    for (int index = 0; index < 64; index++) begin
      ring_access(3'd2, 1'b0, 8'(index), '0, word);
      if (word != vector(block, 577 + index)) begin
        $error("block %0d bin %0d: %h, model %h", block, index, word, vector(block, 577 + index));
        errors++;
      end
    end
    if (overflow_seen != int'(vector(block, 641))) begin
      $error("block %0d overflow %0d, model %0d", block, overflow_seen, vector(block, 641));
      errors++;
    end
  endtask

  initial begin
    string path;
    int    blocks;
    int    clear_offsets [3];
    logic [63:0] unused;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors file");
    end
    $readmemh(path, vectors);
    blocks = int'(vectors[0]);
    clear_offsets = '{0, 31, 63};
    repeat (5) tick();
    rst_n <= 1'b1;
    repeat (3) tick();
    if (!bins_uninitialized) begin
      $error("bins not marked uninitialized after reset");
      errors++;
    end

    for (int block = 0; block < blocks; block++) begin
      block_index = block;
      if (vector(block, 512) != 0) begin
        for (int index = 0; index < 64; index++) begin
          ring_access(3'd2, 1'b1, 8'(index), vector(block, 513 + index), unused);
        end
      end
      tick();
      block_start <= 1'b1;
      tick();
      block_start <= 1'b0;
      run_capture(block, (block == 1) ? 8'd255 : 8'($urandom_range(0, 40)));
      wait (!capturing);
      if (clearing_bins || bins_uninitialized) begin
        $error("bins still clearing after capture");
        errors++;
      end
      tick();
      binning_start <= 1'b1;
      tick();
      binning_start <= 1'b0;
      random_stalls = block % 2 == 1 || block >= 5;
      wait (binning_done);
      random_stalls = 1'b0;
      tick();
      wait (!in_ring_access);
      check_bins(block);
      $display("block %0d binned, %0d borrowed reads", block, borrowed_reads);
    end

    // missing samples end the capture with an error
    capture_fault(0, 8'd40, 100);
    capture_fault(1, 8'd40, 200);
    capture_fault(1, 8'd0, 255);
    capture_fault(2, 8'd40, 0);
    capture_fault(2, 8'd0, 0);
    capture_fault(2, 8'd255, 0);
    capture_fault(3, 8'd10, 0);
    if (capture_dones != blocks) begin
      $error("%0d captures done for %0d blocks", capture_dones, blocks);
      errors++;
    end

    // clear command with an abort in its first, a middle and its last cycle, each after a ring write of
    // every bin. The blocks above leave their last sum in the write data, for the first of them.
    foreach (clear_offsets[k]) begin
      for (int index = 0; index < 64; index++) begin
        ring_access(3'd2, 1'b1, 8'(index), {32'h5A5A_A5A5, 32'hC1EA_0000 | 32'(index)}, unused);
      end
      tick();
      clear_bins <= 1'b1;
      tick();
      clear_bins <= 1'b0;
      repeat (clear_offsets[k]) tick();
      abort <= 1'b1;
      tick();
      abort <= 1'b0;
      wait (!clearing_bins);
      for (int index = 0; index < 64; index++) begin
        logic [63:0] word;
        ring_access(3'd2, 1'b0, 8'(index), '0, word);
        if (word != 0) begin
          $error("abort in cycle %0d of the clear: bin %0d is %h, expected 0", clear_offsets[k], index, word);
          errors++;
        end
      end
    end

    // clear command, then every bin reads zero
    tick();
    clear_bins <= 1'b1;
    tick();
    clear_bins <= 1'b0;
    tick();
    if (!clearing_bins) begin
      $error("clear command did not start");
      errors++;
    end
    wait (!clearing_bins);
    for (int index = 0; index < 64; index++) begin
      logic [63:0] word;
      ring_access(3'd2, 1'b0, 8'(index), '0, word);
      if (word != 0) begin
        $error("bin %0d not cleared: %h", index, word);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("BINNING PASS");
    end else begin
      $display("BINNING FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BINNING FAIL watchdog");
    $finish;
  end

endmodule
