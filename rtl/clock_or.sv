// =============================================================================
// clock_or.sv : OR of a functional and a shift clock
// =============================================================================

module clock_or (
  input  logic functional_clk,
  input  logic shift_clk,
  output logic group_clk
);

  sg13g2_or2_2 u_cell (
    .X (group_clk),
    .A (functional_clk),
    .B (shift_clk)
  );

endmodule
