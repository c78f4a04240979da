module fgp_wmsync (
  input  logic             clk_core,
  input  logic             wm_rst_n,
  input  logic [63:0]      wm_core_gray,
  input  logic [63:0]      wm_final_gray,
  output logic [3:0][15:0] wm_core_bin,
  output logic [3:0][15:0] wm_final_bin,
  input  logic [3:0][15:0] wm_up_bin,
  output logic [63:0]      wm_up_gray
);

  logic [63:0] core_gray_sync;
  logic [63:0] final_gray_sync;

  fgp_sync #(.WIDTH(64)) u_core_sync (
    .clk (clk_core),
    .d   (wm_core_gray),
    .q   (core_gray_sync)
  );

  fgp_sync #(.WIDTH(64)) u_final_sync (
    .clk (clk_core),
    .d   (wm_final_gray),
    .q   (final_gray_sync)
  );

  for (genvar core = 0; core < 4; core++) begin : g_core
    logic [15:0] core_bin;
    logic [15:0] final_bin;
    logic [15:0] gray_out;

    assign core_bin = gray_to_binary(core_gray_sync[16*core +: 16]);
    assign final_bin = gray_to_binary(final_gray_sync[16*core +: 16]);
    assign gray_out = wm_up_bin[core] ^ (wm_up_bin[core] >> 1);

    always_ff @(posedge clk_core) begin
      wm_core_bin[core] <= core_bin;
      wm_final_bin[core] <= final_bin;
    end

    always_ff @(posedge clk_core) begin
      if (!wm_rst_n) begin
        wm_up_gray[16*core +: 16] <= '0;
      end else begin
        wm_up_gray[16*core +: 16] <= gray_out;
      end
    end
  end

  // prefix xor in four levels, a plain chain would be fifteen deep
  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] prefix1;
    logic [15:0] prefix2;
    logic [15:0] prefix4;
    prefix1 = gray ^ (gray >> 1);
    prefix2 = prefix1 ^ (prefix1 >> 2);
    prefix4 = prefix2 ^ (prefix2 >> 4);
    return prefix4 ^ (prefix4 >> 8);
  endfunction

endmodule
