module fgp_tplgen_stream #(
  parameter int WINDOW = 7,
  parameter int SHIFTS = 1
) (
  input  logic                     clk_core,
  input  logic                     rst_n,

  input  logic                     start,
  input  logic [8:0]               base,
  input  logic [2:0]               words,

  output logic                     rd_req,
  output logic [8:0]               rd_addr,
  input  logic                     rd_gnt,
  input  logic                     fill,
  input  logic [119:0]             fill_word,
  input  logic [83:0]              overflow,

  input  logic                     shift,
  output logic                     loaded,
  output logic                     ready,
  output logic [WINDOW-1:0][10:0]  window
);

  logic [12:0][10:0] buffer;
  logic [11:0][10:0] incoming;
  logic [11:0]       flags;
  logic [3:0]        count;
  logic              pending;
  logic              drained;
  logic [2:0]        words_left;
  logic [2:0]        fetch_word;
  logic [2:0]        fill_index;
  logic [10:0]       head;

  // the next word is asked for with one sample left, so it lands behind at most that one
  assign rd_req = count <= 4'd1 && !pending && words_left != 3'd0;
  assign drained = words_left == 3'd0 && !pending;
  assign loaded = count != 4'd0;

  // a read already granted lands before the shift of the step that is being checked
  if (SHIFTS == 1) begin : g_ready_one
    assign ready = count != 4'd0 || pending || drained;
  end else begin : g_ready_two
    assign ready = count > 4'd1 || (count == 4'd1 && pending) || drained;
  end

  // fetch
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pending <= 1'b0;
      words_left <= 3'd0;
    end else if (start) begin
      pending <= 1'b0;
      words_left <= words;
    end else begin
      if (rd_gnt) begin
        pending <= 1'b1;
        words_left <= words_left - 3'd1;
      end else if (fill) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      rd_addr <= base;
      fetch_word <= 3'd0;
    end else if (rd_gnt) begin
      rd_addr <= rd_addr + 9'd1;
      fetch_word <= fetch_word + 3'd1;
    end
  end

  // samples stay 10 bits with a flag for +512 until they enter the window
  assign fill_index = fetch_word - 3'd1;
  assign flags = overflow[12*fill_index +: 12];

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      incoming[i] = {flags[i], fill_word[10*i +: 10]};
    end
  end

  assign head = buffer[0][10] ? 11'sd512 : {buffer[0][9], buffer[0][9:0]};

  // sample buffer
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      count <= 4'd0;
    end else if (start) begin
      count <= 4'd0;
    end else if (fill) begin
      count <= (shift || count == 4'd0) ? 4'd12 : 4'd13;
    end else if (shift && count != 4'd0) begin
      count <= count - 4'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (fill && (shift || count == 4'd0)) begin
      buffer <= {11'd0, incoming};
    end else if (fill) begin
      buffer <= {incoming, buffer[0]};
    end else if (shift) begin
      buffer <= {11'd0, buffer[12:1]};
    end
  end

  // column window, oldest sample at index 0
  always_ff @(posedge clk_core) begin
    if (shift) begin
      window <= {head, window[WINDOW-1:1]};
    end
  end

endmodule
