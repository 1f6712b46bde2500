// =============================================================================
// kit_cells.sv : functional models of the four kit cells that the RTL places
// =============================================================================

// Written from the cells' Liberty functions for the long RTL run in Verilator,
// which cannot run the kit's own models (their flops clock the delayed copies
// that only a timing check drives). Zero delay, no timing checks.

`timescale 1ns/1ps

// D flip-flop, reset low
module sg13g2_dfrbp_1 (
  output logic Q,
  output logic Q_N,
  input  logic CLK,
  input  logic D,
  input  logic RESET_B
);
  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) Q <= 1'b0;
    else          Q <= D;
  end
  assign Q_N = ~Q;
endmodule

// Two-input multiplexer
module sg13g2_mux2_1 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);
  assign X = S ? A1 : A0;
endmodule

// Two-input OR
module sg13g2_or2_2 (
  output logic X,
  input  logic A,
  input  logic B
);
  assign X = A | B;
endmodule

// Clock gate: GATE or SCE is latched while CLK is low
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);
  logic enable;
  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end
  assign GCLK = CLK & enable;
endmodule
