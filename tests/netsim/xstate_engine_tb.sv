// =============================================================================
// xstate_engine_tb.sv : engine control outputs known after reset
// =============================================================================

`timescale 1ns/1ps

module xstate_engine_tb;

  localparam realtime CORE_PERIOD = 7.518;
  localparam int      RESET_CYCLES = 16;

  // Control outputs, from Sabarmati-XCORR Interface, Section 9.1:
  //   tile_base_release, tile_search_release  credit pulses
  //   result_valid                            four-phase handshake
  //   mbist_done                              memory test status
  // Left out: result_* fields and mbist_fail, which are valid only with
  // result_valid or mbist_done, and scan_out, which carries the last flop of
  // each chain and has no defined value in functional mode.
  localparam int CONTROLS = 4;

  // Handshake and request inputs are held at known idle values, since an X
  // there would make the outputs unknown through no fault of the design.
  // Every data input is X, so that a control output that depends on data
  // which no valid qualifies shows up as unknown.
  logic        core_clk;
  logic        core_rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [17:0] scan_in;
  logic        tile_valid;
  logic        tile_kind;
  logic [47:0] tile_data;
  logic        result_ack;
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
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .tile_valid          (tile_valid),
    .tile_kind           (tile_kind),
    .tile_data           (tile_data),
    .tile_base_release   (tile_base_release),
    .tile_search_release (tile_search_release),
    .result_valid        (result_valid),
    .result_ack          (result_ack),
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

  wire [CONTROLS-1:0] controls = {mbist_done, result_valid, tile_search_release, tile_base_release};
  string names [CONTROLS] = '{"tile_base_release", "tile_search_release", "result_valid", "mbist_done"};

  // ---------------------------------------------------------------------------
  // Checks, on the settled values ahead of every clock edge
  // ---------------------------------------------------------------------------

  integer checks;
  integer misses;
  integer edges;

  // While the engine is in reset it offers no transfer, so the release
  // pulses and result_valid are low; mbist_done must be known.
  task automatic check(input bit in_reset);
    for (int index = 0; index < CONTROLS; index++) begin
      checks++;
      if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
        misses++;
        if (misses <= 20) $display("NETSIM xstate miss: %s is %b at %0.3f ns, edge %0d", names[index],
                                   controls[index], $realtime, edges);
      end else if (in_reset && index < 3 && controls[index] !== 1'b0) begin
        misses++;
        if (misses <= 20) $display("NETSIM xstate miss: %s is %b in reset at %0.3f ns", names[index],
                                   controls[index], $realtime);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  integer cycles;
  string  sdf_engine;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 600;

    // Flop clock-to-output only, so that no flop takes a value launched at
    // its own edge through a deeper clock tree
    if ($value$plusargs("sdf_engine=%s", sdf_engine)) $sdf_annotate(sdf_engine, dut);
    checks = 0;
    misses = 0;
    edges  = 0;

    // Reset asserted with the clock low, held for 16 core_clk cycles
    core_clk   = 1'b0;
    core_rst_n = 1'b0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = 'x;
    tile_valid = 1'b0;
    tile_kind  = 1'bx;
    tile_data  = 'x;
    result_ack = 1'b0;
    mbist_run  = 1'b0;

    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      #(CORE_PERIOD / 2);
      check(1);
      edges++;
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      check(1);
      edges++;
      core_clk = 1'b0;
    end

    // Released on a falling edge, half a period ahead of the next rising one
    core_rst_n = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(CORE_PERIOD / 2);
      check(0);
      edges++;
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      check(0);
      edges++;
      core_clk = 1'b0;
    end

    $display("NETSIM xstate result checks %0d misses %0d cycles %0d edges %0d", checks, misses, cycles, edges);
    $finish;
  end

endmodule
