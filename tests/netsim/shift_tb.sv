// =============================================================================
// shift_tb.sv : scan shift and capture on a final netlist
// =============================================================================

`timescale 1ns/1ps

module shift_tb;

  localparam int      CHAINS     = 18;
  localparam int      MAX_CYCLES = 4096;
  localparam int      MAX_LENGTH = 2048;
  localparam realtime PERIOD     = 20.0;
  localparam realtime HIGH       = 10.0;

  // Shift clock rising edges within the 20 ns cycle
`ifdef LEVEL_TOP
  localparam realtime RISE_TOP   = 0.0;
  localparam realtime RISE_E4    = 4.0;
  localparam realtime RISE_E3    = 8.0;
  localparam realtime RISE_E2    = 12.0;
  localparam realtime RISE_E1    = 16.0;
`else
  localparam realtime RISE_E1    = 16.0;
`endif

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  string   lengths_file;
  string   response_file;
  string   activity_file;
  string   sdf_top;
  string   sdf_engine;
  integer  seed;
  integer  drive_ps;
  integer  strobe_ps;
  integer  lengths [0:CHAINS-1];
  integer  longest;
  integer  window_cycles;
  bit      toggle_inputs;
  realtime drive;
  realtime strobe;

  // Each 20 ns cycle starts with this event; a clock process returns to wait
  // for the next one before it comes, because every rising edge lies inside
  // the cycle.
  event cycle_start;

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------

  logic               scan_en;
  logic               test_mode;
  logic [CHAINS-1:0]  scan_in;
  wire  [CHAINS-1:0]  scan_out;
  logic               capture_clk;
  logic               clk_e1;

