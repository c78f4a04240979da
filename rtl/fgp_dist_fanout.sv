module fgp_dist_fanout #(
  parameter int HEADER_WORDS = 1
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             bus_valid,
  input  logic [1:0]       bus_dest,
  input  logic             bus_head,
  input  logic             bus_last,
  input  logic [2:0]       bus_count,
  input  logic [79:0]      bus_payload,
  output logic [3:0]       credit_return,

  output logic [3:0]       out_valid,
  input  logic [3:0]       out_ready,
  output logic [3:0]       out_head,
  output logic [3:0]       out_last,
  output logic [3:0][31:0] out_data
);

  logic [3:0] release_entry;

  // lanes under the slices, written straight from the gate
  for (genvar slice = 0; slice < 4; slice++) begin : g_lane
    fgp_dist_lane #(
      .HEADER_WORDS (HEADER_WORDS)
    ) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .write         (bus_valid && bus_dest == 2'(slice)),
      .write_head    (bus_head),
      .write_last    (bus_last),
      .write_count   (bus_count),
      .write_payload (bus_payload),
      .release_entry (release_entry[slice]),
      .out_valid     (out_valid[slice]),
      .out_ready     (out_ready[slice]),
      .out_head      (out_head[slice]),
      .out_last      (out_last[slice]),
      .out_data      (out_data[slice])
    );
  end

  // freed entries return to the router through one register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= release_entry;
    end
  end

endmodule
