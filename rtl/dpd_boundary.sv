module dpd_boundary
  import dpd_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 stall_q,
  input  logic                 block_start,
  input  logic                 aborted,
  input  logic [15:0]          lambda,
  input  logic [31:0]          d_init,
  input  logic                 factor_initialize,
  input  logic                 update_start,
  input  logic [7:0]           sample,
  input  logic                 params_zero,
  input  logic                 sum_read,
  input  logic [4:0]           sum_column,
  input  logic [LANES*60-1:0]  inner_sum,
  input  logic [31:0]          boundary_term,
  output logic                 obs_read_en,
  output logic [7:0]           obs_read_addr,
  input  logic [31:0]          obs_read_data,
  input  logic [LANES-1:0]     slot_valid,
  input  logic [LANES*5-1:0]   slot_gain_row,
  input  logic [LANES*5-1:0]   slot_column,
  output logic [LANES*48-1:0]  lane_param
);

  localparam logic [639:0] SEEDS = reciprocal_seeds();

  logic run_clk;

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (~stall_q),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  // block settings
  logic setting_clk;
  logic [19:0] alpha_start;
  logic [31:0] d_init_q;

  clock_gate u_setting_gate (
    .clk         (clk),
    .enable      (~stall_q & block_start),
    .test_enable (scan_en),
    .gated_clk   (setting_clk)
  );

  always_ff @(posedge setting_clk) begin
    alpha_start <= {lambda, 4'd0};
    d_init_q <= d_init;
  end

  // observation word of the update
  logic cycle_clk;
  logic address_clk;
  logic desired_clk;
  logic [7:0] cycle_q;
  logic signed [15:0] desired_re;
  logic signed [15:0] desired_im;

  clock_gate u_cycle_gate (
    .clk         (clk),
    .enable      (~stall_q & (update_start | cycle_q != 8'hFF)),
    .test_enable (scan_en),
    .gated_clk   (cycle_clk)
  );

  always_ff @(posedge cycle_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_q <= 8'hFF;
    end else if (update_start) begin
      cycle_q <= 8'd1;
    end else begin
      cycle_q <= cycle_q + 8'd1;
    end
  end

  // the read enable reaches the buffer's enable, so it takes the reset synchronously
  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      obs_read_en <= 1'b0;
    end else begin
      obs_read_en <= update_start;
    end
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (~stall_q & update_start),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    obs_read_addr <= sample;
  end

  clock_gate u_desired_gate (
    .clk         (clk),
    .enable      (~stall_q & cycle_q == 8'd8),
    .test_enable (scan_en),
    .gated_clk   (desired_clk)
  );

  always_ff @(posedge desired_clk) begin
    desired_re <= obs_read_data[31:16];
    desired_im <= obs_read_data[15:0];
  end

  // the lanes' column sums and h_j cross the block into plain registers
  logic request_valid;
  logic [4:0] request_index;
  logic read_valid;
  logic [4:0] read_index;
  logic [LANES*60-1:0] inner_sum_q;
  logic [31:0] term_q;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      request_valid <= sum_read;
      read_valid <= request_valid;
    end
  end

  always_ff @(posedge run_clk) begin
    request_index <= sum_column;
    read_index <= request_index;
    inner_sum_q <= inner_sum;
    term_q <= boundary_term;
  end

  // column sum with 16 h_j, or 16 d - Y in job 18, registered before g_j is saturated
  logic signed [15:0] term_re;
  logic signed [15:0] term_im;
  logic signed [32:0] total_re;
  logic signed [32:0] total_im;

  assign term_re = term_q[31:16];
  assign term_im = term_q[15:0];

  always_comb begin
    total_re = '0;
    total_im = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      total_re = total_re + 33'($signed(inner_sum_q[lane*60+30 +: 30]));
      total_im = total_im + 33'($signed(inner_sum_q[lane*60 +: 30]));
    end
  end

  logic sum_valid;
  logic [4:0] sum_index;
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= read_valid;
    end
  end

  always_ff @(posedge run_clk) begin
    sum_index <= read_index;
    if (read_index == 5'(WEIGHT_COLUMN)) begin
      sum_re <= 33'(desired_re) * 33'sd16 - total_re;
      sum_im <= 33'(desired_im) * 33'sd16 - total_im;
    end else begin
      sum_re <= total_re + 33'(term_re) * 33'sd16;
      sum_im <= total_im + 33'(term_im) * 33'sd16;
    end
  end

  // g_j, or the error in job 18, the cycle before the job starts
  logic signed [23:0] g_re;
  logic signed [23:0] g_im;
  logic is_error;

  assign is_error = sum_index == 5'(WEIGHT_COLUMN);
  assign g_re = 24'(saturate(64'(sum_re), 24));
  assign g_im = 24'(saturate(64'(sum_im), 24));

  // job age line: a job starts at age 0, one job every four cycles
  localparam int AGES = 21;

  // values that outlive four cycles rotate through four slots, one slot per job in issue order
  logic [AGES-1:0] age_valid;
  logic [4:0] age_index [AGES];
  logic [1:0] job_slot [AGES];
  logic [1:0] issue_count;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      age_valid <= '0;
      issue_count <= '0;
    end else begin
      age_valid <= {age_valid[AGES-2:0], sum_valid};
      if (sum_valid) issue_count <= issue_count + 2'd1;
    end
  end

  always_ff @(posedge run_clk) begin
    age_index[0] <= sum_index;
    job_slot[0] <= issue_count;
    for (int t = 1; t < AGES; t++) begin
      age_index[t] <= age_index[t-1];
      job_slot[t] <= job_slot[t-1];
    end
  end

  // job inputs: g, negated g for p (e itself in job 18), D_j, alpha_0 at job 0
  logic [31:0] diagonal [TERMS];
  logic signed [23:0] job_im;
  logic [31:0] job_diagonal;
  logic [31:0] read_diagonal;
  logic signed [24:0] negated_re [4];
  logic signed [24:0] negated_im [4];
  logic [31:0] alpha_q;
  logic [31:0] alpha_history [4];

  // table reads select one-hot and give zero outside the table
  always_comb begin
    read_diagonal = '0;
    for (int j = 0; j < TERMS; j++) begin
      if (sum_index == 5'(j)) read_diagonal = diagonal[j];
    end
  end

  logic job_clk;

  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (~stall_q & sum_valid),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_im <= g_im;
    job_diagonal <= read_diagonal;
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_issue
    logic negated_clk;

    clock_gate u_negated_gate (
      .clk         (clk),
      .enable      (~stall_q & sum_valid & issue_count == 2'(slot)),
      .test_enable (scan_en),
      .gated_clk   (negated_clk)
    );

    // each entry is a register of its own, since entries on separate clocks make no memory
    logic signed [24:0] negated_re_word;
    logic signed [24:0] negated_im_word;

    always_ff @(posedge negated_clk) begin
      negated_re_word <= is_error ? 25'(g_re) : -25'(g_re);
      negated_im_word <= is_error ? 25'(g_im) : -25'(g_im);
    end

    assign negated_re[slot] = negated_re_word;
    assign negated_im[slot] = negated_im_word;
  end

  // every multiplier takes its operands from registers loaded the cycle before

  // multiplier G: g_re^2 (0), g_im^2 (1), p_re (14), p_im (15)
  logic signed [24:0] g_left;
  logic signed [24:0] g_right;
  logic signed [49:0] g_product;
  logic [20:0] y_q;
  logic g_clk;

  clock_gate u_g_gate (
    .clk         (clk),
    .enable      (~stall_q & (sum_valid | age_valid[0] | age_valid[13] | age_valid[14])),
    .test_enable (scan_en),
    .gated_clk   (g_clk)
  );

  always_ff @(posedge g_clk) begin
    if (sum_valid) begin
      g_left <= 25'(g_re);
      g_right <= 25'(g_re);
    end else if (age_valid[0]) begin
      g_left <= 25'(job_im);
      g_right <= 25'(job_im);
    end else if (age_valid[13]) begin
      g_left <= negated_re[job_slot[13]];
      g_right <= $signed({4'd0, y_q});
    end else begin
      g_left <= negated_im[job_slot[14]];
      g_right <= $signed({4'd0, y_q});
    end
  end

  always_ff @(posedge run_clk) begin
    g_product <= g_left * g_right;
  end

  // |g|^2 and q_j at age 2
  logic [47:0] square_first;
  logic [23:0] q_value;

  assign q_value = 24'(saturate_unsigned(round_shift(64'({16'd0, square_first}) + 64'(g_product), 22), 24));

  logic first_clk;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (~stall_q & age_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    square_first <= 48'(g_product);
  end

  // p_j: shift by 20 + E_j at ages 15 and 16, round at 16 and 17, into the table at 18
  logic [5:0] exponent_history [4];
  logic [4:0] p_shift;
  logic signed [81:0] p_wide;
  logic signed [49:0] p_quotient;
  logic p_round;
  logic signed [23:0] p_value;
  logic [23:0] p_first;
  logic [47:0] param_table [TERMS+1];
  logic [TERMS:0] param_written;

  assign p_shift = 5'(6'd20 + exponent_history[age_valid[15] ? job_slot[15] : job_slot[16]]);
  assign p_wide = $signed({g_product, 32'd0}) >>> p_shift;
  assign p_value = 24'(saturate(64'(p_quotient) + 64'(p_round), 24));

  always_ff @(posedge run_clk) begin
    p_quotient <= p_wide[81:32];
    p_round <= p_wide[31] & ((|p_wide[30:0]) | p_wide[32]);
  end

  logic p_clk;

  clock_gate u_p_gate (
    .clk         (clk),
    .enable      (~stall_q & age_valid[16]),
    .test_enable (scan_en),
    .gated_clk   (p_clk)
  );

  always_ff @(posedge p_clk) begin
    p_first <= p_value;
  end

  // update parity of each table entry, for the assertions below: an early column belongs to the next update.
  // an abort can leave early columns written for an update that never starts, so each prologue starts the
  // bookkeeping afresh
  logic current_parity;
  logic params_zero_q;
  logic prologue_begin;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      params_zero_q <= 1'b0;
    end else begin
      params_zero_q <= params_zero;
    end
  end

  assign prologue_begin = params_zero & ~params_zero_q;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_parity <= 1'b0;
      param_written <= '0;
    end else if (prologue_begin) begin
      current_parity <= 1'b0;
      param_written <= '0;
    end else begin
      if (update_start) current_parity <= ~current_parity;
      if (age_valid[17]) param_written[age_index[17]] <= (age_index[17] <= 5'(early_columns(LANES))) ^ current_parity;
    end
  end

  // multiplier D: v_re (0), v_im (1), D_j q_j (3), ratio_(j-1) (14)
  logic signed [32:0] d_left;
  logic signed [24:0] d_right;
  logic signed [57:0] d_product;
  logic d_clk;

  clock_gate u_d_gate (
    .clk         (clk),
    .enable      (~stall_q & (sum_valid | age_valid[0] | age_valid[2] | age_valid[13])),
    .test_enable (scan_en),
    .gated_clk   (d_clk)
  );

  always_ff @(posedge d_clk) begin
    if (sum_valid) begin
      d_left <= $signed({1'b0, read_diagonal});
      d_right <= 25'(g_re);
    end else if (age_valid[0]) begin
      d_left <= $signed({1'b0, job_diagonal});
      d_right <= -25'(job_im);
    end else if (age_valid[2]) begin
      d_left <= $signed({1'b0, job_diagonal});
      d_right <= $signed({1'b0, q_value});
    end else begin
      d_left <= $signed({1'b0, alpha_history[job_slot[13] - 2'd1]});
      d_right <= $signed({4'd0, y_q});
    end
  end

  always_ff @(posedge run_clk) begin
    d_product <= d_left * d_right;
  end

  // v_j into the table at age 3
  logic [23:0] v_first;
  logic [23:0] v_value;
  logic [47:0] gain_table [TERMS];
  logic [TERMS-1:0] gain_written;
  logic job_has_column;

  assign v_value = 24'(saturate(round_shift(64'(d_product), 25), 24));
  assign job_has_column = age_index[2] != 5'(WEIGHT_COLUMN);

  always_ff @(posedge first_clk) begin
    v_first <= v_value;
  end

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_written <= '0;
    end else if (prologue_begin) begin
      gain_written <= '0;
    end else if (age_valid[2] && job_has_column) begin
      gain_written[age_index[2]] <= (age_index[2] <= 5'(early_columns(LANES))) ^ current_parity;
    end
  end

  // alpha chain: alpha_(j+1) at age 5, alpha_0 loaded as job 0 starts
  logic [31:0] s_term;

  assign s_term = 32'(saturate_unsigned(round_shift(64'(d_product), 16), 32));

  logic alpha_clk;
  logic alpha_load;
  logic alpha_step;

  assign alpha_load = sum_valid && sum_index == 5'd0;
  assign alpha_step = age_valid[4] && age_index[4] != 5'(WEIGHT_COLUMN);

  clock_gate u_alpha_gate (
    .clk         (clk),
    .enable      (~stall_q & (alpha_load | alpha_step)),
    .test_enable (scan_en),
    .gated_clk   (alpha_clk)
  );

  always_ff @(posedge alpha_clk) begin
    if (alpha_load) begin
      alpha_q <= 32'(alpha_start);
    end else begin
      alpha_q <= 32'(saturate_unsigned(64'(alpha_q) + 64'(s_term), 32));
    end
  end

  // reciprocal of alpha_j: normalize at age 2
  logic [31:0] alpha_nonzero;
  logic [4:0] leading_zeros;
  logic [31:0] normalized;
  logic [19:0] mantissa_history [4];
  logic [9:0] seed_q;

  assign alpha_nonzero = alpha_q == 32'd0 ? 32'd1 : alpha_q;

  always_comb begin
    leading_zeros = 5'd31;
    for (int i = 0; i < 32; i++) begin
      if (alpha_nonzero[i]) leading_zeros = 5'(31 - i);
    end
  end

  assign normalized = alpha_nonzero << leading_zeros;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic history_clk;

    clock_gate u_history_gate (
      .clk         (clk),
      .enable      (~stall_q & age_valid[2] & job_slot[2] == 2'(slot)),
      .test_enable (scan_en),
      .gated_clk   (history_clk)
    );

    logic [19:0] mantissa_word;
    logic [5:0] exponent_word;
    logic [31:0] alpha_word;

    always_ff @(posedge history_clk) begin
      mantissa_word <= normalized[31:12];
      exponent_word <= 6'(6'sd11 - $signed({1'b0, leading_zeros}));
      alpha_word <= alpha_q;
    end

    assign mantissa_history[slot] = mantissa_word;
    assign exponent_history[slot] = exponent_word;
    assign alpha_history[slot] = alpha_word;
  end

  logic seed_clk;

  clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (~stall_q & age_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    seed_q <= SEEDS[normalized[30:25]*10 +: 10];
  end

  // multiplier R: M seed (3), seed z1 (5), M y1 (8), y1 z2 (10)
  logic [20:0] y1_q;
  logic [20:0] r_left;
  logic signed [22:0] r_right;
  logic signed [44:0] r_product;
  logic signed [22:0] z_first;
  logic signed [22:0] z_second;
  logic signed [22:0] z_value;

  assign z_first = 23'sd2097152 - 23'(round_shift(64'(r_product), 9));
  assign z_second = 23'sd2097152 - 23'(round_shift(64'(r_product), 19));
  assign z_value = age_valid[4] ? z_first : z_second;

  logic r_clk;
  logic y1_clk;
  logic y_clk;

  clock_gate u_r_gate (
    .clk         (clk),
    .enable      (~stall_q & (age_valid[2] | age_valid[4] | age_valid[7] | age_valid[9])),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    if (age_valid[2]) begin
      r_left <= 21'(normalized[31:12]);
      r_right <= $signed({13'd0, SEEDS[normalized[30:25]*10 +: 10]});
    end else if (age_valid[4]) begin
      r_left <= 21'(seed_q);
      r_right <= z_value;
    end else if (age_valid[7]) begin
      r_left <= 21'(mantissa_history[job_slot[7]]);
      r_right <= $signed({2'd0, y1_q});
    end else begin
      r_left <= y1_q;
      r_right <= z_value;
    end
  end

  always_ff @(posedge run_clk) begin
    r_product <= $signed({1'b0, r_left}) * r_right;
  end

  clock_gate u_y1_gate (
    .clk         (clk),
    .enable      (~stall_q & age_valid[6]),
    .test_enable (scan_en),
    .gated_clk   (y1_clk)
  );

  always_ff @(posedge y1_clk) begin
    y1_q <= 21'(saturate_unsigned(round_shift(64'(r_product), 10), 21));
  end

  clock_gate u_y_gate (
    .clk         (clk),
    .enable      (~stall_q & age_valid[11]),
    .test_enable (scan_en),
    .gated_clk   (y_clk)
  );

  always_ff @(posedge y_clk) begin
    y_q <= 21'(saturate_unsigned(round_shift(64'(r_product), 20), 21));
  end

  // inverse lambda from job 0
  logic [21:0] inverse_lambda;
  logic [42:0] lambda_shifted;
  logic [5:0] lambda_exponent;

  assign lambda_exponent = exponent_history[job_slot[12]];
  assign lambda_shifted = {22'd0, y_q} << (6'd0 - lambda_exponent);

  logic lambda_clk;

  clock_gate u_lambda_gate (
    .clk         (clk),
    .enable      (~stall_q & age_valid[12] & age_index[12] == 5'd0),
    .test_enable (scan_en),
    .gated_clk   (lambda_clk)
  );

  always_ff @(posedge lambda_clk) begin
    inverse_lambda <= lambda_shifted[42:22] != '0 ? 22'h3FFFFF : lambda_shifted[21:0];
  end

  // ratio_(j-1) = alpha_(j-1) y_j: shift at 15, round at 16
  logic [84:0] ratio_wide;
  logic [52:0] ratio_quotient;
  logic ratio_round;
  logic [20:0] ratio_value;

  assign ratio_wide = {53'(d_product), 32'd0} >> p_shift;
  assign ratio_value = 21'(saturate_unsigned(64'({11'd0, ratio_quotient}) + 64'(ratio_round), 21));

  logic ratio_clk;

  clock_gate u_ratio_gate (
    .clk         (clk),
    .enable      (~stall_q & age_valid[15]),
    .test_enable (scan_en),
    .gated_clk   (ratio_clk)
  );

  always_ff @(posedge ratio_clk) begin
    ratio_quotient <= ratio_wide[84:32];
    ratio_round <= ratio_wide[31] & ((|ratio_wide[30:0]) | ratio_wide[32]);
  end

  // multiplier E: D_(j-1) ratio (17), times inverse lambda (19), D_(j-1) written at 21
  logic [31:0] e_left;
  logic [21:0] e_right;
  logic [53:0] e_product;
  logic [31:0] previous_diagonal;

  always_comb begin
    previous_diagonal = '0;
    for (int j = 0; j < TERMS; j++) begin
      if (age_index[16] == 5'(j + 1)) previous_diagonal = diagonal[j];
    end
  end

  logic e_clk;

  clock_gate u_e_gate (
    .clk         (clk),
    .enable      (~stall_q & (age_valid[16] | age_valid[18])),
    .test_enable (scan_en),
    .gated_clk   (e_clk)
  );

  always_ff @(posedge e_clk) begin
    if (age_valid[16]) begin
      e_left <= previous_diagonal;
      e_right <= 22'(ratio_value);
    end else begin
      e_left <= 32'(saturate_unsigned(round_shift(64'({10'd0, e_product}), 20), 32));
      e_right <= inverse_lambda;
    end
  end

  always_ff @(posedge run_clk) begin
    e_product <= e_left * e_right;
  end

  // tables and the diagonal: one clock gate per entry in place of hold multiplexers
  logic [31:0] diagonal_value;
  logic [4:0] diagonal_index;

  assign diagonal_value = factor_initialize ? d_init_q : 32'(saturate_unsigned(round_shift(64'({10'd0, e_product}), 20), 32));
  assign diagonal_index = age_index[20] - 5'd1;

  for (genvar j = 0; j <= TERMS; j++) begin : g_entry
    logic param_clk;

    clock_gate u_param_gate (
      .clk         (clk),
      .enable      (~stall_q & age_valid[17] & age_index[17] == 5'(j)),
      .test_enable (scan_en),
      .gated_clk   (param_clk)
    );

    logic [47:0] param_entry;

    always_ff @(posedge param_clk) begin
      param_entry <= {p_first, p_value};
    end

    assign param_table[j] = param_entry;

    if (j < TERMS) begin : g_column
      logic gain_clk;
      logic diagonal_clk;

      clock_gate u_gain_gate (
        .clk         (clk),
        .enable      (~stall_q & age_valid[2] & age_index[2] == 5'(j)),
        .test_enable (scan_en),
        .gated_clk   (gain_clk)
      );

      logic [47:0] gain_entry;
      logic [31:0] diagonal_entry;

      always_ff @(posedge gain_clk) begin
        gain_entry <= {v_first, v_value};
      end

      assign gain_table[j] = gain_entry;

      clock_gate u_diagonal_gate (
        .clk         (clk),
        .enable      (~stall_q & (factor_initialize | (age_valid[20] & age_index[20] != 5'd0 & diagonal_index == 5'(j)))),
        .test_enable (scan_en),
        .gated_clk   (diagonal_clk)
      );

      always_ff @(posedge diagonal_clk) begin
        diagonal_entry <= diagonal_value;
      end

      assign diagonal[j] = diagonal_entry;
    end
  end

  // parameter selection per lane: p_j in the first cycle of a slot, v_j in the second, or in place of v_18
  // the gain v_i of the stream's next row
  logic [LANES-1:0] second_q;
  logic [4:0] column_q [LANES];
  logic [4:0] gain_row_q [LANES];
  logic [47:0] source_param [LANES];
  logic [47:0] repeat_param [LANES];

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_q <= '0;
    end else begin
      second_q <= slot_valid;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_source
    logic [4:0] column;
    logic [4:0] second_index;

    logic [47:0] first_value;
    logic [47:0] second_value;

    assign column = slot_column[lane*5 +: 5];
    assign second_index = column_q[lane] == 5'(WEIGHT_COLUMN) ? gain_row_q[lane] : column_q[lane];

    always_comb begin
      first_value = '0;
      second_value = '0;
      for (int j = 0; j <= TERMS; j++) begin
        if (column == 5'(j)) first_value = param_table[j];
      end
      for (int j = 0; j < TERMS; j++) begin
        if (second_index == 5'(j)) second_value = gain_table[j];
      end
    end

    logic slot_clk;
    logic source_clk;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (~stall_q & slot_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [4:0] column_word;
    logic [4:0] gain_row_word;

    always_ff @(posedge slot_clk) begin
      column_word <= column;
      gain_row_word <= slot_gain_row[lane*5 +: 5];
    end

    assign column_q[lane] = column_word;
    assign gain_row_q[lane] = gain_row_word;

    clock_gate u_source_gate (
      .clk         (clk),
      .enable      (~stall_q & (params_zero | slot_valid[lane] | second_q[lane])),
      .test_enable (scan_en),
      .gated_clk   (source_clk)
    );

    logic [47:0] source_word;

    always_ff @(posedge source_clk) begin
      if (params_zero) begin
        source_word <= '0;
      end else if (slot_valid[lane]) begin
        source_word <= first_value;
      end else begin
        source_word <= second_value;
      end
    end

    assign source_param[lane] = source_word;

    always_ff @(posedge run_clk) begin
      repeat_param[lane] <= source_param[lane];
    end

    assign lane_param[lane*48 +: 48] = repeat_param[lane];

    // every parameter is in the table before a lane takes it
    // the verdicts wait for the next edge, because a reset held from power-up shows on rst_n only after the first edge.
    // the slot that an abort cuts takes its v in the cycle after, for a word that is never issued
    assert property (@(posedge run_clk) disable iff (!rst_n)
                     !params_zero && slot_valid[lane] && param_written[column] != current_parity |=> 1'b0)
      else $error("lane %0d: p_%0d taken before it was formed", lane, $past(column));
    assert property (@(posedge run_clk) disable iff (!rst_n)
                     !params_zero && !aborted && second_q[lane] && second_index != NO_ROW && gain_written[second_index] != current_parity |=> 1'b0)
      else $error("lane %0d: v_%0d taken before it was formed", lane, $past(second_index));
  end

endmodule
