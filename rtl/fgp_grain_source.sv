module fgp_grain_source (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clear,

  // block start
  input  logic                      load,
  input  logic                      load_active,
  input  logic [8:0]                load_addr,
  input  logic [2:0]                load_words,
  input  logic [3:0]                load_pos,

  // template reads
  output logic                      want,
  output logic [8:0]                want_addr,
  input  logic                      grant,
  input  logic [119:0]              land_word,

  // group issue
  output logic                      ready,
  input  logic                      issue,
  output logic [9:0]                sample_first,
  output logic [9:0]                sample_second
);

  logic                  active;
  logic [8:0]            next_addr;
  logic [2:0]            words_left;
  logic [3:0]            pos;
  logic                  at_last;
  logic                  head_valid;
  logic                  tail_valid;
  logic [11:0][9:0]      head_word;
  logic [11:0][9:0]      tail_word;
  logic                  pop;
  logic [1:0]            held;
  logic                  landing;

  assign pop = issue & at_last;
  assign held = {1'b0, head_valid} + {1'b0, tail_valid} + {1'b0, landing};
  assign want = active & (words_left != 3'd0) & (held < 2'd2);
  assign want_addr = next_addr;

  assign ready = head_valid & (!at_last | tail_valid);

  // request and window state
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      active <= 1'b0;
      landing <= 1'b0;
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      words_left <= 3'd0;
    end else if (load) begin
      active <= load_active;
      landing <= 1'b0;
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      words_left <= load_words;
    end else begin
      landing <= grant;
      if (grant) begin
        words_left <= words_left - 3'd1;
      end
      if (pop) begin
        head_valid <= tail_valid | landing;
        tail_valid <= tail_valid & landing;
      end else if (landing) begin
        head_valid <= 1'b1;
        tail_valid <= head_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      next_addr <= load_addr;
      pos <= load_pos;
      at_last <= load_pos == 4'd11;
    end else begin
      if (grant) begin
        next_addr <= next_addr + 9'd1;
      end
      if (issue) begin
        pos <= pop ? 4'd1 : pos + 4'd2;
        at_last <= !pop && pos == 4'd9;
      end
    end
  end

  // window words
  always_ff @(posedge clk) begin
    if (pop ? (tail_valid | landing) : (landing & !head_valid)) begin
      head_word <= (pop && tail_valid) ? tail_word : land_word;
    end
    if (landing && (pop ? tail_valid : head_valid)) begin
      tail_word <= land_word;
    end
  end

  // a pair starts at an odd position and may end in the tail word
  logic [12:0][9:0] window;

  assign window = {tail_word[0], head_word};
  assign sample_first = window[{pos[3:1], 1'b1}];
  assign sample_second = window[{pos[3:1], 1'b0} + 4'd2];

endmodule
