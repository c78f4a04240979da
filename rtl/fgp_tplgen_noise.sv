module fgp_tplgen_noise (
  input  logic               clk_core,
  input  logic               rst_n,

  input  logic               start,
  input  logic [15:0]        seed,
  input  logic               active,
  input  logic [1:0]         scale_shift,

  output logic               gss_req,
  output logic [7:0]         gss_addr,
  input  logic               gss_gnt,
  input  logic [127:0]       gss_rdata,

  input  logic               pop,
  output logic               available,
  output logic signed [10:0] noise
);

  localparam int DEPTH = 4;

  logic [15:0]              random;
  logic                     running;
  logic                     enabled;
  logic [1:0]               shift_q;
  logic [2:0]               lane_q;
  logic                     lookup_valid;
  logic signed [11:0]       raw_q;
  logic                     raw_valid;
  logic signed [12:0]       rounded;
  logic signed [10:0]       scaled;
  logic [DEPTH-1:0][10:0]   fifo;
  logic [1:0]               write_ptr;
  logic [1:0]               read_ptr;
  logic [2:0]               fill_count;
  logic [2:0]               committed;
  logic                     push;
  logic                     take;

  function automatic logic [15:0] advance(input logic [15:0] value);
    logic feedback;
    feedback = value[0] ^ value[1] ^ value[3] ^ value[12];
    return {feedback, value[15:1]};
  endfunction

  // random number process, one draw per granted lookup
  assign committed = fill_count + {2'b0, lookup_valid} + {2'b0, raw_valid};
  assign gss_req = running && enabled && committed < 3'(DEPTH);
  assign gss_addr = random[15:8];

  always_ff @(posedge clk_core) begin
    if (start) begin
      random <= advance(seed);
      shift_q <= scale_shift;
    end else if (gss_req && gss_gnt) begin
      random <= advance(random);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      running <= 1'b0;
      enabled <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      enabled <= active;
    end
  end

  // gaussian lookup
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      raw_valid <= 1'b0;
    end else if (start) begin
      lookup_valid <= 1'b0;
      raw_valid <= 1'b0;
    end else begin
      lookup_valid <= gss_req && gss_gnt;
      raw_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (gss_req && gss_gnt) begin
      lane_q <= random[7:5];
    end
  end

  always_ff @(posedge clk_core) begin
    if (lookup_valid) begin
      raw_q <= gss_rdata[16*lane_q +: 12];
    end
  end

  // round2 by 2 + grain_scale_shift
  always_comb begin
    rounded = 13'(raw_q) + (13'sd1 <<< (3'd1 + 3'(shift_q)));
    scaled = 11'(rounded >>> (3'd2 + 3'(shift_q)));
  end

  // sample queue
  assign push = raw_valid;
  assign take = pop && enabled && fill_count != 3'd0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      fill_count <= 3'd0;
    end else if (start) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      fill_count <= 3'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (take) begin
        read_ptr <= read_ptr + 2'd1;
      end
      fill_count <= fill_count + {2'b0, push} - {2'b0, take};
    end
  end

  always_ff @(posedge clk_core) begin
    if (push) begin
      fifo[write_ptr] <= scaled;
    end
  end

  // a plane without points takes zero noise and leaves the generator alone
  assign available = !enabled || fill_count != 3'd0;
  assign noise = enabled ? fifo[read_ptr] : 11'sd0;

endmodule
