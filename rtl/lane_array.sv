// =============================================================================
// lane_array.sv : base pixel broadcast and the lanes
// =============================================================================

module lane_array #(
  parameter int LANES = xcorr_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [31:0]            base_data,
  input  logic [1:0]             byte_select,
  input  logic [LANES-1:0][7:0]  search_bytes,
  input  logic                   accumulate,
  input  logic                   accumulate_first,
  output logic [LANES-1:0][26:0] sums
);

  logic [7:0] base_pixel;
  logic       accumulate_clk;

  // The base SRAM register feeds every lane's input register in one cycle.
  assign base_pixel = base_data[8 * byte_select +: 8];

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lane u_lane (
      .clk            (clk),
      .accumulate_clk (accumulate_clk),
      .base_pixel     (base_pixel),
      .search_pixel   (search_bytes[l]),
      .first          (accumulate_first),
      .sum            (sums[l])
    );
  end

endmodule
