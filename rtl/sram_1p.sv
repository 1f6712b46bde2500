// =============================================================================
// sram_1p.sv : 256-word single-port SRAM with registered output
// =============================================================================

module sram_1p #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             read,
  input  logic             write,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata,
  input  logic             bist_en,
  input  logic             bist_read,
  input  logic             bist_write,
  input  logic [7:0]       bist_addr,
  input  logic [WIDTH-1:0] bist_wdata
);

  logic [WIDTH-1:0] macro_dout;
  logic [WIDTH-1:0] all_ones;

  assign all_ones = '1;

  // Macro
  generate
    if (WIDTH == 32) begin : g_256x32
      RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read | write),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (all_ones),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_read | bist_write),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_wdata),
        .A_BIST_BM   (all_ones)
      );
    end else if (WIDTH == 48) begin : g_256x48
      RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read | write),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (all_ones),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_read | bist_write),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_wdata),
        .A_BIST_BM   (all_ones)
      );
    end else begin : g_256x64
      RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read | write),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (all_ones),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_read | bist_write),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_wdata),
        .A_BIST_BM   (all_ones)
      );
    end
  endgenerate

  // Output register at the macro pins
  // The macro's slow-corner clock-to-output is 5.32 ns, so nothing else may sit on this path.
  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

endmodule
