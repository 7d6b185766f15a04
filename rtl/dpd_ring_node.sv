module dpd_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic [2:0]  ring_in_cmd,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [2:0]  ring_out_cmd,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,
  output logic        request_level,
  output logic        ring_ready,
  output logic        request_write,
  output logic [11:0] request_addr,
  output logic [31:0] request_data,
  input  logic        acknowledge_level,
  input  logic        core_ready,
  input  logic [1:0]  response_status,
  input  logic [31:0] response_data
);

  localparam logic [3:0] NODE = 4'h1;
  localparam logic [2:0] CMD_BUSY = 3'b101;
  localparam logic [2:0] CMD_ERROR = 3'b110;

  // input registers
  logic        in_valid_q;
  logic [2:0]  in_cmd_q;
  logic [15:0] in_addr_q;
  logic [31:0] in_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_cmd_q <= 3'd0;
      in_addr_q <= 16'd0;
      in_data_q <= 32'd0;
    end else begin
      in_valid_q <= ring_in_valid;
      in_cmd_q <= ring_in_cmd;
      in_addr_q <= ring_in_addr;
      in_data_q <= ring_in_data;
    end
  end

  // crossing, ring half
  logic acknowledge_sync;
  logic core_ready_sync;

  sync_cell u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (acknowledge_level),
    .data_out (acknowledge_sync)
  );

  sync_cell u_core_ready_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (core_ready),
    .data_out (core_ready_sync)
  );

  // after a reset the synchronizers refill, then the acknowledge must be seen low
  logic [1:0] settle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= 2'd0;
      ring_ready <= 1'b0;
    end else begin
      if (settle_q != 2'd3) begin
        settle_q <= settle_q + 2'd1;
      end
      if ((settle_q == 2'd3) & ~acknowledge_sync) begin
        ring_ready <= 1'b1;
      end
    end
  end

  // packet decisions
  logic owned;
  logic forward;
  logic transfer_q;
  logic pending_q;
  logic open_transfer;
  logic in_place_error;
  logic in_place_busy;
  logic accept;
  logic complete;
  logic abandon;

  assign owned = in_valid_q & (in_cmd_q[2:1] == 2'b00) & (in_addr_q[15:12] == NODE);
  assign forward = in_valid_q & ~owned;
  assign open_transfer = transfer_q | acknowledge_sync | pending_q;
  assign in_place_error = owned & ~core_ready_sync;
  assign in_place_busy = owned & core_ready_sync & open_transfer;
  assign accept = owned & core_ready_sync & ~open_transfer;
  assign complete = request_level & acknowledge_sync;
  assign abandon = transfer_q & ~complete & ~core_ready_sync;

  // held request fields carry no reset
  logic [15:0] request_full_addr_q;

  always_ff @(posedge clk) begin
    if (accept) begin
      request_write <= in_cmd_q[0];
      request_full_addr_q <= in_addr_q;
      request_data <= in_data_q;
    end
  end

  assign request_addr = request_full_addr_q[11:0];

  // the request level rises once the node is ready and falls with the acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer_q <= 1'b0;
      request_level <= 1'b0;
    end else if (complete | abandon) begin
      transfer_q <= 1'b0;
      request_level <= 1'b0;
    end else if (accept) begin
      transfer_q <= 1'b1;
    end else if (transfer_q & ring_ready) begin
      request_level <= 1'b1;
    end
  end

  // response waiting for a free slot
  logic [2:0]  pending_cmd_q;
  logic [31:0] pending_data_q;
  logic        send_pending;

  assign send_pending = pending_q & ~forward & ~in_place_error & ~in_place_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      pending_cmd_q <= 3'd0;
      pending_data_q <= 32'd0;
    end else if (complete) begin
      pending_q <= 1'b1;
      pending_cmd_q <= {1'b1, response_status};
      pending_data_q <= response_data;
    end else if (abandon) begin
      pending_q <= 1'b1;
      pending_cmd_q <= CMD_ERROR;
      pending_data_q <= request_data;
    end else if (send_pending) begin
      pending_q <= 1'b0;
    end
  end

  // output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_cmd <= 3'd0;
      ring_out_addr <= 16'd0;
      ring_out_data <= 32'd0;
    end else begin
      ring_out_valid <= forward | in_place_error | in_place_busy | send_pending;
      if (forward) begin
        ring_out_cmd <= in_cmd_q;
        ring_out_addr <= in_addr_q;
        ring_out_data <= in_data_q;
      end else if (in_place_error | in_place_busy) begin
        ring_out_cmd <= in_place_error ? CMD_ERROR : CMD_BUSY;
        ring_out_addr <= in_addr_q;
        ring_out_data <= in_data_q;
      end else if (send_pending) begin
        ring_out_cmd <= pending_cmd_q;
        ring_out_addr <= request_full_addr_q;
        ring_out_data <= pending_data_q;
      end
    end
  end

endmodule
