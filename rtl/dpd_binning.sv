module dpd_binning (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        block_start,
  input  logic        clear_bins,
  input  logic        binning_start,
  input  logic        abort,
  output logic        binning_done,
  output logic        bin_overflow,
  output logic        clearing_bins,
  output logic        bins_uninitialized,
  output logic        bin_ref_read_en,
  output logic [7:0]  bin_ref_read_addr,
  output logic        bin_obs_read_en,
  output logic [7:0]  bin_obs_read_addr,
  input  logic [31:0] ref_read_data,
  input  logic [31:0] obs_read_data,
  input  logic [2:0]  ring_target,
  input  logic        ring_write,
  input  logic [7:0]  ring_addr,
  input  logic [63:0] ring_wdata,
  input  logic        stall_q,
  input  logic        ring_slot_q,
  input  logic        replay_q,
  output logic [63:0] bin_dout
);

  localparam logic [11:0] COUNT_LIMIT = 12'd4095;

  logic pipe_clk;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (~stall_q),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // commands from the register file can arrive during a stall, so they wait for an unstalled edge
  logic abort_pending_q;
  logic clear_pending_q;
  logic abort_now;
  logic clear_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_pending_q <= 1'b0;
      clear_pending_q <= 1'b0;
    end else begin
      abort_pending_q <= (abort | abort_pending_q) & stall_q;
      clear_pending_q <= (clear_bins | clear_pending_q) & stall_q;
    end
  end

  assign abort_now = abort | abort_pending_q;
  assign clear_now = clear_bins | clear_pending_q;

  // clear engine
  logic       clearing_q;
  logic [5:0] clear_addr_q;
  logic       uninitialized_q;
  logic       clear_request;

  assign clear_request = clear_now | (block_start & uninitialized_q);

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing_q <= 1'b0;
      clear_addr_q <= 6'd0;
      uninitialized_q <= 1'b1;
    end else if (clearing_q) begin
      clear_addr_q <= clear_addr_q + 6'd1;
      if (clear_addr_q == 6'd63) begin
        clearing_q <= 1'b0;
        uninitialized_q <= 1'b0;
      end
    end else if (clear_request) begin
      clearing_q <= 1'b1;
      clear_addr_q <= 6'd0;
    end
  end

  assign clearing_bins = clearing_q;
  assign bins_uninitialized = uninitialized_q;

  // pair issue, one pair every two cycles
  logic       start_pending_q;
  logic       issuing_q;
  logic       issue_phase_q;
  logic [7:0] pair_index_q;
  logic       running_q;
  logic       start_now;
  logic       issue;

  assign start_now = (binning_start | start_pending_q) & ~clearing_q & ~clear_request & ~abort_now;
  assign issue = issuing_q & ~issue_phase_q;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending_q <= 1'b0;
      issuing_q <= 1'b0;
      issue_phase_q <= 1'b0;
    end else if (abort_now) begin
      start_pending_q <= 1'b0;
      issuing_q <= 1'b0;
    end else if (start_now) begin
      start_pending_q <= 1'b0;
      issuing_q <= 1'b1;
      issue_phase_q <= 1'b0;
    end else begin
      if (binning_start) begin
        start_pending_q <= 1'b1;
      end
      issue_phase_q <= issuing_q & ~issue_phase_q;
      if (issue && pair_index_q == 8'd255) begin
        issuing_q <= 1'b0;
      end
    end
  end

  // pair index
  logic pair_clk;

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (~stall_q & ~abort_now & (start_now | issue)),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_index_q <= 8'd0;
    end else if (start_now) begin
      pair_index_q <= 8'd0;
    end else begin
      pair_index_q <= pair_index_q + 8'd1;
    end
  end

  // buffer read enables, reset synchronously as they reach the buffers' enables
  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      bin_ref_read_en <= 1'b0;
      bin_obs_read_en <= 1'b0;
    end else begin
      bin_ref_read_en <= issue & ~abort_now;
      bin_obs_read_en <= issue & ~abort_now;
    end
  end

  logic read_address_clk;

  clock_gate u_read_address_gate (
    .clk         (clk),
    .enable      (~stall_q & issue),
    .test_enable (scan_en),
    .gated_clk   (read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    bin_ref_read_addr <= pair_index_q;
    bin_obs_read_addr <= pair_index_q;
  end

  // stage valids: buffer read, read registers, first operands, second operands, bin index, bin read, sum
  logic [7:0] stage_valid_q;
  logic       write_pending_q;
  logic       pipeline_busy;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q <= 8'd0;
    end else if (abort_now) begin
      stage_valid_q <= 8'd0;
    end else begin
      stage_valid_q <= {stage_valid_q[6:0], bin_ref_read_en};
    end
  end

  // three multipliers serve the six products of a pair in its two cycles
  logic signed [15:0] ref_re;
  logic signed [15:0] ref_im;
  logic signed [15:0] obs_re;
  logic signed [15:0] obs_im;
  logic signed [15:0] left_q [3];
  logic [15:0]        right_q [3];

  assign ref_re = ref_read_data[31:16];
  assign ref_im = ref_read_data[15:0];
  assign obs_re = obs_read_data[31:16];
  assign obs_im = obs_read_data[15:0];

  // the read registers hold the pair for both cycles
  logic operand_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (~stall_q & (stage_valid_q[1] | stage_valid_q[2])),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (stage_valid_q[1]) begin
      left_q[0] <= ref_re;
      right_q[0] <= ref_re;
      left_q[1] <= ref_im;
      right_q[1] <= ref_im;
      left_q[2] <= obs_re;
      right_q[2] <= ref_re;
    end else begin
      left_q[0] <= obs_im;
      right_q[0] <= ref_im;
      left_q[1] <= obs_im;
      right_q[1] <= ref_re;
      left_q[2] <= obs_re;
      right_q[2] <= ref_im;
    end
  end

  // each multiplier is split at bit 8 of its right operand to fit the cycle
  function automatic logic signed [23:0] upper_product(input logic signed [15:0] a, input logic [15:0] b);
    upper_product = a * $signed(b[15:8]);
  endfunction

  function automatic logic signed [23:0] lower_product(input logic signed [15:0] a, input logic [15:0] b);
    lower_product = 24'(a * $signed({1'b0, b[7:0]}));
  endfunction

  function automatic logic signed [32:0] whole(input logic signed [23:0] upper, input logic signed [23:0] lower);
    whole = ($signed({{9{upper[23]}}, upper}) <<< 8) + $signed({{9{lower[23]}}, lower});
  endfunction

  // packed, so that every register bit has one name in synthesis and in the RTL
  logic [2:0][23:0] upper;
  logic [2:0][23:0] lower;
  logic [2:0][23:0] first_upper_q;
  logic [2:0][23:0] first_lower_q;
  logic [2:0][23:0] second_upper_q;
  logic [2:0][23:0] second_lower_q;

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      upper[index] = upper_product(left_q[index], right_q[index]);
      lower[index] = lower_product(left_q[index], right_q[index]);
    end
  end

  // product registers of the pair's first and second cycles
  logic first_clk;
  logic second_clk;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (~stall_q & stage_valid_q[2]),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (~stall_q & stage_valid_q[3]),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_upper_q <= upper;
    first_lower_q <= lower;
  end

  always_ff @(posedge second_clk) begin
    second_upper_q <= upper;
    second_lower_q <= lower;
  end

  // bin index and the narrowed correlation
  logic signed [32:0] power;
  logic [5:0]         bin_index;
  logic signed [32:0] real_sum;
  logic signed [32:0] imag_sum;
  logic [14:0]        real_part;
  logic [14:0]        imag_part;

  function automatic logic [14:0] narrow_product(input logic signed [32:0] value);
    logic signed [14:0] quotient;
    logic               round_up;
    logic signed [15:0] rounded;
    quotient = value[32:18];
    round_up = value[17] & ((|value[16:0]) | value[18]);
    rounded = $signed({quotient[14], quotient}) + $signed({15'b0, round_up});
    if (rounded > 16'sd16383) begin
      narrow_product = 15'h3fff;
    end else begin
      narrow_product = rounded[14:0];
    end
  endfunction

  assign power = whole(first_upper_q[0], first_lower_q[0]) + whole(first_upper_q[1], first_lower_q[1]);
  assign bin_index = (power[31] | power[30]) ? 6'd63 : power[29:24];
  assign real_sum = whole(first_upper_q[2], first_lower_q[2]) + whole(second_upper_q[0], second_lower_q[0]);
  assign imag_sum = whole(second_upper_q[1], second_lower_q[1]) - whole(second_upper_q[2], second_lower_q[2]);
  assign real_part = narrow_product(real_sum);
  assign imag_part = narrow_product(imag_sum);

  logic [5:0]  bin_index_q;
  logic [14:0] real_part_q;
  logic [14:0] imag_part_q;
  logic [5:0]  sum_bin_q;
  logic [14:0] sum_real_q;
  logic [14:0] sum_imag_q;

  logic part_clk;
  logic sum_clk;

  clock_gate u_part_gate (
    .clk         (clk),
    .enable      (~stall_q & stage_valid_q[4]),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (~stall_q & stage_valid_q[5]),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge part_clk) begin
    bin_index_q <= bin_index;
    real_part_q <= real_part;
    imag_part_q <= imag_part;
  end

  always_ff @(posedge sum_clk) begin
    sum_bin_q <= bin_index_q;
    sum_real_q <= real_part_q;
    sum_imag_q <= imag_part_q;
  end

  // bin memory access registers, reset synchronously
  logic        memory_enable_q;
  logic        memory_write_q;
  logic [5:0]  memory_addr_q;
  logic [63:0] memory_data_q;
  logic [63:0] bin_read_q;
  logic [63:0] old_word;
  logic [63:0] new_word;
  logic        forward_q;
  logic [5:0]  forward_bin_q;
  logic        at_limit;
  logic        sum_stage;

  assign sum_stage = stage_valid_q[7];

  // the previous pair's write lands after this pair's read, so its word is taken instead
  assign old_word = (forward_q & (forward_bin_q == sum_bin_q)) ? memory_data_q : bin_read_q;
  assign at_limit = old_word[11:0] == COUNT_LIMIT;

  always_comb begin
    new_word[63:38] = old_word[63:38] + {{11{sum_real_q[14]}}, sum_real_q};
    new_word[37:12] = old_word[37:12] + {{11{sum_imag_q[14]}}, sum_imag_q};
    new_word[11:0] = old_word[11:0] + 12'd1;
    if (at_limit) begin
      new_word = old_word;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      memory_enable_q <= 1'b0;
      memory_write_q <= 1'b0;
      forward_q <= 1'b0;
      write_pending_q <= 1'b0;
    end else begin
      memory_enable_q <= 1'b0;
      memory_write_q <= 1'b0;
      write_pending_q <= 1'b0;
      // the clear runs on through an abort, so its write goes out in the abort's cycle too
      if (abort_now) begin
        forward_q <= 1'b0;
      end
      if (stage_valid_q[4] & ~abort_now) begin
        memory_enable_q <= 1'b1;
        memory_addr_q <= bin_index;
      end else if (sum_stage & ~abort_now) begin
        memory_enable_q <= 1'b1;
        memory_write_q <= 1'b1;
        memory_addr_q <= sum_bin_q;
        forward_q <= 1'b1;
        forward_bin_q <= sum_bin_q;
        write_pending_q <= 1'b1;
      end else if (clearing_q) begin
        memory_enable_q <= 1'b1;
        memory_write_q <= 1'b1;
        memory_addr_q <= clear_addr_q;
      end
      if (start_now) begin
        forward_q <= 1'b0;
      end
    end
  end

  // bin write data
  // the enable needs no rst_n term, since sum_stage and clearing_q are held low by their
  // asynchronous reset while rst_n is low
  logic memory_data_clk;

  clock_gate u_memory_data_gate (
    .clk         (clk),
    .enable      (~stall_q & ~stage_valid_q[4] & ((sum_stage & ~abort_now) | clearing_q)),
    .test_enable (scan_en),
    .gated_clk   (memory_data_clk)
  );

  always_ff @(posedge memory_data_clk) begin
    memory_data_q <= sum_stage ? new_word : 64'd0;
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_overflow <= 1'b0;
    end else begin
      bin_overflow <= sum_stage & at_limit & ~abort_now;
    end
  end

  // done once the last write has been performed
  assign pipeline_busy = issuing_q | bin_ref_read_en | (|stage_valid_q) | write_pending_q;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      binning_done <= 1'b0;
    end else begin
      binning_done <= 1'b0;
      if (abort_now) begin
        running_q <= 1'b0;
      end else if (start_now) begin
        running_q <= 1'b1;
      end else if (running_q & ~pipeline_busy) begin
        running_q <= 1'b0;
        binning_done <= 1'b1;
      end
    end
  end

  // access record for the replay after a borrowed access
  logic       record_read_q;
  logic [5:0] record_addr_q;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      record_read_q <= 1'b0;
    end else begin
      record_read_q <= memory_enable_q & ~memory_write_q;
    end
    record_addr_q <= memory_addr_q;
  end

  // bin memory inputs: ring access, replay, stall, pipeline
  logic        bin_men;
  logic        bin_wen;
  logic        bin_ren;
  logic [5:0]  bin_addr;
  logic [63:0] bin_din;
  logic        ring_hit;

  assign ring_hit = ring_slot_q & (ring_target == 3'd2);

  always_comb begin
    bin_din = memory_data_q;
    if (ring_hit) begin
      bin_men = 1'b1;
      bin_wen = ring_write;
      bin_ren = ~ring_write;
      bin_addr = ring_addr[5:0];
      bin_din = ring_wdata;
    end else if (replay_q & record_read_q) begin
      bin_men = 1'b1;
      bin_wen = 1'b0;
      bin_ren = 1'b1;
      bin_addr = record_addr_q;
    end else begin
      bin_men = memory_enable_q & ~stall_q;
      bin_wen = memory_write_q;
      bin_ren = ~memory_write_q;
      bin_addr = memory_addr_q;
    end
  end

  sram_64x64 u_bin_memory (
    .clk  (clk),
    .men  (bin_men),
    .wen  (bin_wen),
    .ren  (bin_ren),
    .addr (bin_addr),
    .din  (bin_din),
    .dout (bin_dout)
  );

  // bin read register, loaded straight from the macro output
  logic bin_read_clk;

  clock_gate u_bin_read_gate (
    .clk         (clk),
    .enable      (~stall_q & record_read_q),
    .test_enable (scan_en),
    .gated_clk   (bin_read_clk)
  );

  always_ff @(posedge bin_read_clk) begin
    bin_read_q <= bin_dout;
  end

endmodule
