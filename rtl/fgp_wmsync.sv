module fgp_wmsync (
  input  logic             clk_core,
  input  logic             wm_rst_n,
  input  logic [63:0]      wm_core_gray,
  output logic [3:0][15:0] wm_core_bin,
  input  logic [3:0][15:0] wm_up_bin,
  output logic [63:0]      wm_up_gray
);

  logic [63:0] core_gray_sync;
  logic [3:0][15:0] core_bin;

  fgp_sync #(.WIDTH(64)) u_core_sync (
    .clk (clk_core),
    .d   (wm_core_gray),
    .q   (core_gray_sync)
  );

  for (genvar core = 0; core < 4; core++) begin : g_core
    logic [15:0] gray_in;
    logic [15:0] prefix1;
    logic [15:0] prefix2;
    logic [15:0] prefix4;
    logic [15:0] gray_out;

    // gray to binary as a prefix xor in four levels, a plain chain would be fifteen deep
    assign gray_in = core_gray_sync[16*core +: 16];
    assign prefix1 = gray_in ^ (gray_in >> 1);
    assign prefix2 = prefix1 ^ (prefix1 >> 2);
    assign prefix4 = prefix2 ^ (prefix2 >> 4);
    assign core_bin[core] = prefix4 ^ (prefix4 >> 8);

    assign gray_out = wm_up_bin[core] ^ (wm_up_bin[core] >> 1);

    always_ff @(posedge clk_core) begin
      wm_core_bin[core] <= core_bin[core];
    end

    always_ff @(posedge clk_core) begin
      if (!wm_rst_n) begin
        wm_up_gray[16*core +: 16] <= '0;
      end else begin
        wm_up_gray[16*core +: 16] <= gray_out;
      end
    end
  end

endmodule
