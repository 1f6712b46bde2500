// =============================================================================
// memory_bist.sv : March C- controller for the SRAM BIST ports
// =============================================================================

module memory_bist #(
  parameter int SRAMS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,
  output logic             done,
  output logic [SRAMS-1:0] fail,
  output logic             bist_en,
  output logic             bist_read,
  output logic             bist_write,
  output logic [7:0]       bist_addr,
  output logic             bist_data,
  input  logic [SRAMS-1:0] read_zero,
  input  logic [SRAMS-1:0] read_one
);

  // March elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0), 6 wait for the last compare.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] DRAIN        = 3'd6;

  logic       running;
  logic [2:0] element;
  logic       second;
  logic [7:0] step;
  logic       paired;
  logic       descending;
  logic [1:0] check;
  logic [1:0] expect_one;

  assign paired     = (element != 3'd0) && (element < LAST_ELEMENT);
  assign descending = (element == 3'd3) || (element == 3'd4);

  // Port drive
  assign bist_en    = running;
  assign bist_read  = running && (element == LAST_ELEMENT || (paired && !second));
  assign bist_write = running && (element == 3'd0 || (paired && second));
  assign bist_addr  = descending ? ~step : step;
  assign bist_data  = element[0];

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done    <= 1'b0;
      element <= 3'd0;
      second  <= 1'b0;
      step    <= 8'd0;
    end else if (!run) begin
      running <= 1'b0;
      done    <= 1'b0;
      element <= 3'd0;
      second  <= 1'b0;
      step    <= 8'd0;
    end else if (!running && !done) begin
      running <= 1'b1;
    end else if (running && element == DRAIN) begin
      if (!check[0]) begin
        running <= 1'b0;
        done    <= 1'b1;
      end
    end else if (running) begin
      if (paired && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        step   <= step + 8'd1;
        if (step == 8'hff) begin
          element <= element + 3'd1;
        end
      end
    end
  end

  // Compare two cycles after the read address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check      <= 2'b00;
      expect_one <= 2'b00;
    end else begin
      check      <= {check[0], bist_read};
      expect_one <= {expect_one[0], ~element[0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (run && !running && !done) begin
      fail <= '0;
    end else if (check[1]) begin
      fail <= fail | (expect_one[1] ? ~read_one : ~read_zero);
    end
  end

endmodule
