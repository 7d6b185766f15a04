module dpd_adapt #(
  parameter int LANES = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ref_valid,
  input  logic [15:0] ref_i,
  input  logic [15:0] ref_q,
  output logic        coef_valid,
  output logic [4:0]  coef_index,
  output logic [15:0] coef_i,
  output logic [15:0] coef_q,
  input  logic        obs_valid,
  input  logic [15:0] obs_i,
  input  logic [15:0] obs_q,
  input  logic        ring_in_valid,
  input  logic [2:0]  ring_in_cmd,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [2:0]  ring_out_cmd,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // chains are stitched in the layout
  assign scan_out = 9'd0;

  // resets
  logic core_reset_n;
  logic ring_reset_n;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_reset_n)
  );

  reset_sync u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n       (ring_reset_n)
  );

  // global stall and borrowed accesses
  logic        stall_q;
  logic        ring_slot_q;
  logic        replay_q;
  logic        mem_request;
  logic        mem_done;
  logic [2:0]  ring_target;
  logic        ring_write;
  logic [7:0]  ring_addr;
  logic [63:0] ring_wdata;

  // commands, configuration and status
  logic        start;
  logic        initialize;
  logic        abort;
  logic        halt;
  logic        hold_coefficients;
  logic        clear_bins;
  logic [7:0]  obs_delay;
  logic [15:0] lambda;
  logic [31:0] d_init;
  logic [2:0]  phase;
  logic        halted;
  logic        block_start;
  logic        block_done;
  logic        aborted;
  logic        factor_uninitialized;
  logic        bins_uninitialized;
  logic        clearing_bins;
  logic [15:0] update_cycles;

  // capture and binning
  logic        capture_start;
  logic        capture_done;
  logic        capture_error;
  logic        binning_start;
  logic        binning_done;
  logic        bin_overflow;
  logic        ref_read_en;
  logic [7:0]  ref_read_addr;
  logic [31:0] ref_read_data;
  logic        obs_read_en;
  logic [7:0]  obs_read_addr;
  logic [31:0] obs_read_data;
  logic        bin_ref_read_en;
  logic [7:0]  bin_ref_read_addr;
  logic        bin_obs_read_en;
  logic [7:0]  bin_obs_read_addr;
  logic        basis_ref_read_en;
  logic [7:0]  basis_ref_read_addr;
  logic        boundary_obs_read_en;
  logic [7:0]  boundary_obs_read_addr;
  logic [31:0] ref_buffer_dout;
  logic [31:0] obs_buffer_dout;
  logic [63:0] bin_dout;

  // update schedule and lanes
  logic                 term_request;
  logic                 term_shift;
  logic                 factor_initialize;
  logic                 update_start;
  logic [7:0]           sample;
  logic                 params_zero;
  logic                 pass_initialize;
  logic                 sums_clear;
  logic                 sum_read;
  logic [4:0]           sum_column;
  logic [LANES-1:0]     slot_valid;
  logic [LANES-1:0]     word_read;
  logic [LANES*8-1:0]   slot_address;
  logic                 sum_early;
  logic [LANES*5-1:0]   slot_row;
  logic [LANES*5-1:0]   slot_gain_row;
  logic [LANES*5-1:0]   slot_column;
  logic [LANES-1:0]     gain_load;
  logic [LANES*40-1:0]  read_word;
  logic [LANES*48-1:0]  bank_dout;
  logic [LANES*60-1:0]  inner_sum;
  logic [LANES*32-1:0]  lane_term;
  logic [LANES*48-1:0]  lane_param;
  logic [31:0]          boundary_term;
  logic                 weight_valid;
  logic [4:0]           weight_index;
  logic [19:0]          weight_re;
  logic [19:0]          weight_im;

  // ring crossing
  logic        request_level;
  logic        ring_ready;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_data;
  logic        acknowledge_level;
  logic        core_ready;
  logic [1:0]  response_status;
  logic [31:0] response_data;

  // buffer read ports, only one reader is active in any phase
  assign ref_read_en = bin_ref_read_en | basis_ref_read_en;
  assign ref_read_addr = bin_ref_read_en ? bin_ref_read_addr : basis_ref_read_addr;
  assign obs_read_en = bin_obs_read_en | boundary_obs_read_en;
  assign obs_read_addr = bin_obs_read_en ? bin_obs_read_addr : boundary_obs_read_addr;

  dpd_capture u_capture (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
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
    .capturing       (),
    .ref_read_en     (ref_read_en),
    .ref_read_addr   (ref_read_addr),
    .ref_read_data   (ref_read_data),
    .obs_read_en     (obs_read_en),
    .obs_read_addr   (obs_read_addr),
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

  dpd_basis #(
    .LANES (LANES)
  ) u_basis (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .stall_q       (stall_q),
    .block_start   (block_start),
    .term_request  (term_request),
    .term_shift    (term_shift),
    .ref_read_en   (basis_ref_read_en),
    .ref_read_addr (basis_ref_read_addr),
    .ref_read_data (ref_read_data),
    .sum_read      (sum_read),
    .sum_column    (sum_column),
    .sum_early     (sum_early),
    .boundary_term (boundary_term),
    .slot_valid    (slot_valid),
    .slot_row      (slot_row),
    .lane_term     (lane_term)
  );

  dpd_boundary #(
    .LANES (LANES)
  ) u_boundary (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .stall_q           (stall_q),
    .block_start       (block_start),
    .aborted           (aborted),
    .lambda            (lambda),
    .d_init            (d_init),
    .factor_initialize (factor_initialize),
    .update_start      (update_start),
    .sample            (sample),
    .params_zero       (params_zero),
    .sum_read          (sum_read),
    .sum_column        (sum_column),
    .inner_sum         (inner_sum),
    .boundary_term     (boundary_term),
    .obs_read_en       (boundary_obs_read_en),
    .obs_read_addr     (boundary_obs_read_addr),
    .obs_read_data     (obs_read_data),
    .slot_valid        (slot_valid),
    .slot_gain_row     (slot_gain_row),
    .slot_column       (slot_column),
    .lane_param        (lane_param)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    dpd_lane #(
      .LANE (k)
    ) u_lane (
      .clk             (core_clk),
      .rst_n           (core_reset_n),
      .scan_en         (scan_en),
      .stall_q         (stall_q),
      .ring_slot_q     (ring_slot_q),
      .replay_q        (replay_q),
      .ring_target     (ring_target),
      .ring_write      (ring_write),
      .ring_addr       (ring_addr),
      .ring_wdata      (ring_wdata),
      .bank_dout       (bank_dout[k*48 +: 48]),
      .slot_valid      (slot_valid[k]),
      .word_read       (word_read[k]),
      .slot_address    (slot_address[k*8 +: 8]),
      .slot_column     (slot_column[k*5 +: 5]),
      .gain_load       (gain_load[k]),
      .pass_initialize (pass_initialize),
      .param           (lane_param[k*48 +: 48]),
      .term            (lane_term[k*32 +: 32]),
      .sums_clear      (sums_clear),
      .sum_read        (sum_read),
      .sum_column      (sum_column),
      .inner_sum       (inner_sum[k*60 +: 60]),
      .read_word       (read_word[k*40 +: 40])
    );
  end

  dpd_binning u_binning (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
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

  dpd_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .start                (start),
    .initialize           (initialize),
    .abort                (abort),
    .halt                 (halt),
    .mem_request          (mem_request),
    .mem_done             (mem_done),
    .stall_q              (stall_q),
    .ring_slot_q          (ring_slot_q),
    .replay_q             (replay_q),
    .halted               (halted),
    .phase                (phase),
    .block_start          (block_start),
    .block_done           (block_done),
    .aborted              (aborted),
    .factor_uninitialized (factor_uninitialized),
    .update_cycles        (update_cycles),
    .capture_start        (capture_start),
    .capture_done         (capture_done),
    .capture_error        (capture_error),
    .binning_start        (binning_start),
    .binning_done         (binning_done),
    .term_request         (term_request),
    .term_shift           (term_shift),
    .factor_initialize    (factor_initialize),
    .update_start         (update_start),
    .sample               (sample),
    .params_zero          (params_zero),
    .pass_initialize      (pass_initialize),
    .sums_clear           (sums_clear),
    .sum_read             (sum_read),
    .sum_column           (sum_column),
    .sum_early            (sum_early),
    .slot_valid           (slot_valid),
    .word_read            (word_read),
    .slot_address         (slot_address),
    .slot_row             (slot_row),
    .slot_gain_row        (slot_gain_row),
    .slot_column          (slot_column),
    .gain_load            (gain_load),
    .read_word            (read_word),
    .weight_valid         (weight_valid),
    .weight_index         (weight_index),
    .weight_re            (weight_re),
    .weight_im            (weight_im)
  );

  dpd_registers #(
    .LANES (LANES)
  ) u_registers (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .request_level        (request_level),
    .ring_ready           (ring_ready),
    .request_write        (request_write),
    .request_addr         (request_addr),
    .request_data         (request_data),
    .acknowledge_level    (acknowledge_level),
    .core_ready           (core_ready),
    .response_status      (response_status),
    .response_data        (response_data),
    .ring_target          (ring_target),
    .ring_write           (ring_write),
    .ring_addr            (ring_addr),
    .ring_wdata           (ring_wdata),
    .mem_request          (mem_request),
    .mem_done             (mem_done),
    .ref_buffer_dout      (ref_buffer_dout),
    .obs_buffer_dout      (obs_buffer_dout),
    .bin_dout             (bin_dout),
    .bank_dout            (bank_dout),
    .start                (start),
    .initialize           (initialize),
    .abort                (abort),
    .halt                 (halt),
    .hold_coefficients    (hold_coefficients),
    .clear_bins           (clear_bins),
    .obs_delay            (obs_delay),
    .lambda               (lambda),
    .d_init               (d_init),
    .phase                (phase),
    .factor_uninitialized (factor_uninitialized),
    .bins_uninitialized   (bins_uninitialized),
    .clearing_bins        (clearing_bins),
    .halted               (halted),
    .stall_q              (stall_q),
    .block_done           (block_done),
    .capture_error        (capture_error),
    .bin_overflow         (bin_overflow),
    .aborted              (aborted),
    .update_cycles        (update_cycles)
  );

  dpd_coef_port u_coef_port (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .stall_q      (stall_q),
    .weight_valid (weight_valid & ~hold_coefficients),
    .weight_index (weight_index),
    .weight_re    (weight_re),
    .weight_im    (weight_im),
    .coef_valid   (coef_valid),
    .coef_index   (coef_index),
    .coef_i       (coef_i),
    .coef_q       (coef_q)
  );

  dpd_ring_node u_ring_node (
    .clk               (ring_clk),
    .rst_n             (ring_reset_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_cmd       (ring_in_cmd),
    .ring_in_addr      (ring_in_addr),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_cmd      (ring_out_cmd),
    .ring_out_addr     (ring_out_addr),
    .ring_out_data     (ring_out_data),
    .request_level     (request_level),
    .ring_ready        (ring_ready),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_data      (request_data),
    .acknowledge_level (acknowledge_level),
    .core_ready        (core_ready),
    .response_status   (response_status),
    .response_data     (response_data)
  );

endmodule
