// =============================================================================
// plane_unload.sv : unload chain, plane SRAM and plane ownership
// =============================================================================

module plane_unload #(
  parameter int LANES = xcorr_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Lane array
  input  logic                   unload,
  input  logic [LANES-1:0][26:0] sums,
  output logic                   chain_empty,

  // Peak finder
  output logic                   finder_start,
  input  logic                   finder_idle,
  input  logic                   finder_plane_busy,
  input  logic                   finder_plane_read,
  input  logic [7:0]             finder_plane_addr,

  // Plane SRAM
  output logic [31:0]            plane_data,
  input  logic                   bist_en,
  input  logic                   bist_read,
  input  logic                   bist_write,
  input  logic [7:0]             bist_addr,
  input  logic                   bist_data
);

  // ---------------------------------------------------------------------------
  // Unload chain
  // ---------------------------------------------------------------------------

  // The last pass of a window is the one whose first lag reaches 225 - LANES.
  localparam logic [7:0] LAST_BASE = 8'(225 - LANES);

  logic [4:0]                   count_q;
  logic                         write_q;
  logic [7:0]                   address_q;
  logic [7:0]                   pass_base_q;
  logic                         final_q;
  logic                         held_q;
  logic                         started_q;
  logic                         complete;
  logic                         chain_clk;
  logic [LANES-1:0][26:0]       chain_q;

  assign chain_empty = (count_q == 5'd0);
  assign complete    = final_q && write_q && (count_q == 5'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q     <= 5'd0;
      write_q     <= 1'b0;
      address_q   <= 8'd0;
      pass_base_q <= 8'd0;
      final_q     <= 1'b0;
    end else begin
      write_q <= (count_q > 5'(write_q)) && !held_q;
      if (unload) begin
        count_q     <= 5'(LANES);
        address_q   <= pass_base_q;
        final_q     <= (pass_base_q >= LAST_BASE);
        pass_base_q <= (pass_base_q >= LAST_BASE) ? 8'd0 : pass_base_q + 8'(LANES);
      end else if (write_q) begin
        count_q   <= count_q - 5'd1;
        address_q <= address_q + 8'd1;
      end
    end
  end

  clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (unload | write_q),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    for (int l = 0; l < LANES - 1; l++) begin
      chain_q[l] <= unload ? sums[l] : chain_q[l + 1];
    end
    chain_q[LANES-1] <= sums[LANES-1];
  end

  // ---------------------------------------------------------------------------
  // Plane ownership
  // ---------------------------------------------------------------------------

  // A complete plane belongs to the peak finder from the last unload write until
  // its last read has returned. Unload writes of the next window wait meanwhile.
  assign finder_start = held_q && !started_q && finder_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q    <= 1'b0;
      started_q <= 1'b0;
    end else if (complete) begin
      held_q <= 1'b1;
    end else if (finder_start) begin
      started_q <= 1'b1;
    end else if (started_q && !finder_plane_busy) begin
      held_q    <= 1'b0;
      started_q <= 1'b0;
    end
  end

  sram_1p #(
    .WIDTH (32)
  ) u_plane (
    .clk        (clk),
    .read       (finder_plane_read),
    .write      (write_q),
    .addr       (held_q ? finder_plane_addr : address_q),
    .wdata      ({5'd0, chain_q[0]}),
    .rdata      (plane_data),
    .bist_en    (bist_en),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata ({32{bist_data}})
  );

endmodule
