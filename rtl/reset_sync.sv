// =============================================================================
// reset_sync.sv : reset synchronizer with test bypass
// =============================================================================

module reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Two-flop synchronizer, asynchronous assert
  sg13g2_dfrbp_1 u_stage1 (
    .Q       (stage1),
    .Q_N     (),
    .CLK     (clk),
    .D       (1'b1),
    .RESET_B (raw_rst_n)
  );

  sg13g2_dfrbp_1 u_stage2 (
    .Q       (stage2),
    .Q_N     (),
    .CLK     (clk),
    .D       (stage1),
    .RESET_B (raw_rst_n)
  );

  // Test bypass
  // Scan needs the reset under tester control, so test_mode selects the raw pin.
  sg13g2_mux2_1 u_bypass (
    .X  (rst_n),
    .A0 (stage2),
    .A1 (raw_rst_n),
    .S  (test_mode)
  );

endmodule