`ifdef LEVEL_TOP
  logic clk_top;
  logic clk_e2;
  logic clk_e3;
  logic clk_e4;

  logic         m_axi_arready;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axis_tready;
  logic [7:0]   s_axil_awaddr;
  logic         s_axil_awvalid;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_bready;
  logic [7:0]   s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_rready;
  logic [255:0] pix_in_data;
  logic         pix_in_valid;

  wire [31:0]  m_axi_araddr;
  wire [7:0]   m_axi_arlen;
  wire         m_axi_arvalid;
  wire         m_axi_rready;
  wire [63:0]  m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         s_axil_aclk;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  wire         s_axil_rvalid;
  wire [255:0] pix_out_data;
  wire         pix_out_valid;

  xcorr_top dut (
    .core_clk         (capture_clk),
    .core_rst_n       (1'b1),
    .pix_clk          (capture_clk),
    .pix_rst_n        (1'b1),
    .scan_clk_engine1 (clk_e1),
    .scan_clk_engine2 (clk_e2),
    .scan_clk_engine3 (clk_e3),
    .scan_clk_engine4 (clk_e4),
    .scan_clk_top     (clk_top),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arlen      (m_axi_arlen),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rresp      (m_axi_rresp),
    .m_axi_rlast      (m_axi_rlast),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (m_axi_rready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tlast     (m_axis_tlast),
    .s_axil_aclk      (s_axil_aclk),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .pix_in_data      (pix_in_data),
    .pix_in_valid     (pix_in_valid),
    .pix_out_data     (pix_out_data),
    .pix_out_valid    (pix_out_valid)
  );

  // Functional inputs
  // Fixed random values, equal in every run of a seed, so that the capture
  // response depends on the netlist and its delays alone.
  task automatic drive_functional_inputs();
    m_axi_arready  = $random(seed);
    m_axi_rdata    = {$random(seed), $random(seed), $random(seed), $random(seed)};
    m_axi_rresp    = $random(seed);
    m_axi_rlast    = $random(seed);
    m_axi_rvalid   = $random(seed);
    m_axis_tready  = $random(seed);
    s_axil_awaddr  = $random(seed);
    s_axil_awvalid = $random(seed);
    s_axil_wdata   = $random(seed);
    s_axil_wstrb   = $random(seed);
    s_axil_wvalid  = $random(seed);
    s_axil_bready  = $random(seed);
    s_axil_araddr  = $random(seed);
    s_axil_arvalid = $random(seed);
    s_axil_rready  = $random(seed);
    for (int word = 0; word < 8; word++) begin
      pix_in_data[32*word +: 32] = $random(seed);
    end
    pix_in_valid   = $random(seed);
  endtask

  task automatic annotate();
    if ($value$plusargs("sdf_top=%s", sdf_top)) begin
      $sdf_annotate(sdf_top, dut);
    end
    if ($value$plusargs("sdf_engine=%s", sdf_engine)) begin
      $sdf_annotate(sdf_engine, dut.u_engine1);
      $sdf_annotate(sdf_engine, dut.u_engine2);
      $sdf_annotate(sdf_engine, dut.u_engine3);
      $sdf_annotate(sdf_engine, dut.u_engine4);
    end
  endtask

  task automatic stop_shift_clocks();
    clk_top = 1'b0;
    clk_e1  = 1'b0;
    clk_e2  = 1'b0;
    clk_e3  = 1'b0;
    clk_e4  = 1'b0;
  endtask
`else
  logic        tile_valid;
  logic        tile_kind;
  logic [47:0] tile_data;
  logic        result_ack;
  logic        mbist_run;

  wire         tile_base_release;
  wire         tile_search_release;
  wire         result_valid;
  wire [3:0]   result_peak_dx;
  wire [3:0]   result_peak_dy;
  wire [8:0]   result_frac_x;
  wire [8:0]   result_frac_y;
  wire [7:0]   result_ratio;
  wire [26:0]  result_range;
  wire         result_peak_ok;
  wire         mbist_done;
  wire [3:0]   mbist_fail;

  // The engine's one clock pin carries its shift clock or the capture pulse.
  wire core_clk = clk_e1 | capture_clk;

  xcorr_engine dut (
    .core_clk            (core_clk),
    .core_rst_n          (1'b1),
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

  task automatic drive_functional_inputs();
    tile_valid = $random(seed);
    tile_kind  = $random(seed);
    tile_data  = {$random(seed), $random(seed)};
    result_ack = $random(seed);
    mbist_run  = $random(seed);
  endtask

  task automatic annotate();
    if ($value$plusargs("sdf_engine=%s", sdf_engine)) begin
      $sdf_annotate(sdf_engine, dut);
    end
  endtask

  task automatic stop_shift_clocks();
    clk_e1 = 1'b0;
  endtask

  // In the activity run the engine's functional inputs take new random
  // values as the top's own group launches, because at the top they leave
  // top scan flops that shift with the rest.
  always @(cycle_start) begin
    if (toggle_inputs) drive_functional_inputs();
  end
`endif

  // ---------------------------------------------------------------------------
  // Shift clocks
  // ---------------------------------------------------------------------------

  always @(cycle_start) begin
    #(RISE_E1) clk_e1 = 1'b1;
  end
  always @(posedge clk_e1) begin
    #(HIGH) clk_e1 = 1'b0;
  end

`ifdef LEVEL_TOP
  always @(cycle_start) begin
    #(RISE_TOP) clk_top = 1'b1;
  end
  always @(posedge clk_top) begin
    #(HIGH) clk_top = 1'b0;
  end
  always @(cycle_start) begin
    #(RISE_E4) clk_e4 = 1'b1;
  end
  always @(posedge clk_e4) begin
    #(HIGH) clk_e4 = 1'b0;
  end
  always @(cycle_start) begin
    #(RISE_E3) clk_e3 = 1'b1;
  end
  always @(posedge clk_e3) begin
    #(HIGH) clk_e3 = 1'b0;
  end
  always @(cycle_start) begin
    #(RISE_E2) clk_e2 = 1'b1;
  end
  always @(posedge clk_e2) begin
    #(HIGH) clk_e2 = 1'b0;
  end
`endif

  // ---------------------------------------------------------------------------
  // Streams
  // ---------------------------------------------------------------------------

  logic [CHAINS-1:0] pattern  [0:MAX_CYCLES-1];
  logic [CHAINS-1:0] observed [0:MAX_CYCLES-1];
  logic [CHAINS-1:0] response [0:MAX_LENGTH-1];
  logic [CHAINS-1:0] flops    [0:MAX_LENGTH-1];
  logic [CHAINS-1:0] captured [0:MAX_LENGTH-1];
  integer cycle;
  integer cycles;
  integer checked;
  integer misses;

  // scan_in takes the next bit after the engine1 edge that took the last one.
  integer drive_index;
  always @(posedge clk_e1) begin
    drive_index = cycle + 1;
    if (drive_index < cycles) begin
      #(drive) scan_in = pattern[drive_index];
    end
  end

  // scan_out strobe, against scan_clk_top at the top
  // The time from the edge to the last change of scan_out before the strobe
  // shows the delays that the run carries.
  integer  strobe_index;
  realtime edge_time;
  realtime change_time;
  realtime settle_min;
  realtime settle_max;

  always @(scan_out) begin
    change_time = $realtime;
  end

`ifdef LEVEL_TOP
  always @(posedge clk_top) begin
`else
  always @(posedge clk_e1) begin
`endif
    strobe_index = cycle;
    edge_time = $realtime;
    #(strobe) observed[strobe_index] = scan_out;
    if (change_time > edge_time) begin
      if (change_time - edge_time < settle_min) settle_min = change_time - edge_time;
      if (change_time - edge_time > settle_max) settle_max = change_time - edge_time;
    end
  end

  task automatic run_shift(input integer count);
    cycles = count;
    for (int index = 0; index < count; index++) begin
      pattern[index] = {$random(seed), $random(seed)};
    end
    scan_in = pattern[0];
    for (cycle = 0; cycle < count; cycle++) begin
      -> cycle_start;
      #(PERIOD);
    end
    #(2 * PERIOD);
  endtask

  // Bit i of a chain of length n leaves scan_out n - 1 cycles after it entered.
  // A chain that misses is matched against nearby lengths, which tells a bit
  // that raced through an extra flop from one that was lost.
  function automatic integer chain_misses(input integer chain, input integer length);
    integer count;
    count = 0;
    for (int index = length - 1; index < cycles; index++) begin
      if (observed[index][chain] !== pattern[index - length + 1][chain]) count++;
    end
    return count;
  endfunction

  task automatic check_shift(input string phase);
    integer count;
    integer apparent;
    string  fit;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked += cycles - lengths[chain] + 1;
      count = chain_misses(chain, lengths[chain]);
      if (count > 0) begin
        misses += count;
        apparent = 0;
        for (int length = lengths[chain] - 16; length <= lengths[chain] + 16; length++) begin
          if (apparent == 0 && length > 0 && chain_misses(chain, length) == 0) apparent = length;
        end
        fit = "no nearby length fits";
        if (apparent) fit = $sformatf("shifts as %0d flops", apparent);
        $display("NETSIM shift miss: %s chain %0d of %0d flops, %0d of %0d bits wrong, %s", phase, chain,
                 lengths[chain], count, cycles - lengths[chain] + 1, fit);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Flop contents
  // ---------------------------------------------------------------------------

  // sample_flops() reads every scan flop's Q into flops[position][chain],
  // the position counted from scan_in, in the order of the hand-off files.
  `include "netsim_probe.svh"

  integer load_flops_wrong;
  integer response_flops_wrong;

  // After a load of n cycles the flop at position p holds bit n - 1 - p.
  task automatic check_load();
    integer count;
    integer first;
    for (int chain = 0; chain < CHAINS; chain++) begin
      count = 0;
      first = -1;
      for (int position = 0; position < lengths[chain]; position++) begin
        if (flops[position][chain] !== pattern[cycles - 1 - position][chain]) begin
          count++;
          if (first < 0) first = position;
        end
      end
      load_flops_wrong += count;
      if (count > 0) begin
        $display("NETSIM shift flop: %0d flops of chain %0d wrong after the load, the first at chain %0d position %0d",
                 count, chain, chain, first);
      end
    end
  endtask

  // The unloaded response, last flop first, against the flops as captured
  task automatic check_response();
    integer count;
    integer first;
    for (int chain = 0; chain < CHAINS; chain++) begin
      count = 0;
      first = -1;
      for (int position = 0; position < lengths[chain]; position++) begin
        if (response[lengths[chain] - 1 - position][chain] !== captured[position][chain]) begin
          count++;
          if (first < 0) first = position;
        end
      end
      response_flops_wrong += count;
      if (count > 0) begin
        $display("NETSIM shift flop: %0d captured bits of chain %0d unloaded wrong, the first from chain %0d position %0d",
                 count, chain, chain, first);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Activity window
  // ---------------------------------------------------------------------------

  // The dump opens and closes 1 ns into a cycle, where no clock edge, flop
  // output or driven input falls, so the window holds exactly one launch of
  // every group per cycle. It opens one cycle after the shift restarts, so
  // the fall of scan_clk_engine1 that belongs to the cycle before is there.
  // Only the level's own nets are dumped: kit cell internals and, at the
  // top, the engines' internals stay out.
  localparam realtime QUIET = 1.0;

  realtime window_start;
  realtime window_end;

  task automatic run_window(input integer count);
    fork
      run_shift(count + 2);
      begin
        #(PERIOD + QUIET);
        $dumpfile(activity_file);
        $dumpvars(1, dut);
        window_start = $realtime;
        #(count * PERIOD);
        window_end = $realtime;
        $dumpflush;
      end
    join_any
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  integer handle;
  integer unknown;
  integer load_cycles;
  integer unload_cycles;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) $fatal(1, "NETSIM no +lengths");
    if (!$value$plusargs("activity=%s", activity_file)) activity_file = "";
    if (activity_file == "" && !$value$plusargs("response=%s", response_file)) $fatal(1, "NETSIM no +response");
    toggle_inputs = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("drive_ps=%d", drive_ps)) $fatal(1, "NETSIM no +drive_ps");
    if (!$value$plusargs("strobe_ps=%d", strobe_ps)) $fatal(1, "NETSIM no +strobe_ps");
    drive  = drive_ps / 1000.0;
    strobe = strobe_ps / 1000.0;
    if (drive >= PERIOD || strobe >= PERIOD) $fatal(1, "NETSIM drive or strobe beyond the cycle");
    $readmemh(lengths_file, lengths);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] === 'x || lengths[chain] < 1) $fatal(1, "NETSIM bad length of chain %0d", chain);
      if (lengths[chain] > longest) longest = lengths[chain];
    end

    annotate();

    // Shift mode, entered with every clock low
    capture_clk = 1'b0;
    stop_shift_clocks();
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    drive_functional_inputs();
    #(PERIOD);
    test_mode = 1'b1;
    #(PERIOD);
    scan_en = 1'b1;
    #(PERIOD);
    misses     = 0;
    checked    = 0;
    settle_min = PERIOD;
    settle_max = 0.0;

    // Load
    if (!$value$plusargs("load_cycles=%d", load_cycles)) load_cycles = longest + 256;
    if (!$value$plusargs("unload_cycles=%d", unload_cycles)) unload_cycles = longest + 64;
    if (longest > MAX_LENGTH || load_cycles > MAX_CYCLES || unload_cycles > MAX_CYCLES ||
        load_cycles < longest || unload_cycles < longest) begin
      $fatal(1, "NETSIM shift counts outside the testbench's arrays");
    end
    load_flops_wrong     = 0;
    response_flops_wrong = 0;
    run_shift(load_cycles);
    check_shift("load");
    sample_flops();
    check_load();

    // Activity: a window of shift cycles after the load has filled every chain
    if (activity_file != "") begin
      if (!$value$plusargs("window_cycles=%d", window_cycles)) $fatal(1, "NETSIM no +window_cycles");
      if (window_cycles < 1 || window_cycles + 2 > MAX_CYCLES) $fatal(1, "NETSIM window outside the testbench's arrays");
`ifndef LEVEL_TOP
      toggle_inputs = $test$plusargs("toggle_inputs");
`endif
      run_window(window_cycles);
      $display("NETSIM activity result chains %0d longest %0d load %0d checked %0d misses %0d load_flops_wrong %0d window %0d start_ps %0d end_ps %0d toggle_inputs %0d",
               CHAINS, longest, load_cycles, checked, misses, load_flops_wrong, window_cycles,
               $rtoi(window_start * 1000.0), $rtoi(window_end * 1000.0), toggle_inputs);
      $finish;
    end

    // Capture: one pulse of the functional clocks, shift clocks low
    scan_en = 1'b0;
    #(PERIOD);
    capture_clk = 1'b1;
    #(HIGH);
    capture_clk = 1'b0;
    #(PERIOD);
    sample_flops();
    for (int position = 0; position < longest; position++) begin
      captured[position] = flops[position];
    end
    scan_en = 1'b1;
    #(PERIOD);

    // Unload: the last flop's captured bit is on scan_out before the first edge.
    response[0] = scan_out;
    run_shift(unload_cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 1; index < lengths[chain]; index++) begin
        response[index][chain] = observed[index - 1][chain];
      end
    end
    check_shift("unload");
    check_response();

    // Response, one line per chain, last flop first
    handle = $fopen(response_file, "w");
    unknown = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $fwrite(handle, "%0d ", chain);
      for (int index = 0; index < lengths[chain]; index++) begin
        $fwrite(handle, "%b", response[index][chain]);
        if (response[index][chain] !== 1'b0 && response[index][chain] !== 1'b1) unknown++;
      end
      $fwrite(handle, "\n");
    end
    $fclose(handle);

    $display("NETSIM shift result chains %0d longest %0d load %0d unload %0d checked %0d misses %0d load_flops_wrong %0d response_flops_wrong %0d response_unknown %0d settle_min_ns %0.3f settle_max_ns %0.3f",
             CHAINS, longest, load_cycles, unload_cycles, checked, misses, load_flops_wrong, response_flops_wrong,
             unknown, settle_min, settle_max);
    $finish;
  end

endmodule
