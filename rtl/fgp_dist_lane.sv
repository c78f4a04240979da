module fgp_dist_lane #(
  parameter int HEADER_WORDS = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write,
  input  logic        write_head,
  input  logic        write_last,
  input  logic [2:0]  write_count,
  input  logic [79:0] write_payload,
  output logic        release_entry,

  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_head,
  output logic        out_last,
  output logic [31:0] out_data
);

  logic [1:0]       entry_head;
  logic [1:0]       entry_last;
  logic [1:0][2:0]  entry_count;
  logic [1:0][79:0] entry_payload;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       fill;

  logic             head;
  logic             last;
  logic [2:0]       count;
  logic [79:0]      payload;
  logic [2:0]       step;
  logic             final_step;
  logic             fire;

  // two-entry fifo, sized by the router's credits
  always_ff @(posedge clk) begin
    if (write) begin
      entry_head[write_pointer] <= write_head;
      entry_last[write_pointer] <= write_last;
      entry_count[write_pointer] <= write_count;
      entry_payload[write_pointer] <= write_payload;
    end
  end

  // the head entry is narrowed in place, one header word or one sample a transfer
  assign head = entry_head[read_pointer];
  assign last = entry_last[read_pointer];
  assign count = entry_count[read_pointer];
  assign payload = entry_payload[read_pointer];

  assign final_step = head ? (step == 3'(HEADER_WORDS - 1)) : (step == count);
  assign fire = out_valid & out_ready;
  assign release_entry = fire & final_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      fill <= 2'd0;
      step <= 3'd0;
    end else begin
      if (write) begin
        write_pointer <= ~write_pointer;
      end
      if (release_entry) begin
        read_pointer <= ~read_pointer;
        step <= 3'd0;
      end else if (fire) begin
        step <= step + 3'd1;
      end
      fill <= fill + {1'b0, write} - {1'b0, release_entry};
    end
  end

  assign out_valid = fill != 2'd0;
  assign out_head = head;
  assign out_last = ~head & last & final_step;

  generate
    if (HEADER_WORDS == 3) begin : g_cdef_words
      always_comb begin
        case ({head, step})
          4'b1000: out_data = {14'd0, payload[17:0]};
          4'b1001: out_data = {3'd0, payload[46:18]};
          4'b1010: out_data = {6'd0, payload[72:47]};
          default: out_data = {22'd0, payload[10*step +: 10]};
        endcase
      end
    end else begin : g_final_words
      assign out_data = head ? {16'd0, payload[15:0]} : {22'd0, payload[10*step +: 10]};
    end
  endgenerate

endmodule
