package dpd_pkg;

  localparam int TERMS = 18;
  localparam int WEIGHT_COLUMN = 18;
  localparam int BLOCK = 256;
  localparam int FIRST_UPDATE = 5;
  localparam int LAST_UPDATE = 255;
  localparam logic [4:0] NO_ROW = 5'd31;

  // phase codes of the status register
  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_CAPTURE = 3'd1;
  localparam logic [2:0] PHASE_BINNING = 3'd2;
  localparam logic [2:0] PHASE_PROLOGUE = 3'd3;
  localparam logic [2:0] PHASE_UPDATE = 3'd4;
  localparam logic [2:0] PHASE_COEFFICIENTS = 3'd5;

  // rows of one stream in processing order, NO_ROW after the last
  function automatic logic [4:0] stream_row(input int lanes, input int lane, input int stream, input int index);
    int rows [9];
    for (int i = 0; i < 9; i++) begin
      rows[i] = 31;
    end
    case (lanes)
      1: begin
        if (stream == 0) rows = '{1, 3, 4, 7, 9, 10, 12, 14, 16};
        else rows = '{0, 2, 5, 6, 8, 11, 13, 15, 17};
      end
      2: begin
        if (lane == 0 && stream == 0) rows = '{0, 6, 11, 12, 31, 31, 31, 31, 31};
        if (lane == 0 && stream == 1) rows = '{1, 7, 9, 13, 17, 31, 31, 31, 31};
        if (lane == 1 && stream == 0) rows = '{3, 4, 8, 14, 31, 31, 31, 31, 31};
        if (lane == 1 && stream == 1) rows = '{2, 5, 10, 15, 16, 31, 31, 31, 31};
      end
      default: begin
        if (lane == 0 && stream == 0) rows = '{1, 11, 13, 31, 31, 31, 31, 31, 31};
        if (lane == 0 && stream == 1) rows = '{4, 6, 15, 31, 31, 31, 31, 31, 31};
        if (lane == 1 && stream == 0) rows = '{3, 10, 12, 31, 31, 31, 31, 31, 31};
        if (lane == 1 && stream == 1) rows = '{0, 9, 17, 31, 31, 31, 31, 31, 31};
        if (lane == 2 && stream == 0) rows = '{5, 7, 14, 31, 31, 31, 31, 31, 31};
        if (lane == 2 && stream == 1) rows = '{2, 8, 16, 31, 31, 31, 31, 31, 31};
      end
    endcase
    if (index > 8) return NO_ROW;
    return 5'(rows[index]);
  endfunction

  function automatic int stream_words(input int lanes, input int lane, input int stream);
    int words = 0;
    for (int i = 0; i < 9; i++) begin
      if (stream_row(lanes, lane, stream, i) != NO_ROW) words += TERMS - int'(stream_row(lanes, lane, stream, i));
    end
    return words;
  endfunction

  function automatic int lane_words(input int lanes, input int lane);
    return stream_words(lanes, lane, 0) + stream_words(lanes, lane, 1);
  endfunction

  function automatic int busiest_words(input int lanes);
    int words = 0;
    for (int lane = 0; lane < lanes; lane++) begin
      if (lane_words(lanes, lane) > words) words = lane_words(lanes, lane);
    end
    return words;
  endfunction

  // columns whose parameters are formed in the previous update: those of the lanes' first two slots
  function automatic int early_columns(input int lanes);
    return 2 * lanes;
  endfunction

  // update cycle of the first rotation multiply of every lane
  localparam int FIRST_MULTIPLY = 21;

  // update cycle of the first early job, after the last use of the early columns' parameters
  function automatic int early_start(input int lanes);
    case (lanes)
      1: return 78;
      2: return 58;
      default: return 50;
    endcase
  endfunction

  // last inner product lands 9 cycles after the last read
  function automatic int update_length(input int lanes);
    return FIRST_MULTIPLY + 2 * busiest_words(lanes) + 5;
  endfunction

  // bank address of the weight of a row: its slot in the lane's interleave
  function automatic int weight_address(input int lanes, input int row);
    int position;
    int words;
    for (int lane = 0; lane < lanes; lane++) begin
      for (int stream = 0; stream < 2; stream++) begin
        position = 0;
        for (int i = 0; i < 9; i++) begin
          if (stream_row(lanes, lane, stream, i) != NO_ROW) begin
            words = TERMS - int'(stream_row(lanes, lane, stream, i));
            if (int'(stream_row(lanes, lane, stream, i)) == row) return 2 * (position + words - 1) + stream;
            position += words;
          end
        end
      end
    end
    return 0;
  endfunction

  function automatic int weight_lane(input int lanes, input int row);
    for (int lane = 0; lane < lanes; lane++) begin
      for (int stream = 0; stream < 2; stream++) begin
        for (int i = 0; i < 9; i++) begin
          if (int'(stream_row(lanes, lane, stream, i)) == row) return lane;
        end
      end
    end
    return 0;
  endfunction

  // all rows of a stream, packed five bits a row, NO_ROW after the last
  function automatic logic [79:0] stream_rows(input int lanes, input int lane, input int stream);
    logic [79:0] rows;
    for (int i = 0; i < 16; i++) begin
      rows[i*5 +: 5] = stream_row(lanes, lane, stream, i);
    end
    return rows;
  endfunction

  function automatic logic [255:0] weight_addresses(input int lanes);
    logic [255:0] addresses;
    addresses = '0;
    for (int row = 0; row < TERMS; row++) begin
      addresses[row*8 +: 8] = 8'(weight_address(lanes, row));
    end
    return addresses;
  endfunction

  function automatic logic [63:0] weight_lanes(input int lanes);
    logic [63:0] owners;
    owners = '0;
    for (int row = 0; row < TERMS; row++) begin
      owners[row*2 +: 2] = 2'(weight_lane(lanes, row));
    end
    return owners;
  endfunction

  // reciprocal seeds round(1024 / (1 + (k + 0.5) / 64)), ten bits each; no quotient falls on a half
  function automatic logic [639:0] reciprocal_seeds();
    logic [639:0] seeds;
    int divisor;
    for (int k = 0; k < 64; k++) begin
      divisor = 129 + 2 * k;
      seeds[k*10 +: 10] = 10'((262144 + divisor) / (2 * divisor));
    end
    return seeds;
  endfunction

  // arithmetic shift right by a constant with round half to even
  function automatic logic signed [63:0] round_shift(input logic signed [63:0] value, input int shift);
    logic signed [63:0] quotient;
    logic half;
    logic sticky;
    quotient = value >>> shift;
    half = value[shift-1];
    sticky = 1'b0;
    for (int i = 0; i < 62; i++) begin
      if (i < shift - 1) sticky = sticky || value[i];
    end
    return quotient + 64'(half && (sticky || quotient[0]));
  endfunction

  function automatic logic signed [63:0] saturate(input logic signed [63:0] value, input int bits);
    logic signed [63:0] top;
    top = (64'sd1 <<< (bits - 1)) - 64'sd1;
    if (value > top) return top;
    if (value < -top - 64'sd1) return -top - 64'sd1;
    return value;
  endfunction

  function automatic logic signed [63:0] saturate_unsigned(input logic signed [63:0] value, input int bits);
    logic signed [63:0] top;
    top = (64'sd1 <<< bits) - 64'sd1;
    if (value > top) return top;
    if (value < 64'sd0) return 64'sd0;
    return value;
  endfunction

endpackage
