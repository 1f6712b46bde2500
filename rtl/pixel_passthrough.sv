// =============================================================================
// pixel_passthrough.sv : two-stage pix_clk pipeline for the pixel bus
// =============================================================================

module pixel_passthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [255:0] pix_in_data,
  input  logic         pix_in_valid,
  output logic [255:0] pix_out_data,
  output logic         pix_out_valid
);

  logic         west_clk;
  logic         east_clk;
  logic [255:0] west_data;
  logic         west_valid;

  // Data clock gates
  // Each data stage loads only with a valid word, so an idle bus holds its last word.
  clock_gate u_west_gate (
    .clk         (clk),
    .enable      (pix_in_valid),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  clock_gate u_east_gate (
    .clk         (clk),
    .enable      (west_valid),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  // Stage 1, west end
  always_ff @(posedge west_clk) begin
    west_data <= pix_in_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
    end else begin
      west_valid <= pix_in_valid;
    end
  end

  // Stage 2, east end
  always_ff @(posedge east_clk) begin
    pix_out_data <= west_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_out_valid <= 1'b0;
    end else begin
      pix_out_valid <= west_valid;
    end
  end

endmodule
