module dpd_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ref_valid,
  input  logic [15:0] ref_i,
  input  logic [15:0] ref_q,
  input  logic        obs_valid,
  input  logic [15:0] obs_i,
  input  logic [15:0] obs_q,
  input  logic        capture_start,
  input  logic [7:0]  obs_delay,
  input  logic        abort,
  output logic        capture_done,
  output logic        capture_error,
  output logic        capturing,
  input  logic        ref_read_en,
  input  logic [7:0]  ref_read_addr,
  output logic [31:0] ref_read_data,
  input  logic        obs_read_en,
  input  logic [7:0]  obs_read_addr,
  output logic [31:0] obs_read_data,
  input  logic [2:0]  ring_target,
  input  logic        ring_write,
  input  logic [7:0]  ring_addr,
  input  logic [31:0] ring_wdata,
  input  logic        stall_q,
  input  logic        ring_slot_q,
  input  logic        replay_q,
  output logic [31:0] ref_buffer_dout,
  output logic [31:0] obs_buffer_dout
);

  // port registers
  logic        ref_valid_q;
  logic        obs_valid_q;
  logic [31:0] ref_word_q;
  logic [31:0] obs_word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_valid_q <= 1'b0;
      obs_valid_q <= 1'b0;
    end else begin
      ref_valid_q <= ref_valid;
      obs_valid_q <= obs_valid;
    end
  end

  always_ff @(posedge clk) begin
    ref_word_q <= {ref_i, ref_q};
    obs_word_q <= {obs_i, obs_q};
  end

  // capture timing from reference word 0
  logic       armed_q;
  logic       running_q;
  logic [8:0] elapsed_q;
  logic [7:0] delay_q;
  logic       timing;
  logic [9:0] obs_offset;
  logic       ref_expected;
  logic       obs_expected;
  logic       missing;
  logic       last_word;

  assign timing = running_q | (armed_q & ref_valid_q);
  assign obs_offset = {1'b0, elapsed_q} - {2'b0, delay_q};
  assign ref_expected = timing & ~elapsed_q[8];
  assign obs_expected = timing & ~obs_offset[9] & ~obs_offset[8];
  assign missing = (ref_expected & ~ref_valid_q) | (obs_expected & ~obs_valid_q);
  assign last_word = obs_expected & (obs_offset[7:0] == 8'hff);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      running_q <= 1'b0;
      capture_done <= 1'b0;
      capture_error <= 1'b0;
    end else begin
      capture_done <= 1'b0;
      capture_error <= 1'b0;
      if (abort) begin
        armed_q <= 1'b0;
        running_q <= 1'b0;
      end else if (capture_start) begin
        armed_q <= 1'b1;
        running_q <= 1'b0;
      end else if (timing) begin
        armed_q <= 1'b0;
        if (missing) begin
          running_q <= 1'b0;
          capture_error <= 1'b1;
        end else if (last_word) begin
          running_q <= 1'b0;
          capture_done <= 1'b1;
        end else begin
          running_q <= 1'b1;
        end
      end
    end
  end

  // word count and delay
  logic elapsed_clk;
  logic delay_clk;

  clock_gate u_elapsed_gate (
    .clk         (clk),
    .enable      (~abort & (capture_start | (timing & ~missing & ~last_word))),
    .test_enable (scan_en),
    .gated_clk   (elapsed_clk)
  );

  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (~abort & capture_start),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge elapsed_clk or negedge rst_n) begin
    if (!rst_n) begin
      elapsed_q <= 9'd0;
    end else if (capture_start) begin
      elapsed_q <= 9'd0;
    end else begin
      elapsed_q <= elapsed_q + 9'd1;
    end
  end

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_q <= 8'd0;
    end else begin
      delay_q <= obs_delay;
    end
  end

  assign capturing = armed_q | running_q;

  // buffer write registers, never stalled
  logic        ref_write_q;
  logic [7:0]  ref_write_addr_q;
  logic [31:0] ref_write_data_q;
  logic        obs_write_q;
  logic [7:0]  obs_write_addr_q;
  logic [31:0] obs_write_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_write_q <= 1'b0;
      obs_write_q <= 1'b0;
    end else begin
      ref_write_q <= ref_expected & ref_valid_q & ~abort;
      obs_write_q <= obs_expected & obs_valid_q & ~abort;
    end
  end

  always_ff @(posedge clk) begin
    ref_write_addr_q <= elapsed_q[7:0];
    ref_write_data_q <= ref_word_q;
    obs_write_addr_q <= obs_offset[7:0];
    obs_write_data_q <= obs_word_q;
  end

  // access records for the replay after a borrowed access
  logic       pipe_clk;
  logic       ref_record_read_q;
  logic [7:0] ref_record_addr_q;
  logic       obs_record_read_q;
  logic [7:0] obs_record_addr_q;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (~stall_q),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      ref_record_read_q <= 1'b0;
      obs_record_read_q <= 1'b0;
    end else begin
      ref_record_read_q <= ref_read_en & ~ref_write_q;
      obs_record_read_q <= obs_read_en & ~obs_write_q;
    end
  end

  always_ff @(posedge pipe_clk) begin
    ref_record_addr_q <= ref_read_addr;
    obs_record_addr_q <= obs_read_addr;
  end

  // buffer inputs: capture write, ring access, replay, stall, read port
  logic        ref_men;
  logic        ref_wen;
  logic        ref_ren;
  logic [7:0]  ref_addr;
  logic [31:0] ref_din;
  logic        obs_men;
  logic        obs_wen;
  logic        obs_ren;
  logic [7:0]  obs_addr;
  logic [31:0] obs_din;
  logic        ref_ring_hit;
  logic        obs_ring_hit;

  assign ref_ring_hit = ring_slot_q & (ring_target == 3'd0);
  assign obs_ring_hit = ring_slot_q & (ring_target == 3'd1);

  always_comb begin
    ref_din = ref_write_data_q;
    if (ref_write_q) begin
      ref_men = 1'b1;
      ref_wen = 1'b1;
      ref_ren = 1'b0;
      ref_addr = ref_write_addr_q;
    end else if (ref_ring_hit) begin
      ref_men = 1'b1;
      ref_wen = ring_write;
      ref_ren = ~ring_write;
      ref_addr = ring_addr;
      ref_din = ring_wdata;
    end else if (replay_q & ref_record_read_q) begin
      ref_men = 1'b1;
      ref_wen = 1'b0;
      ref_ren = 1'b1;
      ref_addr = ref_record_addr_q;
    end else begin
      ref_men = ref_read_en & ~stall_q;
      ref_wen = 1'b0;
      ref_ren = 1'b1;
      ref_addr = ref_read_addr;
    end
  end

  always_comb begin
    obs_din = obs_write_data_q;
    if (obs_write_q) begin
      obs_men = 1'b1;
      obs_wen = 1'b1;
      obs_ren = 1'b0;
      obs_addr = obs_write_addr_q;
    end else if (obs_ring_hit) begin
      obs_men = 1'b1;
      obs_wen = ring_write;
      obs_ren = ~ring_write;
      obs_addr = ring_addr;
      obs_din = ring_wdata;
    end else if (replay_q & obs_record_read_q) begin
      obs_men = 1'b1;
      obs_wen = 1'b0;
      obs_ren = 1'b1;
      obs_addr = obs_record_addr_q;
    end else begin
      obs_men = obs_read_en & ~stall_q;
      obs_wen = 1'b0;
      obs_ren = 1'b1;
      obs_addr = obs_read_addr;
    end
  end

  sram_256x32 u_ref_buffer (
    .clk  (clk),
    .men  (ref_men),
    .wen  (ref_wen),
    .ren  (ref_ren),
    .addr (ref_addr),
    .din  (ref_din),
    .dout (ref_buffer_dout)
  );

  sram_256x32 u_obs_buffer (
    .clk  (clk),
    .men  (obs_men),
    .wen  (obs_wen),
    .ren  (obs_ren),
    .addr (obs_addr),
    .din  (obs_din),
    .dout (obs_buffer_dout)
  );

  // read registers, loaded straight from the macro outputs
  logic ref_read_clk;
  logic obs_read_clk;

  clock_gate u_ref_read_gate (
    .clk         (clk),
    .enable      (~stall_q & ref_record_read_q),
    .test_enable (scan_en),
    .gated_clk   (ref_read_clk)
  );

  clock_gate u_obs_read_gate (
    .clk         (clk),
    .enable      (~stall_q & obs_record_read_q),
    .test_enable (scan_en),
    .gated_clk   (obs_read_clk)
  );

  always_ff @(posedge ref_read_clk) begin
    ref_read_data <= ref_buffer_dout;
  end

  always_ff @(posedge obs_read_clk) begin
    obs_read_data <= obs_buffer_dout;
  end

endmodule
