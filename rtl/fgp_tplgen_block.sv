module fgp_tplgen_block (
  input  logic          clk_core,
  input  logic          rst_n,

  input  logic          start,
  input  logic [112:0]  header,
  input  logic [3:0]    num_y_points,
  input  logic [3:0]    num_cb_points,
  input  logic [3:0]    num_cr_points,
  output logic          busy,

  output logic          rd_req,
  output logic [4:0]    rd_word,
  input  logic          rd_gnt,
  input  logic [63:0]   rd_data,

  output logic          write,
  output logic [3:0]    write_index,
  output logic [127:0]  write_word
);

  typedef enum logic [3:0] {
    B_IDLE,
    B_HEADER,
    B_POINT_READ,
    B_POINT_EMIT,
    B_PLANE,
    B_VALUE_READ,
    B_SCALING_READ,
    B_SLOPE_START,
    B_DIVIDE,
    B_SLOPE_EMIT,
    B_PAD
  } block_state_t;

  block_state_t       state;
  logic               emit;
  logic               emit_bit;
  logic [6:0]         word_fill;
  logic [6:0]         bit_count;
  logic [63:0]        source;
  logic [4:0]         point_word;
  logic               read_valid;
  logic [1:0]         plane;
  logic [3:0]         segment;
  logic [3:0]         segment_last;
  logic [3:0]         points;
  logic [3:0]         point_index;
  logic               first_point;
  logic [7:0]         byte_address;
  logic [7:0]         read_byte;
  logic [7:0]         previous_value;
  logic [7:0]         previous_scaling;
  logic [7:0]         current_value;
  logic [7:0]         current_scaling;
  logic [24:0]        slope_bits;
  logic               slope_start;
  logic               slope_done;
  logic signed [24:0] slope_value;
  logic               segment_used;
  logic               next_used;
  logic [6:0]         point_bits_last;
  logic               point_end;
  logic               slope_end;

  // struct order: header, six point arrays, then the slopes of y, cb and cr
  always_comb begin
    case (plane)
      2'd0: begin
        points = num_y_points;
        segment_last = 4'd12;
      end
      2'd1: begin
        points = num_cb_points;
        segment_last = 4'd8;
      end
      default: begin
        points = num_cr_points;
        segment_last = 4'd8;
      end
    endcase
  end

  assign segment_used = 5'(segment) + 5'd1 < 5'(points);
  assign next_used = 5'(segment) + 5'd2 < 5'(points);

  // an even word is used whole, an odd one holds the last 6 luma or 2 chroma points
  assign point_bits_last = point_word[0] ? (point_word[3] ? 7'd15 : 7'd47) : 7'd63;
  assign point_end = emit && state == B_POINT_EMIT && bit_count == point_bits_last;
  assign slope_end = emit && state == B_SLOPE_EMIT && bit_count == 7'd24;
  assign byte_address = {1'b0, plane + 2'd1, state == B_SCALING_READ, point_index};
  assign read_byte = rd_data[8*byte_address[2:0] +: 8];

  // point arrays are read whole, a word at a time; slopes read the points they need
  assign rd_req = (state == B_POINT_READ || state == B_VALUE_READ || state == B_SCALING_READ) && !read_valid;
  assign rd_word = state == B_POINT_READ ? point_word : byte_address[7:3];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= rd_req && rd_gnt;
    end
  end

  // serial word assembly
  always_comb begin
    emit = 1'b0;
    emit_bit = 1'b0;
    if (!write) begin
      case (state)
        B_HEADER: begin
          emit = 1'b1;
          emit_bit = header[bit_count];
        end
        B_POINT_EMIT: begin
          emit = 1'b1;
          emit_bit = source[0];
        end
        B_SLOPE_EMIT: begin
          emit = 1'b1;
          emit_bit = slope_bits[0];
        end
        B_PAD: begin
          emit = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (emit) begin
      write_word <= {emit_bit, write_word[127:1]};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write <= 1'b0;
      word_fill <= 7'd0;
      write_index <= 4'd0;
    end else begin
      write <= emit && word_fill == 7'd127;
      if (start) begin
        word_fill <= 7'd0;
        write_index <= 4'd0;
      end else begin
        if (emit) begin
          word_fill <= word_fill + 7'd1;
        end
        if (write) begin
          write_index <= write_index + 4'd1;
        end
      end
    end
  end

  fgp_tplgen_slope u_slope (
    .clk_core (clk_core),
    .rst_n    (rst_n),
    .start    (slope_start),
    .delta_x  (current_value - previous_value),
    .delta_y  ($signed({1'b0, current_scaling}) - $signed({1'b0, previous_scaling})),
    .done     (slope_done),
    .slope    (slope_value)
  );

  assign slope_start = state == B_SLOPE_START && !first_point;

  // sequencing
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= B_IDLE;
      busy <= 1'b0;
    end else begin
      case (state)
        B_IDLE: begin
          if (start) begin
            busy <= 1'b1;
            state <= B_HEADER;
          end
        end
        B_HEADER: begin
          if (emit && bit_count == 7'd112) begin
            state <= B_POINT_READ;
          end
        end
        B_POINT_READ: begin
          if (read_valid) begin
            state <= B_POINT_EMIT;
          end
        end
        B_POINT_EMIT: begin
          if (point_end && point_word == 5'd15) begin
            state <= B_PLANE;
          end else if (point_end) begin
            state <= B_POINT_READ;
          end
        end
        B_PLANE: begin
          if (segment_used) begin
            state <= B_VALUE_READ;
          end else begin
            state <= B_SLOPE_EMIT;
          end
        end
        B_VALUE_READ: begin
          if (read_valid) begin
            state <= B_SCALING_READ;
          end
        end
        B_SCALING_READ: begin
          if (read_valid) begin
            state <= B_SLOPE_START;
          end
        end
        B_SLOPE_START: begin
          if (first_point) begin
            state <= B_VALUE_READ;
          end else begin
            state <= B_DIVIDE;
          end
        end
        B_DIVIDE: begin
          if (slope_done) begin
            state <= B_SLOPE_EMIT;
          end
        end
        B_SLOPE_EMIT: begin
          if (slope_end) begin
            if (segment != segment_last && next_used) begin
              state <= B_VALUE_READ;
            end else if (segment != segment_last) begin
              state <= B_SLOPE_EMIT;
            end else if (plane != 2'd2) begin
              state <= B_PLANE;
            end else begin
              state <= B_PAD;
            end
          end
        end
        B_PAD: begin
          if (write && write_index == 4'd11) begin
            busy <= 1'b0;
            state <= B_IDLE;
          end
        end
        default: begin
          state <= B_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == B_IDLE || (emit && state == B_HEADER && bit_count == 7'd112)) begin
      bit_count <= 7'd0;
    end else if (emit) begin
      if (point_end || slope_end) begin
        bit_count <= 7'd0;
      end else begin
        bit_count <= bit_count + 7'd1;
      end
    end
  end

  // point words 4 to 15 carry the six point arrays
  always_ff @(posedge clk_core) begin
    if (state == B_IDLE) begin
      point_word <= 5'd4;
    end else if (point_end) begin
      point_word <= point_word + 5'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == B_POINT_READ && read_valid) begin
      source <= rd_data;
    end else if (state == B_POINT_EMIT && emit) begin
      source <= {1'b0, source[63:1]};
    end
  end

  // slopes: the first point of a plane is read once, then one new point a segment
  always_ff @(posedge clk_core) begin
    if (state == B_POINT_EMIT || (slope_end && segment == segment_last)) begin
      plane <= state == B_POINT_EMIT ? 2'd0 : plane + 2'd1;
      segment <= 4'd0;
      point_index <= 4'd0;
      first_point <= 1'b1;
    end else begin
      if (state == B_SLOPE_START) begin
        first_point <= 1'b0;
        point_index <= point_index + 4'd1;
      end
      if (slope_end) begin
        segment <= segment + 4'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == B_VALUE_READ && read_valid) begin
      current_value <= read_byte;
    end
    if (state == B_SCALING_READ && read_valid) begin
      current_scaling <= read_byte;
    end
    if (state == B_SLOPE_START) begin
      previous_value <= current_value;
      previous_scaling <= current_scaling;
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == B_PLANE) begin
      slope_bits <= 25'd0;
    end else if (state == B_DIVIDE && slope_done) begin
      slope_bits <= slope_value;
    end else if (slope_end) begin
      slope_bits <= 25'd0;
    end else if (state == B_SLOPE_EMIT && emit) begin
      slope_bits <= {1'b0, slope_bits[24:1]};
    end
  end

endmodule
