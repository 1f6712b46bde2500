// =============================================================================
// bist_engine_tb.sv : engine memory test on its netlist
// =============================================================================

`timescale 1ns/1ps

module bist_engine_tb;

  localparam realtime CORE_PERIOD  = 7.518;
  localparam int      RESET_CYCLES = 16;
  localparam int      IDLE_CYCLES  = 8;
  localparam int      HOLD_CYCLES  = 8;
  localparam int      CLEAR_CYCLES = 4;

  logic        core_clk;
  logic        core_rst_n;
  logic        mbist_run;

  wire [17:0] scan_out;
  wire        tile_base_release;
  wire        tile_search_release;
  wire        result_valid;
  wire [3:0]  result_peak_dx;
  wire [3:0]  result_peak_dy;
  wire [8:0]  result_frac_x;
  wire [8:0]  result_frac_y;
  wire [7:0]  result_ratio;
  wire [26:0] result_range;
  wire        result_peak_ok;
  wire        mbist_done;
  wire [3:0]  mbist_fail;

  xcorr_engine dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (18'd0),
    .scan_out            (scan_out),
    .tile_valid          (1'b0),
    .tile_kind           (1'b0),
    .tile_data           (48'd0),
    .tile_base_release   (tile_base_release),
    .tile_search_release (tile_search_release),
    .result_valid        (result_valid),
    .result_ack          (1'b0),
    .result_peak_dx      (result_peak_dx),
    .result_peak_dy      (result_peak_dy),
    .result_frac_x       (result_frac_x),
    .result_frac_y       (result_frac_y),
    .result_ratio        (result_ratio),
    .result_range        (result_range),
    .result_peak_ok      (result_peak_ok),
    .mbist_run           (mbist_run),
    .mbist_done          (mbist_done),
    .mbist_fail          (mbist_fail)
  );

  // SRAM probes in FAIL bit order, and any stuck cell
  `include "netsim_bist.svh"

  // ---------------------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------------------

  // Outputs are sampled half a period after each rising edge, once settled.
  task automatic cycle();
    #(CORE_PERIOD / 2);
    core_clk = 1'b1;
    #(CORE_PERIOD / 2);
    core_clk = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  string      sdf_engine;
  integer     wait_cycles;
  integer     cycles;
  integer     misses;
  logic       done_seen;
  logic       done_held;
  logic       done_cleared;
  logic       fail_held;
  logic [3:0] fail;
  logic [3:0] fail_after_release;

  initial begin
    if ($value$plusargs("sdf_engine=%s", sdf_engine)) $sdf_annotate(sdf_engine, dut);
    if (!$value$plusargs("wait_cycles=%d", wait_cycles)) wait_cycles = 5120;
    misses = 0;

    // Reset with the clock low, released on a falling edge
    core_clk   = 1'b0;
    core_rst_n = 1'b0;
    mbist_run  = 1'b0;
    repeat (RESET_CYCLES) cycle();
    core_rst_n = 1'b1;
    repeat (IDLE_CYCLES) cycle();
    if (mbist_done !== 1'b0) begin
      misses++;
      $display("NETSIM bist miss: mbist_done is %b before the test", mbist_done);
    end

    // The first rising edge after mbist_run rises counts as cycle 1.
    mbist_run = 1'b1;
    cycles    = 0;
    done_seen = 1'b0;
    while (!done_seen && cycles < wait_cycles) begin
      cycle();
      cycles++;
      if (mbist_done === 1'b1) begin
        done_seen = 1'b1;
      end else if (mbist_done !== 1'b0) begin
        misses++;
        if (misses <= 20) $display("NETSIM bist miss: mbist_done is %b in cycle %0d", mbist_done, cycles);
      end
    end
    fail = mbist_fail;

    // Status holds while mbist_run stays high
    done_held = done_seen;
    fail_held = 1'b1;
    repeat (HOLD_CYCLES) begin
      cycle();
      if (mbist_done !== 1'b1) done_held = 1'b0;
      if (mbist_fail !== fail) fail_held = 1'b0;
    end

    // mbist_run low clears done through the pin register
    mbist_run    = 1'b0;
    done_cleared = 1'b0;
    repeat (CLEAR_CYCLES) begin
      cycle();
      if (mbist_done === 1'b0) done_cleared = 1'b1;
    end
    fail_after_release = mbist_fail;

    for (int index = 0; index < SRAMS; index++) begin
      $display("NETSIM bist sram %0d %s fail %b writes %0d reads %0d", index, sram_names[index],
               fail[index], sram_writes[index], sram_reads[index]);
    end
    $display("NETSIM bist result done %0d cycles %0d fail %b held %0d cleared %0d fail_after_release %b misses %0d",
             done_seen, cycles, fail, done_held && fail_held, done_cleared, fail_after_release, misses);
    $finish;
  end

endmodule
