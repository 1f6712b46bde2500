// =============================================================================
// lane.sv : one multiply-accumulate lane
// =============================================================================

module lane (
  input  logic        clk,
  input  logic        accumulate_clk,
  input  logic [7:0]  base_pixel,
  input  logic [7:0]  search_pixel,
  input  logic        first,
  output logic [26:0] sum
);

  logic [7:0]  base_q;
  logic [7:0]  search_q;
  logic [15:0] product_q;

  // Multiplier inputs and product
  always_ff @(posedge clk) begin
    base_q    <= base_pixel;
    search_q  <= search_pixel;
    product_q <= 16'(base_q) * 16'(search_q);
  end

  // Accumulator, restarted by the first step of a pass
  // The restart selects after the adder, so the flag's broadcast to every lane
  // runs beside the carry chain instead of ahead of it.
  always_ff @(posedge accumulate_clk) begin
    sum <= first ? 27'(product_q) : sum + 27'(product_q);
  end

endmodule
