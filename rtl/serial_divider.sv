// =============================================================================
// serial_divider.sv : restoring divider, one quotient bit per two cycles
// =============================================================================

module serial_divider #(
  parameter int DIVIDEND_BITS = 31,
  parameter int DIVISOR_BITS  = 27
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic [DIVIDEND_BITS-1:0] dividend,
  input  logic [DIVISOR_BITS-1:0]  divisor,
  output logic                     done,
  output logic [DIVIDEND_BITS-1:0] quotient
);

  localparam int COUNT_BITS = $clog2(DIVIDEND_BITS);
  localparam logic [COUNT_BITS-1:0] LAST_STEP = COUNT_BITS'(DIVIDEND_BITS - 1);

  logic                    busy;
  logic                    settle;
  logic [COUNT_BITS-1:0]   count;
  logic [DIVISOR_BITS-1:0] remainder;
  logic [DIVISOR_BITS-1:0] divisor_held;
  logic [DIVISOR_BITS:0]   partial;
  logic [DIVISOR_BITS+1:0] trial;
  logic [DIVISOR_BITS-1:0] difference;
  logic                    fits;

  // Trial subtraction
  // The quotient register shifts the dividend out at the top as quotient bits enter below.
  assign partial = {remainder, quotient[DIVIDEND_BITS-1]};
  assign trial   = {1'b0, partial} - {2'b00, divisor_held};

  // The difference and its sign are registered every cycle, and a step takes the
  // second cycle to select the new remainder. Rewriting them during that cycle is
  // harmless because the remainder and quotient have not moved yet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
      fits       <= 1'b0;
    end else begin
      difference <= trial[DIVISOR_BITS-1:0];
      fits       <= !trial[DIVISOR_BITS+1];
    end
  end

  // Steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      settle       <= 1'b0;
      done         <= 1'b0;
      count        <= '0;
      remainder    <= '0;
      divisor_held <= '0;
      quotient     <= '0;
    end else if (start) begin
      busy         <= 1'b1;
      settle       <= 1'b0;
      done         <= 1'b0;
      count        <= '0;
      remainder    <= '0;
      divisor_held <= divisor;
      quotient     <= dividend;
    end else if (busy) begin
      settle <= !settle;
      if (settle) begin
        count    <= count + 1'b1;
        quotient <= {quotient[DIVIDEND_BITS-2:0], fits};
        if (fits) begin
          remainder <= difference;
        end else begin
          remainder <= partial[DIVISOR_BITS-1:0];
        end
        if (count == LAST_STEP) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end else begin
      done <= 1'b0;
    end
  end

endmodule
