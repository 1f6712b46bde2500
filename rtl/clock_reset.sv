// =============================================================================
// clock_reset.sv : group clocks, AXI4-Lite clock and reset synchronizers
// =============================================================================

module clock_reset (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       pix_clk,
  input  logic       pix_rst_n,
  input  logic [3:0] scan_clk_engine,
  input  logic       scan_clk_top,
  input  logic       scan_en,
  input  logic       test_mode,
  output logic [3:0] engine_clk,
  output logic       top_core_clk,
  output logic       top_axil_clk,
  output logic       top_pix_clk,
  output logic       axil_clk,
  output logic       core_rst_n_sync,
  output logic       axil_rst_n_sync,
  output logic       pix_rst_n_sync
);

  logic axil_enable;

  // Engine group clocks
  for (genvar k = 0; k < 4; k++) begin : g_engine
    clock_or u_engine_or (
      .functional_clk (core_clk),
      .shift_clk      (scan_clk_engine[k]),
      .group_clk      (engine_clk[k])
    );
  end

  // Top group clocks
  clock_or u_top_core_or (
    .functional_clk (core_clk),
    .shift_clk      (scan_clk_top),
    .group_clk      (top_core_clk)
  );

  clock_or u_top_axil_or (
    .functional_clk (axil_clk),
    .shift_clk      (scan_clk_top),
    .group_clk      (top_axil_clk)
  );

  clock_or u_top_pix_or (
    .functional_clk (pix_clk),
    .shift_clk      (scan_clk_top),
    .group_clk      (top_pix_clk)
  );

  // AXI4-Lite clock
  // A clock gate rather than a divider flop makes axil_clk, so it falls with core_clk
  // whenever core_clk stops, whatever the enable flop holds.
  always_ff @(posedge top_core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      axil_enable <= 1'b0;
    end else begin
      axil_enable <= ~axil_enable;
    end
  end

  clock_gate u_axil_gate (
    .clk         (core_clk),
    .enable      (axil_enable),
    .test_enable (scan_en),
    .gated_clk   (axil_clk)
  );

  // Reset synchronizers
  reset_sync u_core_reset (
    .clk       (top_core_clk),
    .raw_rst_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n_sync)
  );

  reset_sync u_axil_reset (
    .clk       (top_axil_clk),
    .raw_rst_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (axil_rst_n_sync)
  );

  reset_sync u_pix_reset (
    .clk       (top_pix_clk),
    .raw_rst_n (pix_rst_n),
    .test_mode (test_mode),
    .rst_n     (pix_rst_n_sync)
  );

endmodule
