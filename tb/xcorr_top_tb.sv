// =============================================================================
// xcorr_top_tb.sv : self-checking top-level testbench
// =============================================================================

`timescale 1ns/1ps

module xcorr_top_tb;

  import xcorr_pkg::*;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int  MEMORY_WORDS      = 65536;
  localparam int  CONFIG_WORDS      = 3072;
  localparam int  EXPECTED_WORDS    = 1025;
  localparam int  READ_LATENCY      = 32;
  localparam int  MAX_OUTSTANDING   = 32;
  localparam int  QUEUE_SLOTS       = 64;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  PIX_RESET_CYCLES  = 4;
  localparam real PIX_PERIOD_NS     = 8.0;
  localparam real AXIL_DRIVE_NS     = 1.0;
  localparam real PIX_DRIVE_NS      = 1.0;
  localparam int  WATCHDOG_CYCLES   = 100000;
  localparam int  AXIL_TIMEOUT      = 2000;
  localparam int  CLOCK_START_LIMIT = 16;
  localparam int  MAX_ERRORS        = 10;
  localparam int  MAX_SETS          = 16;
  localparam int  MAX_FRAMES        = 64;
  localparam int  ERROR_SPACING     = 64;
  localparam int  COMMIT_REPORT     = 2;
  localparam int  QUEUE_WORDS       = 260;
  localparam int  QUEUE_STALL_IDLE  = 60000;
  localparam int  QUEUE_DRAIN_LIMIT = 600;
  localparam int  ZERO_WINDOWS      = 64;
  localparam int  PASSES            = (LAG_COUNT + LANES - 1) / LANES;
  localparam int  RUN_CYCLES        = PASSES * 1024 + 1;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [7:0] CTRL         = 8'h00;
  localparam logic [7:0] COMMIT       = 8'h04;
  localparam logic [7:0] STATUS       = 8'h08;
  localparam logic [7:0] LANES_REG    = 8'h0C;
  localparam logic [7:0] MBIST_CTRL   = 8'h10;
  localparam logic [7:0] MBIST_STATUS = 8'h14;
  localparam logic [7:0] PREV1        = 8'h40;
  localparam logic [7:0] FRAME_SIZE   = 8'h60;
  localparam logic [7:0] STRIDE       = 8'h64;
  localparam logic [7:0] GRID_ORIGIN  = 8'h68;
  localparam logic [7:0] GRID_STEP    = 8'h6C;
  localparam logic [7:0] GRID_SIZE    = 8'h70;
  localparam logic [7:0] SEED         = 8'h74;
  localparam logic [7:0] THRESHOLD_PR = 8'h78;
  localparam logic [7:0] THRESHOLD_DR = 8'h7C;

  localparam logic [31:0] GRID_RESET  = 32'h0001_0001;

  localparam logic [31:0] CTRL_ENABLE   = 32'h0000_0001;
  localparam logic [31:0] CTRL_ROW_LAST = 32'h0000_0002;

  // frames of zero pixels for the ROW_LAST phases, above every case's data
  localparam logic [31:0] ZERO_FRAME_BASE    = 32'h000F_8000;
  localparam int          ZERO_FRAME_SPACING = 256;
  localparam int          ZERO_FRAME_WIDTH   = 64;

  // every COLS and ROWS bit at 0 and at 1, all counts legal
  localparam logic [31:0] GRID_PATTERNS [5] = '{32'h0100_0100, 32'h00FF_00FF, 32'h0055_00AA,
                                                32'h00AA_0055, 32'h0001_0001};

  // stream ready policies
  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  // read response errors
  localparam int ERRORS_NONE     = 0;
  localparam int ERRORS_RANDOM   = 1;
  localparam int ERRORS_ISOLATED = 2;

  // pass-through input
  localparam int PIX_RANDOM = 0;
  localparam int PIX_FULL   = 1;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic                   core_clk;
  logic                   core_rst_n;
  logic                   pix_clk;
  logic                   pix_rst_n;
  logic                   scan_clk_engine1;
  logic                   scan_clk_engine2;
  logic                   scan_clk_engine3;
  logic                   scan_clk_engine4;
  logic                   scan_clk_top;
  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic [31:0]            m_axi_araddr;
  logic [7:0]             m_axi_arlen;
  logic                   m_axi_arvalid;
  logic                   m_axi_arready;
  logic [127:0]           m_axi_rdata;
  logic [1:0]             m_axi_rresp;
  logic                   m_axi_rlast;
  logic                   m_axi_rvalid;
  logic                   m_axi_rready;

  logic [63:0]            m_axis_tdata;
  logic                   m_axis_tvalid;
  logic                   m_axis_tready;
  logic                   m_axis_tlast;

  logic                   s_axil_aclk;
  logic [7:0]             s_axil_awaddr;
  logic                   s_axil_awvalid;
  logic                   s_axil_awready;
  logic [31:0]            s_axil_wdata;
  logic [3:0]             s_axil_wstrb;
  logic                   s_axil_wvalid;
  logic                   s_axil_wready;
  logic [1:0]             s_axil_bresp;
  logic                   s_axil_bvalid;
  logic                   s_axil_bready;
  logic [7:0]             s_axil_araddr;
  logic                   s_axil_arvalid;
  logic                   s_axil_arready;
  logic [31:0]            s_axil_rdata;
  logic [1:0]             s_axil_rresp;
  logic                   s_axil_rvalid;
  logic                   s_axil_rready;

  logic [255:0]           pix_in_data;
  logic                   pix_in_valid;
  logic [255:0]           pix_out_data;
  logic                   pix_out_valid;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  xcorr_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .pix_clk          (pix_clk),
    .pix_rst_n        (pix_rst_n),
    .scan_clk_engine1 (scan_clk_engine1),
    .scan_clk_engine2 (scan_clk_engine2),
    .scan_clk_engine3 (scan_clk_engine3),
    .scan_clk_engine4 (scan_clk_engine4),
    .scan_clk_top     (scan_clk_top),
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

  // ===========================================================================
  // Bench state
  // ===========================================================================

  string        test_name            = "";
  string        case_name            = "";
  string        phase                = "start";
  real          core_period_ns       = 7.518;
  real          core_drive_ns        = 1.5;
  bit           clocks_ready         = 1'b0;
  int           error_count          = 0;
  longint       core_cycle           = 0;
  longint       last_progress        = 0;

  // case files
  logic [127:0] frame_memory         [0:MEMORY_WORDS-1];
  logic [31:0]  config_words         [0:CONFIG_WORDS-1];
  logic [63:0]  expected_words       [0:EXPECTED_WORDS-1];
  int           expected_count       = 0;

  // policies set by the test sequence
  int           ready_policy         = READY_HIGH;
  int           error_policy         = ERRORS_NONE;
  bit           memory_gaps          = 1'b0;
  bit           address_hold         = 1'b0;
  bit           allow_extra_results  = 1'b0;
  int           pix_policy           = PIX_RANDOM;
  bit           core_reset_seen      = 1'b0;

  // pending-set shadow and committed frames
  logic [31:0]  pending_shadow       [0:31];
  int           set_count            = 0;
  logic [31:0]  set_base             [0:MAX_SETS-1][0:7];
  int           set_width            [0:MAX_SETS-1];
  int           set_height           [0:MAX_SETS-1];
  int           set_stride           [0:MAX_SETS-1];
  int           frames_committed     = 0;
  int           frame_end            [0:MAX_FRAMES-1];

  // frame store
  logic [31:0]  burst_address        [0:QUEUE_SLOTS-1];
  logic [7:0]   burst_length         [0:QUEUE_SLOTS-1];
  longint       burst_ready          [0:QUEUE_SLOTS-1];
  int           burst_head           = 0;
  int           burst_tail           = 0;
  int           burst_count          = 0;
  int           beat_index           = 0;
  int           bursts_accepted      = 0;
  longint       last_burst_cycle     = 0;
  int           error_events         = 0;
  longint       arvalid_wait_cycles  = 0;
  longint       last_error_cycle     = 0;
  bit           error_beat_pending   = 1'b0;

  // stream
  int           result_count         = 0;
  longint       last_result_cycle    = 0;
  longint       first_result_cycle   = 0;
  longint       max_result_interval  = 0;
  longint       tvalid_wait_cycles   = 0;
  longint       ready_run_end        = 0;
  bit           tlast_by_phase       = 1'b0;
  logic         result_last          [0:EXPECTED_WORDS-1];
  longint       result_cycle         [0:EXPECTED_WORDS-1];

  // reads of the zero frames, by frame of the store and window
  longint       ar_request_cycle     = 0;
  int           zero_reads           [0:7];
  longint       zero_read_cycle      [0:7][0:ZERO_WINDOWS-1];

  // register port
  logic [15:0]  status_last_count    = 16'd0;
  int           status_error_reads   = 0;
  int           status_adopted_reads = 0;
  realtime      write_accept_time    = 0;
  realtime      read_accept_time     = 0;

  // pass-through
  longint       pix_edge             = 0;
  bit           pix_reset_seen       = 1'b0;
  int           pix_words_checked    = 0;
  logic [255:0] pix_data_history     [0:7];
  logic         pix_valid_history    [0:7];
  logic         pix_reset_history    [0:7];

  // ===========================================================================
  // Messages
  // ===========================================================================

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL: %s [test %s, %s, core cycle %0d, %0t]", message, test_name, phase, core_cycle, $realtime);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note_progress();
    last_progress = core_cycle;
  endfunction

  function automatic string decode_result(input logic [63:0] word);
    return $sformatf("vx=%0d vy=%0d col=%0d row=%0d k=%0d valid=%0d mask=%b quality=%0d",
                     $signed(word[15:0]), $signed(word[31:16]), word[39:32], word[47:40],
                     word[50:48], word[51], word[55:52], word[63:56]);
  endfunction

  function automatic string differing_fields(input logic [63:0] got, input logic [63:0] want);
    string text;
    text = "";
    if (got[15:0]  !== want[15:0])  text = {text, " vx"};
    if (got[31:16] !== want[31:16]) text = {text, " vy"};
    if (got[39:32] !== want[39:32]) text = {text, " col"};
    if (got[47:40] !== want[47:40]) text = {text, " row"};
    if (got[50:48] !== want[50:48]) text = {text, " k"};
    if (got[51]    !== want[51])    text = {text, " valid"};
    if (got[55:52] !== want[55:52]) text = {text, " mask"};
    if (got[63:56] !== want[63:56]) text = {text, " quality"};
    return text;
  endfunction

  // ===========================================================================
  // Register map
  // ===========================================================================

  function automatic string register_name(input logic [7:0] address);
    case (address)
      8'h00:   return "CTRL";
      8'h04:   return "COMMIT";
      8'h08:   return "STATUS";
      8'h0C:   return "LANES";
      8'h10:   return "MBIST_CTRL";
      8'h14:   return "MBIST_STATUS";
      8'h40:   return "PREV1";
      8'h44:   return "PREV2";
      8'h48:   return "PREV3";
      8'h4C:   return "PREV4";
      8'h50:   return "NEXT1";
      8'h54:   return "NEXT2";
      8'h58:   return "NEXT3";
      8'h5C:   return "NEXT4";
      8'h60:   return "FRAME_SIZE";
      8'h64:   return "STRIDE";
      8'h68:   return "GRID_ORIGIN";
      8'h6C:   return "GRID_STEP";
      8'h70:   return "GRID_SIZE";
      8'h74:   return "SEED";
      8'h78:   return "THRESHOLD_PR";
      8'h7C:   return "THRESHOLD_DR";
      default: return $sformatf("unmapped 0x%02h", address);
    endcase
  endfunction

  function automatic bit register_mapped(input logic [7:0] address);
    return (address <= 8'h14 || (address >= 8'h40 && address <= 8'h7C)) && address[1:0] == 2'b00;
  endfunction

  function automatic bit register_pending(input logic [7:0] address);
    return address >= 8'h40 && address <= 8'h7C;
  endfunction

  // bits that hold a value in a read/write register
  function automatic logic [31:0] register_mask(input logic [7:0] address);
    if (address == CTRL)                          return CTRL_ENABLE | CTRL_ROW_LAST;
    if (address >= 8'h40 && address <= 8'h5C)     return 32'hFFFF_FFF0;
    case (address)
      8'h60:   return 32'h0FFF_0FFF;
      8'h64:   return 32'h0000_FFF0;
      8'h68:   return 32'h0FFF_0FFF;
      8'h6C:   return 32'h00FF_00FF;
      8'h70:   return 32'h01FF_01FF;
      8'h74:   return 32'hFFFF_FFFF;
      8'h78:   return 32'h0000_00FF;
      8'h7C:   return 32'h07FF_FFFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(input logic [7:0] address);
    if (address == GRID_SIZE) return GRID_RESET;
    if (address == LANES_REG) return 32'(LANES);
    return 32'h0;
  endfunction

  function automatic logic [31:0] strobe_merge(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] result;
    result = old_value;
    for (int i = 0; i < 4; i++) begin
      if (strobe[i]) result[8*i +: 8] = data[8*i +: 8];
    end
    return result;
  endfunction

  function automatic logic [31:0] random_grid();
    logic [31:0] value;
    value = 32'h0;
    value[8:0]   = 9'($urandom_range(1, 256));
    value[24:16] = 9'($urandom_range(1, 256));
    return value;
  endfunction

  // ===========================================================================
  // Shadow of the pending set and committed frames
  // ===========================================================================

  function automatic void clear_shadow();
    for (int i = 0; i < 32; i++) pending_shadow[i] = 32'h0;
    pending_shadow[GRID_SIZE[6:2]] = GRID_RESET;
    set_count        = 0;
    frames_committed = 0;
  endfunction

  function automatic void note_register_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    if (register_pending(address)) begin
      pending_shadow[address[6:2]] = strobe_merge(pending_shadow[address[6:2]], data, strobe) & register_mask(address);
    end
  endfunction

  function automatic void commit_shadow();
    int slot;
    int windows;
    logic [31:0] grid;
    slot = set_count % MAX_SETS;
    for (int k = 0; k < 8; k++) set_base[slot][k] = pending_shadow[16 + k];
    set_width[slot]  = int'(pending_shadow[FRAME_SIZE[6:2]][11:0]);
    set_height[slot] = int'(pending_shadow[FRAME_SIZE[6:2]][27:16]);
    set_stride[slot] = int'(pending_shadow[STRIDE[6:2]][15:0]);
    set_count++;
    grid    = pending_shadow[GRID_SIZE[6:2]];
    windows = int'(grid[8:0]) * int'(grid[24:16]);
    if (frames_committed < MAX_FRAMES) begin
      frame_end[frames_committed] = (frames_committed == 0 ? 0 : frame_end[frames_committed - 1]) + windows;
      frames_committed++;
    end
  endfunction

  // a fetch must touch at least one pixel of a configured frame
  function automatic bit burst_touches_frame(input logic [31:0] address, input int bytes);
    longint first;
    longint last;
    longint start;
    longint span;
    int sets;
    first = longint'(address);
    last  = first + bytes;
    sets  = set_count < MAX_SETS ? set_count : MAX_SETS;
    for (int s = 0; s < sets; s++) begin
      if (set_width[s] == 0 || set_height[s] == 0) continue;
      span = longint'(set_height[s] - 1) * set_stride[s] + set_width[s];
      for (int k = 0; k < 8; k++) begin
        start = longint'(set_base[s][k]);
        if (first < start + span && last > start) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit expected_last(input int index);
    for (int f = 0; f < frames_committed; f++) begin
      if (index < frame_end[f]) return index == frame_end[f] - 1;
    end
    return 1'b0;
  endfunction

  // bench view of a core reset: everything behind the reset starts again
  function automatic void clear_core_state();
    clear_shadow();
    result_count        = 0;
    status_last_count   = 16'd0;
    burst_head          = 0;
    burst_tail          = 0;
    burst_count         = 0;
    beat_index          = 0;
    error_beat_pending  = 1'b0;
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin : core_clock
    core_clk = 1'b0;
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      if (core_period_ns < 2.0 || core_period_ns > 100.0) begin
        $display("BENCH FAIL: period_ns %f out of range", core_period_ns);
        $finish;
      end
    end
    core_drive_ns = 0.2 * core_period_ns;
    clocks_ready  = 1'b1;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The pix_clk phase drifts against core_clk by a slow random walk around 8.0 ns.
  initial begin : pixel_clock
    real drift;
    pix_clk = 1'b0;
    drift   = 0.0;
    #(0.001 * $urandom_range(100, 7900));
    forever begin
      pix_clk = 1'b1;
      #(PIX_PERIOD_NS / 2.0);
      pix_clk = 1'b0;
      drift = drift + 0.001 * ($itor($urandom_range(0, 4)) - 2.0);
      if (drift > 0.02)  drift = 0.02;
      if (drift < -0.02) drift = -0.02;
      #(PIX_PERIOD_NS / 2.0 + drift);
    end
  end

  // Scan clocks are tied low on the board in functional mode.
  initial begin : scan_pins
    scan_clk_engine1 = 1'b0;
    scan_clk_engine2 = 1'b0;
    scan_clk_engine3 = 1'b0;
    scan_clk_engine4 = 1'b0;
    scan_clk_top     = 1'b0;
    scan_en          = 1'b0;
    test_mode        = 1'b0;
    forever begin
      scan_in = SCAN_CHAINS'($urandom);
      #(20.0);
    end
  end

  // ===========================================================================
  // Core domain: frame store, stream checker, reset checks
  // ===========================================================================

  function automatic void check_ports_in_reset();
    if (m_axi_arvalid  !== 1'b0) fail("m_axi_arvalid is not low during core reset");
    if (m_axi_rready   !== 1'b0) fail("m_axi_rready is not low during core reset");
    if (m_axis_tvalid  !== 1'b0) fail("m_axis_tvalid is not low during core reset");
    if (s_axil_awready !== 1'b0) fail("s_axil_awready is not low during core reset");
    if (s_axil_wready  !== 1'b0) fail("s_axil_wready is not low during core reset");
    if (s_axil_arready !== 1'b0) fail("s_axil_arready is not low during core reset");
    if (s_axil_bvalid  !== 1'b0) fail("s_axil_bvalid is not low during core reset");
    if (s_axil_rvalid  !== 1'b0) fail("s_axil_rvalid is not low during core reset");
  endfunction

  function automatic void accept_burst(input logic [31:0] address, input logic [7:0] length);
    int bytes;
    int frame;
    bytes = (int'(length) + 1) * 16;
    if (length > 8'd3) fail($sformatf("ARLEN %0d exceeds 3 (ARADDR 0x%08h)", length, address));
    if (address[3:0] != 4'h0) fail($sformatf("ARADDR 0x%08h is not 16-byte aligned", address));
    if (int'(address[11:0]) + bytes > 4096) begin
      fail($sformatf("burst at 0x%08h ARLEN %0d crosses a 4 KB boundary", address, length));
    end
    if (longint'(address) + bytes > 64'h10_0000) begin
      fail($sformatf("burst at 0x%08h ARLEN %0d reads beyond 1 MiB", address, length));
    end
    if (!burst_touches_frame(address, bytes)) begin
      fail($sformatf("burst at 0x%08h ARLEN %0d reads no pixel of any committed frame", address, length));
    end
    if (burst_count >= QUEUE_SLOTS) begin
      fail("more bursts outstanding than the frame store allows");
      return;
    end
    burst_address[burst_tail] = address;
    burst_length[burst_tail]  = length > 8'd3 ? 8'd3 : length;
    burst_ready[burst_tail]   = core_cycle + READ_LATENCY;
    burst_tail  = (burst_tail + 1) % QUEUE_SLOTS;
    burst_count++;
    bursts_accepted++;
    last_burst_cycle = core_cycle;
    note_progress();

    if (address >= ZERO_FRAME_BASE && address < ZERO_FRAME_BASE + 8 * ZERO_FRAME_SPACING) begin
      frame = int'((address - ZERO_FRAME_BASE) / ZERO_FRAME_SPACING);
      if (zero_reads[frame] < ZERO_WINDOWS) zero_read_cycle[frame][zero_reads[frame]] = ar_request_cycle;
      zero_reads[frame]++;
    end
  endfunction

  function automatic void check_result(input logic [63:0] data, input logic last);
    int index;
    logic [63:0] want;
    index = result_count;
    if (index < EXPECTED_WORDS) begin
      result_last[index]  = last;
      result_cycle[index] = core_cycle;
    end
    if (frames_committed == 0) begin
      fail($sformatf("result %0d (%s) appeared with no frame committed since reset", index, decode_result(data)));
    end else if (index >= expected_count) begin
      if (!allow_extra_results) begin
        fail($sformatf("unexpected result %0d beyond the %0d expected: %016h (%s)", index, expected_count, data, decode_result(data)));
      end
    end else begin
      want = expected_words[index + 1];
      if (data !== want) begin
        fail($sformatf("result %0d mismatch in%s: got %016h (%s), want %016h (%s)",
                       index, differing_fields(data, want), data, decode_result(data), want, decode_result(want)));
      end
      if (!tlast_by_phase && last !== expected_last(index)) begin
        fail($sformatf("result %0d (%s): TLAST %b, want %b", index, decode_result(data), last, expected_last(index)));
      end
    end
    if (result_count == 0) begin
      first_result_cycle = core_cycle;
    end else if (core_cycle - last_result_cycle > max_result_interval) begin
      max_result_interval = core_cycle - last_result_cycle;
    end
    last_result_cycle = core_cycle;
    result_count++;
    note_progress();
  endfunction

  function automatic logic [1:0] choose_response();
    if (error_policy == ERRORS_RANDOM && $urandom_range(0, 39) == 0) return SLVERR;
    if (error_policy == ERRORS_ISOLATED && !error_beat_pending && core_cycle - last_error_cycle >= ERROR_SPACING) begin
      error_beat_pending = 1'b1;
      return SLVERR;
    end
    return OKAY;
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  initial begin : core_domain
    logic        ar_fire;
    logic        r_fire;
    logic        t_fire;
    logic        reset_at_edge;
    logic        ar_waiting;
    logic [31:0] ar_waiting_address;
    logic [7:0]  ar_waiting_length;
    logic        t_waiting;
    logic [63:0] t_waiting_data;
    logic        t_waiting_last;
    logic        aclk_seen;
    logic        aclk_running;
    logic        aclk_last;
    int          cycles_since_release;
    logic [15:0] word_address;
    logic        high_before;
    int          reset_edges;
    int          release_edges;

    ar_waiting           = 1'b0;
    ar_waiting_address   = 32'h0;
    ar_waiting_length    = 8'h0;
    t_waiting            = 1'b0;
    t_waiting_data       = 64'h0;
    t_waiting_last       = 1'b0;
    aclk_seen            = 1'b0;
    aclk_running         = 1'b0;
    aclk_last            = 1'b0;
    cycles_since_release = 0;
    high_before          = 1'b0;
    reset_edges          = 0;
    release_edges        = 0;
    m_axi_arready        = 1'b0;
    m_axi_rvalid         = 1'b0;
    m_axi_rdata          = 128'h0;
    m_axi_rresp          = OKAY;
    m_axi_rlast          = 1'b0;
    m_axis_tready        = 1'b0;

    forever begin
      @(posedge core_clk);
      core_cycle++;
      reset_at_edge = (core_rst_n !== 1'b1);

      // in reset, judged from the second edge when held from the start
      if (reset_at_edge) begin
        core_reset_seen = 1'b1;
        reset_edges++;
        release_edges = 0;
        if (high_before || reset_edges >= 2) check_ports_in_reset();
        burst_head         = 0;
        burst_tail         = 0;
        burst_count        = 0;
        beat_index         = 0;
        error_beat_pending = 1'b0;
        ar_waiting         = 1'b0;
        t_waiting          = 1'b0;
        arvalid_wait_cycles = 0;
        #(core_drive_ns);
        if ((high_before || reset_edges >= 2) && s_axil_aclk !== 1'b0) fail("s_axil_aclk pulses during core reset");
        aclk_seen            = 1'b1;
        aclk_running         = 1'b0;
        cycles_since_release = 0;
        m_axi_arready = 1'b0;
        m_axi_rvalid  = 1'b0;
        m_axi_rdata   = random_word();
        m_axi_rresp   = 2'($urandom);
        m_axi_rlast   = 1'($urandom);
        m_axis_tready = 1'($urandom);
        continue;
      end

      reset_edges = 0;
      high_before = 1'b1;
      release_edges++;

      // random start, before the first reset
      if (!core_reset_seen) begin
        #(core_drive_ns);
        m_axi_arready = 1'($urandom);
        m_axi_rvalid  = 1'($urandom);
        m_axi_rdata   = random_word();
        m_axi_rresp   = 2'($urandom);
        m_axi_rlast   = 1'($urandom);
        m_axis_tready = 1'($urandom);
        continue;
      end

      // The top core domain leaves reset at the second edge after the release.
      if (release_edges <= 3 && {m_axi_arvalid, m_axi_rready, m_axis_tvalid} !== 3'b000) begin
        fail($sformatf("at edge %0d after the core reset release arvalid %b rready %b tvalid %b, want all low",
                       release_edges, m_axi_arvalid, m_axi_rready, m_axis_tvalid));
      end

      // sample
      if ($isunknown({m_axi_arvalid, m_axi_rready, m_axis_tvalid})) begin
        fail($sformatf("unknown handshake output: arvalid %b rready %b tvalid %b", m_axi_arvalid, m_axi_rready, m_axis_tvalid));
      end
      ar_fire = (m_axi_arvalid === 1'b1) && m_axi_arready;
      r_fire  = m_axi_rvalid && (m_axi_rready === 1'b1);
      t_fire  = (m_axis_tvalid === 1'b1) && m_axis_tready;

      // read address channel
      if (ar_waiting) begin
        if (m_axi_arvalid !== 1'b1) begin
          fail($sformatf("ARVALID fell before ARREADY (ARADDR 0x%08h)", ar_waiting_address));
        end else if (m_axi_araddr !== ar_waiting_address || m_axi_arlen !== ar_waiting_length) begin
          fail($sformatf("ARADDR/ARLEN changed while waiting: 0x%08h/%0d, then 0x%08h/%0d",
                         ar_waiting_address, ar_waiting_length, m_axi_araddr, m_axi_arlen));
        end
      end
      if (m_axi_arvalid === 1'b1 && !ar_waiting) ar_request_cycle = core_cycle;
      ar_waiting         = (m_axi_arvalid === 1'b1) && !m_axi_arready;
      ar_waiting_address = m_axi_araddr;
      ar_waiting_length  = m_axi_arlen;
      arvalid_wait_cycles = ar_waiting ? arvalid_wait_cycles + 1 : 0;
      if (ar_fire) accept_burst(m_axi_araddr, m_axi_arlen);

      // read data channel
      if (r_fire) begin
        if (m_axi_rresp != OKAY) begin
          error_events++;
          last_error_cycle   = core_cycle;
          error_beat_pending = 1'b0;
        end
        beat_index++;
        if (beat_index > int'(burst_length[burst_head])) begin
          beat_index = 0;
          burst_head = (burst_head + 1) % QUEUE_SLOTS;
          burst_count--;
        end
      end

      // stream
      if (t_waiting) begin
        if (m_axis_tvalid !== 1'b1) begin
          fail($sformatf("TVALID fell before TREADY, result %0d (%s)", result_count, decode_result(t_waiting_data)));
        end else if (m_axis_tdata !== t_waiting_data || m_axis_tlast !== t_waiting_last) begin
          fail($sformatf("TDATA/TLAST changed while waiting: %016h/%b, then %016h/%b",
                         t_waiting_data, t_waiting_last, m_axis_tdata, m_axis_tlast));
        end
      end
      t_waiting      = (m_axis_tvalid === 1'b1) && !m_axis_tready;
      t_waiting_data = m_axis_tdata;
      t_waiting_last = m_axis_tlast;
      tvalid_wait_cycles = t_waiting ? tvalid_wait_cycles + 1 : 0;
      if (t_fire) check_result(m_axis_tdata, m_axis_tlast);

      #(core_drive_ns);

      // forwarded AXI4-Lite clock: stopped in reset, then a pulse every other core cycle
      if (aclk_seen) begin
        if (!aclk_running) begin
          if (s_axil_aclk === 1'b1) begin
            aclk_running = 1'b1;
            aclk_last    = 1'b1;
          end else begin
            cycles_since_release++;
            if (cycles_since_release == CLOCK_START_LIMIT) begin
              fail($sformatf("s_axil_aclk did not start within %0d core cycles of the reset release", CLOCK_START_LIMIT));
            end
          end
        end else begin
          if (s_axil_aclk === aclk_last) fail($sformatf("s_axil_aclk is %b in two core cycles in a row", aclk_last));
          aclk_last = s_axil_aclk;
        end
      end

      // drive the frame store
      m_axi_arready = !address_hold && (burst_count < MAX_OUTSTANDING) && !(memory_gaps && $urandom_range(0, 3) == 0);
      if (!(m_axi_rvalid && !r_fire)) begin
        if (burst_count > 0 && burst_ready[burst_head] <= core_cycle + 1 && !(memory_gaps && $urandom_range(0, 2) == 0)) begin
          word_address = 16'(burst_address[burst_head] >> 4) + 16'(beat_index);
          m_axi_rvalid = 1'b1;
          m_axi_rdata  = frame_memory[word_address];
          m_axi_rlast  = beat_index == int'(burst_length[burst_head]);
          m_axi_rresp  = choose_response();
        end else begin
          m_axi_rvalid = 1'b0;
          m_axi_rdata  = random_word();
          m_axi_rresp  = 2'($urandom);
          m_axi_rlast  = 1'($urandom);
        end
      end

      // drive the stream ready
      case (ready_policy)
        READY_HIGH: m_axis_tready = 1'b1;
        READY_LOW:  m_axis_tready = 1'b0;
        default: begin
          if (core_cycle >= ready_run_end) begin
            m_axis_tready = ~m_axis_tready;
            ready_run_end = core_cycle + (m_axis_tready ? $urandom_range(1, 24) : $urandom_range(1, 2500));
          end
        end
      endcase
    end
  end

  // ===========================================================================
  // Pixel domain: pass-through driver and checker
  // ===========================================================================

  initial begin : pixel_domain
    int  slot;
    int  older;
    bit  recent_reset;
    bit  high_before;
    int  low_samples;
    logic expect_valid;

    pix_in_valid = 1'b0;
    pix_in_data  = 256'h0;
    high_before  = 1'b0;
    low_samples  = 0;
    for (int i = 0; i < 8; i++) begin
      pix_data_history[i]  = 256'h0;
      pix_valid_history[i] = 1'b0;
      pix_reset_history[i] = 1'b0;
    end

    forever begin
      @(posedge pix_clk);
      pix_edge++;
      slot = int'(pix_edge % 8);
      pix_data_history[slot]  = pix_in_data;
      pix_valid_history[slot] = pix_in_valid;
      pix_reset_history[slot] = (pix_rst_n !== 1'b1);
      if (pix_rst_n !== 1'b1) begin
        low_samples++;
        if (high_before || low_samples >= 2) pix_reset_seen = 1'b1;
      end else begin
        high_before = 1'b1;
      end

      // Two flops after a two-flop synchronizer: output valid needs five clean samples.
      if (pix_reset_seen) begin
        recent_reset = 1'b0;
        for (int i = 0; i < 5; i++) recent_reset |= pix_reset_history[int'((pix_edge + 8 - i) % 8)];
        older        = int'((pix_edge + 6) % 8);
        expect_valid = recent_reset ? 1'b0 : pix_valid_history[older];
        if (pix_out_valid !== expect_valid) begin
          fail($sformatf("pix_out_valid is %b, want %b (pix edge %0d, pix reset within the last five edges %b)",
                         pix_out_valid, expect_valid, pix_edge, recent_reset));
        end else if (expect_valid && pix_out_data !== pix_data_history[older]) begin
          fail($sformatf("pix_out_data at pix edge %0d is %064h, want %064h (pix_in two edges earlier)",
                         pix_edge, pix_out_data, pix_data_history[older]));
        end else if (expect_valid) begin
          pix_words_checked++;
        end
      end

      #(PIX_DRIVE_NS);
      pix_in_valid = (pix_policy == PIX_FULL) ? 1'b1 : 1'($urandom);
      for (int i = 0; i < 8; i++) pix_in_data[32*i +: 32] = $urandom;
    end
  end

  // ===========================================================================
  // AXI4-Lite slave checks
  // ===========================================================================

  initial begin : axil_monitor
    int   writes_open;
    int   reads_open;
    logic b_waiting;
    logic [1:0] b_waiting_response;
    logic r_waiting;
    logic [31:0] r_waiting_data;
    logic [1:0] r_waiting_response;
    logic aw_fire;
    logic w_fire;
    int   clock_edges;

    writes_open = 0;
    reads_open  = 0;
    clock_edges = 0;
    b_waiting   = 1'b0;
    r_waiting   = 1'b0;
    b_waiting_response = OKAY;
    r_waiting_data     = 32'h0;
    r_waiting_response = OKAY;

    forever begin
      @(posedge s_axil_aclk or negedge core_rst_n);
      if (core_rst_n !== 1'b1 || !core_reset_seen) begin
        writes_open = 0;
        reads_open  = 0;
        b_waiting   = 1'b0;
        r_waiting   = 1'b0;
        clock_edges = 0;
        continue;
      end

      // The AXI4-Lite domain leaves reset at the second edge of its restarted clock.
      clock_edges++;
      if (clock_edges <= 2 && {s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b000) begin
        fail($sformatf("at s_axil_aclk edge %0d after the reset awready %b wready %b arready %b, want all low",
                       clock_edges, s_axil_awready, s_axil_wready, s_axil_arready));
      end

      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid})) begin
        fail("unknown AXI4-Lite handshake output");
      end
      if (s_axil_awready !== s_axil_wready) begin
        fail($sformatf("AWREADY %b differs from WREADY %b", s_axil_awready, s_axil_wready));
      end
      aw_fire = s_axil_awvalid && s_axil_awready;
      w_fire  = s_axil_wvalid && s_axil_wready;
      if (aw_fire !== w_fire) fail($sformatf("AW and W accepted apart (AW %b, W %b)", aw_fire, w_fire));

      // write response
      if (b_waiting && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== b_waiting_response)) begin
        fail("BVALID or BRESP changed before BREADY");
      end
      if (s_axil_bvalid === 1'b1) begin
        if (writes_open == 0) fail("BVALID without an accepted write");
        if (s_axil_bresp != OKAY && s_axil_bresp != SLVERR) fail($sformatf("BRESP %b is neither OKAY nor SLVERR", s_axil_bresp));
      end
      b_waiting          = (s_axil_bvalid === 1'b1) && !s_axil_bready;
      b_waiting_response = s_axil_bresp;
      if (s_axil_bvalid === 1'b1 && s_axil_bready && writes_open > 0) writes_open--;
      if (aw_fire) writes_open++;
      if (writes_open > 1) fail("a second write accepted before the first write's response");

      // read data
      if (r_waiting && (s_axil_rvalid !== 1'b1 || s_axil_rdata !== r_waiting_data || s_axil_rresp !== r_waiting_response)) begin
        fail("RVALID, RDATA or RRESP changed before RREADY");
      end
      if (s_axil_rvalid === 1'b1) begin
        if (reads_open == 0) fail("RVALID without an accepted read");
        if (s_axil_rresp != OKAY && s_axil_rresp != SLVERR) fail($sformatf("RRESP %b is neither OKAY nor SLVERR", s_axil_rresp));
      end
      r_waiting          = (s_axil_rvalid === 1'b1) && !s_axil_rready;
      r_waiting_data     = s_axil_rdata;
      r_waiting_response = s_axil_rresp;
      if (s_axil_rvalid === 1'b1 && s_axil_rready && reads_open > 0) reads_open--;
      if (s_axil_arvalid && s_axil_arready) reads_open++;
      if (reads_open > 1) fail("a second read accepted before the first read's data");
    end
  end

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  initial begin : watchdog
    wait (clocks_ready);
    forever begin
      repeat (1024) @(posedge core_clk);
      if (core_cycle - last_progress > WATCHDOG_CYCLES) begin
        $display("BENCH FAIL: watchdog, no progress for %0d core cycles [test %s, %s, core cycle %0d, results %0d of %0d, bursts %0d]",
                 core_cycle - last_progress, test_name, phase, core_cycle, result_count, expected_count, bursts_accepted);
        $finish;
      end
    end
  end

  // ===========================================================================
  // AXI4-Lite master on the forwarded clock
  // ===========================================================================

  // Requests to the two channel agents
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  int          write_style;
  int          write_response_delay = -1;
  logic [1:0]  write_response;
  bit          write_aborted;
  bit          write_check;
  logic [1:0]  write_expected;
  string       write_what;
  int          write_requests    = 0;
  int          write_completions = 0;
  logic [7:0]  read_address;
  int          read_address_delay;
  int          read_ready_delay;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  bit          read_aborted;
  bit          read_check;
  logic [1:0]  read_expected;
  logic [31:0] read_mask;
  logic [31:0] read_expected_value;
  string       read_what;
  int          read_requests     = 0;
  int          read_completions  = 0;

  // Both wait for the next forwarded clock edge; a core reset ends any transfer.
  task automatic axil_edge(output bit aborted);
    @(posedge s_axil_aclk or negedge core_rst_n);
    aborted = (core_rst_n !== 1'b1);
  endtask

  task automatic axil_settle(inout bit aborted);
    #(AXIL_DRIVE_NS);
    if (core_rst_n !== 1'b1) aborted = 1'b1;
  endtask

  // Write agent. Style 0 raises AW and W together, 1 AW first, 2 W first.
  initial begin : write_agent
    int address_delay;
    int data_delay;
    int response_delay;
    int cycles;
    bit address_done;
    bit data_done;
    bit aborted;

    forever begin
      wait (write_requests != write_completions);
      if (write_style < 0) write_style = $urandom_range(0, 2);
      address_delay  = (write_style == 2) ? $urandom_range(1, 3) : 0;
      data_delay     = (write_style == 1) ? $urandom_range(1, 3) : 0;
      response_delay = (write_response_delay >= 0) ? write_response_delay : $urandom_range(0, 3);
      write_response = 2'bxx;
      address_done   = 1'b0;
      data_done      = 1'b0;
      cycles         = 0;

      axil_edge(aborted);
      if (!aborted) axil_settle(aborted);
      while (!aborted && !(address_done && data_done)) begin
        s_axil_awvalid = !address_done && cycles >= address_delay;
        s_axil_awaddr  = s_axil_awvalid ? write_address : 8'($urandom);
        s_axil_wvalid  = !data_done && cycles >= data_delay;
        s_axil_wdata   = s_axil_wvalid ? write_data : $urandom;
        s_axil_wstrb   = s_axil_wvalid ? write_strobe : 4'($urandom);
        s_axil_bready  = (response_delay == 0);
        axil_edge(aborted);
        if (aborted) break;
        if (s_axil_awvalid && s_axil_awready) begin
          address_done      = 1'b1;
          write_accept_time = $realtime;
        end
        if (s_axil_wvalid && s_axil_wready) begin
          data_done = 1'b1;
          // The sequencer may adopt before the response arrives, so the frame is noted at acceptance.
          if (write_check && write_address == COMMIT && write_strobe[0] && write_data[0]) commit_shadow();
        end
        cycles++;
        if (cycles == AXIL_TIMEOUT) begin
          fail($sformatf("write to %s not accepted in %0d cycles", register_name(write_address), AXIL_TIMEOUT));
          aborted = 1'b1;
        end
        axil_settle(aborted);
      end
      s_axil_awvalid = 1'b0;
      s_axil_wvalid  = 1'b0;

      cycles = 0;
      while (!aborted) begin
        s_axil_bready = (cycles >= response_delay);
        axil_edge(aborted);
        if (aborted) break;
        if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
          write_response = s_axil_bresp;
          axil_settle(aborted);
          break;
        end
        cycles++;
        if (cycles == AXIL_TIMEOUT) begin
          fail($sformatf("no write response from %s in %0d cycles", register_name(write_address), AXIL_TIMEOUT));
          aborted = 1'b1;
        end
        axil_settle(aborted);
      end
      s_axil_awvalid = 1'b0;
      s_axil_wvalid  = 1'b0;
      s_axil_bready  = 1'b0;
      write_aborted  = aborted;
      if (write_check) begin
        if (aborted) begin
          fail($sformatf("%s: write of %08h to %s ended by reset", write_what, write_data, register_name(write_address)));
        end else begin
          if (write_response !== write_expected) begin
            fail($sformatf("%s: write of %08h (strobe %b) to %s gave BRESP %b, want %b",
                           write_what, write_data, write_strobe, register_name(write_address), write_response, write_expected));
          end
          if (write_response === OKAY) note_register_write(write_address, write_data, write_strobe);
        end
      end
      write_completions++;
    end
  end

  // Read agent
  initial begin : read_agent
    int cycles;
    bit address_done;
    bit aborted;

    forever begin
      wait (read_requests != read_completions);
      if (read_address_delay < 0) read_address_delay = $urandom_range(0, 2);
      if (read_ready_delay < 0)   read_ready_delay   = $urandom_range(0, 3);
      read_data     = 32'hxxxx_xxxx;
      read_response = 2'bxx;
      address_done  = 1'b0;
      cycles        = 0;

      axil_edge(aborted);
      if (!aborted) axil_settle(aborted);
      while (!aborted && !address_done) begin
        s_axil_arvalid = cycles >= read_address_delay;
        s_axil_araddr  = s_axil_arvalid ? read_address : 8'($urandom);
        s_axil_rready  = (read_ready_delay == 0);
        axil_edge(aborted);
        if (aborted) break;
        if (s_axil_arvalid && s_axil_arready) begin
          address_done     = 1'b1;
          read_accept_time = $realtime;
        end
        cycles++;
        if (cycles == AXIL_TIMEOUT) begin
          fail($sformatf("read of %s not accepted in %0d cycles", register_name(read_address), AXIL_TIMEOUT));
          aborted = 1'b1;
        end
        axil_settle(aborted);
      end
      s_axil_arvalid = 1'b0;

      cycles = 0;
      while (!aborted) begin
        s_axil_rready = (cycles >= read_ready_delay);
        axil_edge(aborted);
        if (aborted) break;
        if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
          read_data     = s_axil_rdata;
          read_response = s_axil_rresp;
          axil_settle(aborted);
          break;
        end
        cycles++;
        if (cycles == AXIL_TIMEOUT) begin
          fail($sformatf("no read data from %s in %0d cycles", register_name(read_address), AXIL_TIMEOUT));
          aborted = 1'b1;
        end
        axil_settle(aborted);
      end
      s_axil_arvalid = 1'b0;
      s_axil_rready  = 1'b0;
      if (!aborted && read_address == STATUS && read_response == OKAY) check_status(read_data);
      read_aborted = aborted;
      if (read_check) begin
        if (aborted) begin
          fail($sformatf("%s: read of %s ended by reset", read_what, register_name(read_address)));
        end else if (read_response !== read_expected) begin
          fail($sformatf("%s: read of %s gave RRESP %b, want %b", read_what, register_name(read_address), read_response, read_expected));
        end else if ((read_data & read_mask) !== (read_expected_value & read_mask)) begin
          fail($sformatf("%s: %s reads %08h, want %08h in bits %08h",
                         read_what, register_name(read_address), read_data, read_expected_value, read_mask));
        end
      end
      read_completions++;
    end
  end

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int style, output logic [1:0] response, output bit aborted);
    if (write_requests != write_completions) fail("bench issued two writes at once");
    write_address = address;
    write_data    = data;
    write_strobe  = strobe;
    write_style   = style;
    write_check   = 1'b0;
    write_requests++;
    wait (write_completions == write_requests);
    response = write_response;
    aborted  = write_aborted;
  endtask

  // address_delay and ready_delay: cycles before ARVALID and RREADY rise, -1 any
  task automatic axil_read(input logic [7:0] address, input int address_delay, input int ready_delay,
                           output logic [31:0] data, output logic [1:0] response, output bit aborted);
    if (read_requests != read_completions) fail("bench issued two reads at once");
    read_address       = address;
    read_address_delay = address_delay;
    read_ready_delay   = ready_delay;
    read_check         = 1'b0;
    read_requests++;
    wait (read_completions == read_requests);
    data     = read_data;
    response = read_response;
    aborted  = read_aborted;
  endtask

  // ADOPTED must read 1 exactly when FRAME_COUNT moved since the previous STATUS read.
  function automatic void check_status(input logic [31:0] value);
    logic moved;
    moved = value[31:16] != status_last_count;
    if (value[3] !== moved) begin
      fail($sformatf("STATUS.ADOPTED reads %b while FRAME_COUNT went from %0d to %0d", value[3], status_last_count, value[31:16]));
    end
    status_last_count = value[31:16];
    if (value[2] === 1'b1) status_error_reads++;
    if (value[3] === 1'b1) status_adopted_reads++;
  endfunction

  // ===========================================================================
  // Register access helpers
  // ===========================================================================

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input logic [1:0] expected_response, input string what);
    write_address  = address;
    write_data     = data;
    write_strobe   = strobe;
    write_style    = -1;
    write_check    = 1'b1;
    write_expected = expected_response;
    write_what     = what;
    write_requests++;
    wait (write_completions == write_requests);
  endtask

  task automatic reg_check(input logic [7:0] address, input logic [1:0] expected_response, input logic [31:0] mask,
                           input logic [31:0] expected, input string what, output logic [31:0] data);
    read_address        = address;
    read_address_delay  = -1;
    read_ready_delay    = -1;
    read_check          = 1'b1;
    read_expected       = expected_response;
    read_mask           = mask;
    read_expected_value = expected;
    read_what           = what;
    read_requests++;
    wait (read_completions == read_requests);
    data = read_data;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data,
                          input logic [1:0] expected_response, input string what);
    reg_check(address, expected_response, 32'h0, 32'h0, what, data);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_check(address, OKAY, 32'hFFFF_FFFF, expected, what, data);
  endtask

  task automatic expect_register_fields(input logic [7:0] address, input logic [31:0] mask,
                                        input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_check(address, OKAY, mask, expected, what, data);
  endtask

  task automatic read_status(output logic [31:0] value);
    reg_read(STATUS, value, OKAY, "status");
  endtask

  // ===========================================================================
  // Case files
  // ===========================================================================

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < MEMORY_WORDS; i++) frame_memory[i] = 128'h0;
    for (int i = 0; i < CONFIG_WORDS; i++) config_words[i] = 32'h0;
    for (int i = 0; i < EXPECTED_WORDS; i++) expected_words[i] = 64'h0;
    expected_words[0] = '1;
    $readmemh({folder, "frames.hex"}, frame_memory);
    $readmemh({folder, "config.hex"}, config_words);
    $readmemh({folder, "expected.hex"}, expected_words);
    if (expected_words[0] == '1 || expected_words[0] >= EXPECTED_WORDS) begin
      fail($sformatf("case %s: expected.hex holds no usable result count", name));
      expected_count = 0;
    end else begin
      expected_count = int'(expected_words[0]);
    end
    $display("case %s: %0d result words", name, expected_count);
  endtask

  // ===========================================================================
  // Sequence steps
  // ===========================================================================

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Both resets fall after time zero, so that asynchronous resets see an edge.
  task automatic power_on_reset();
    core_rst_n = 1'b1;
    pix_rst_n  = 1'b1;
    #(0.5);
    core_rst_n = 1'b0;
    pix_rst_n  = 1'b0;
    clear_core_state();
    wait (clocks_ready);
    core_cycles(CORE_RESET_CYCLES + 4);
    #(0.01 * $urandom_range(5, 95) * core_period_ns);
    pix_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    note_progress();
  endtask

  // Hold core_rst_n low for exactly the minimum length from now.
  task automatic core_reset_now();
    core_rst_n = 1'b0;
    clear_core_state();
    #(CORE_RESET_CYCLES * core_period_ns);
    core_rst_n = 1'b1;
    note_progress();
  endtask

  // The same, with every handshake output checked low before the next clock edge
  task automatic core_reset_now_checked();
    core_rst_n = 1'b0;
    clear_core_state();
    #(0.1);
    if ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== 5'b0) begin
      fail($sformatf("0.1 ns after core_rst_n fell awready %b wready %b bvalid %b arready %b rvalid %b, want all low",
                     s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
    end
    if ({m_axi_arvalid, m_axi_rready, m_axis_tvalid} !== 3'b0) begin
      fail($sformatf("0.1 ns after core_rst_n fell arvalid %b rready %b tvalid %b, want all low",
                     m_axi_arvalid, m_axi_rready, m_axis_tvalid));
    end
    #(CORE_RESET_CYCLES * core_period_ns - 0.1);
    core_rst_n = 1'b1;
    note_progress();
  endtask

  task automatic pix_reset_now();
    pix_rst_n = 1'b0;
    #(PIX_RESET_CYCLES * PIX_PERIOD_NS);
    pix_rst_n = 1'b1;
  endtask

  // Both resets fall together; each rises after its own minimum.
  task automatic both_resets_now();
    fork
      core_reset_now();
      pix_reset_now();
    join
  endtask

  // A point within two core periods that never falls on a clock edge
  function automatic real random_offset();
    int hundredths;
    hundredths = $urandom_range(5, 185);
    if (hundredths >= 95) hundredths += 10;
    return 0.01 * hundredths;
  endfunction

  // Assert at a point given in core periods after a core_clk rising edge.
  task automatic core_reset_at(input real offset);
    @(posedge core_clk);
    #(offset * core_period_ns);
    core_reset_now();
  endtask

  // s_axil_aclk edges from one accepting edge to another
  function automatic int edges_after(input realtime anchor, input realtime moment);
    return int'((moment - anchor) / (2.0 * core_period_ns));
  endfunction

  // Returns just after edge (offset - lead) from the anchor. A write requested then is
  // accepted at the edge with a lead of 3, and a read with no address delay with a lead of 2.
  task automatic wait_for_edge(input realtime anchor, input int offset, input int lead, input string what);
    realtime target;
    target = anchor + (offset - lead) * 2.0 * core_period_ns + AXIL_DRIVE_NS;
    if ($realtime > target) fail($sformatf("%s: edge %0d after the anchor has already passed", what, offset));
    else #(target - $realtime);
  endtask

  task automatic wait_results(input int count);
    string saved;
    saved = phase;
    phase = $sformatf("%s, waiting for result %0d", saved, count);
    // Polled, because Verilator evaluates a wait on a task argument at every time step,
    // once for each place the task is called from.
    while (result_count < count) @(posedge core_clk);
    phase = saved;
  endtask

  task automatic poll_commit_clear();
    logic [31:0] value;
    value = 32'h1;
    while (value[0] !== 1'b0) reg_read(COMMIT, value, OKAY, "commit poll");
  endtask

  // With frame_only set, the waits for results are left to the caller.
  task automatic run_config(input bit frame_only = 1'b0);
    logic [31:0] op;
    logic [31:0] address;
    logic [31:0] data;
    for (int i = 0; i + 2 < CONFIG_WORDS; i += 3) begin
      op      = config_words[i];
      address = config_words[i + 1];
      data    = config_words[i + 2];
      case (op)
        32'd0: return;
        32'd1: reg_write(address[7:0], data, 4'hF, OKAY, "configuration");
        32'd2: poll_commit_clear();
        32'd3: if (!frame_only) wait_results(int'(data));
        default: begin
          fail($sformatf("config.hex op %0d at word %0d is unknown", op, i));
          return;
        end
      endcase
      note_progress();
    end
    fail("config.hex has no end op");
  endtask

  // After the last result no further word may come, and STATUS must show an idle block.
  task automatic finish_frames(input bit errors_injected);
    logic [31:0] value;
    wait_results(expected_count);
    core_cycles(2000);
    value = 32'h1;
    for (int i = 0; i < 16 && value[0] !== 1'b0; i++) read_status(value);
    if (value[0] !== 1'b0) fail($sformatf("STATUS.BUSY still 1 after every result (STATUS %08h)", value));
    if (value[1] !== 1'b0) fail($sformatf("STATUS.PENDING is 1 after the last frame (STATUS %08h)", value));
    if (value[31:16] !== 16'(frames_committed)) begin
      fail($sformatf("STATUS.FRAME_COUNT %0d, want %0d", value[31:16], frames_committed));
    end
    if (!errors_injected && status_error_reads != 0) fail("STATUS.READ_ERROR set with no read response error");
    if (errors_injected && status_error_reads == 0) fail("STATUS.READ_ERROR never set after read response errors");
    read_status(value);
    if (value[2] !== 1'b0) fail("STATUS.READ_ERROR not cleared by the read");
    expect_register(COMMIT, 32'h0, "idle commit");
  endtask

  // ===========================================================================
  // Runs on model cases
  // ===========================================================================

  task automatic run_case_test();
    logic [31:0] lanes;
    phase = "reset";
    power_on_reset();
    if (test_name == "workload") begin
      pix_policy = PIX_FULL;
      reg_read(LANES_REG, lanes, OKAY, "lanes");
      if (lanes !== 32'(LANES) || lanes < 12 || lanes > 24) begin
        fail($sformatf("LANES reads %0d, want %0d", lanes, LANES));
      end
    end
    phase = "configuration";
    run_config();
    phase = "results";
    finish_frames(1'b0);
    if (test_name == "workload") begin
      if (pix_words_checked < 10000) fail($sformatf("only %0d pass-through words checked", pix_words_checked));
      $display("first result after %0d core cycles, %0d pass-through words checked", first_result_cycle, pix_words_checked);
      $display("FIGURE cycles_per_window %0d", max_result_interval);
      $display("FIGURE lanes %0d", lanes);
    end else begin
      $display("longest interval between results %0d core cycles", max_result_interval);
    end
  endtask

  task automatic run_wide_test();
    phase = "reset";
    power_on_reset();
    phase = "grid limits";
    reg_write(GRID_SIZE, 32'h0001_0101, 4'hF, SLVERR, "257 columns");
    expect_register(GRID_SIZE, GRID_RESET, "after 257 columns");
    reg_write(GRID_SIZE, 32'h0001_0000, 4'hF, SLVERR, "0 columns");
    reg_write(GRID_SIZE, 32'h0101_0001, 4'hF, SLVERR, "257 rows");
    reg_write(GRID_SIZE, 32'h0000_0001, 4'hF, SLVERR, "0 rows");
    expect_register(GRID_SIZE, GRID_RESET, "after refused sizes");
    reg_write(GRID_SIZE, 32'h0100_0100, 4'hF, OKAY, "256 by 256");
    expect_register(GRID_SIZE, 32'h0100_0100, "256 by 256");
    phase = "configuration";
    allow_extra_results = 1'b1;
    run_config();
    expect_register_fields(GRID_SIZE, 32'h01FF_01FF, pending_shadow[GRID_SIZE[6:2]], "grid of the case");
    phase = "results";
    wait_results(expected_count);
  endtask

  task automatic run_backpressure_test();
    phase = "reset";
    power_on_reset();
    memory_gaps  = 1'b1;
    error_policy = ERRORS_RANDOM;
    ready_policy = READY_LOW;
    phase = "configuration";
    run_config(1'b1);

    // the first result waits long enough for the second to queue behind it
    phase = "results";
    wait (tvalid_wait_cycles > 20000);
    ready_run_end = core_cycle;
    ready_policy  = READY_RANDOM;
    wait_results(expected_count);
    error_policy = ERRORS_NONE;
    ready_policy = READY_HIGH;
    $display("%0d responses with SLVERR", error_events);
    finish_frames(error_events > 0);
  endtask

  // The long run (not one of the sign-off bench's twelve; 'make long-run' starts it).
  // The stream stays stalled until a word is offered and the frame store has seen no
  // read for stall_idle core cycles, which at full rate (one window every 19,459
  // cycles, with reads in every window) means that the engines have stopped. All
  // QUEUE_WORDS words of the queue and the result that the fit holds must then leave
  // within QUEUE_DRAIN_LIMIT cycles of the release; the fit's result is ready while the
  // queue's SRAM is read for the stream, and must follow the 260 in order. Every word
  // is compared with the model, and STATUS.BUSY must read 1 during the stall.
  task automatic run_queue_full_test();
    logic [31:0] value;
    int          stall_idle;
    longint      stall_cycles;
    longint      idle_cycles;
    longint      release_cycle;
    longint      drained_cycle;
    int          bursts_before;
    if (!$value$plusargs("stall_idle=%d", stall_idle)) stall_idle = QUEUE_STALL_IDLE;
    phase = "reset";
    power_on_reset();
    memory_gaps  = 1'b0;
    ready_policy = READY_LOW;
    phase = "configuration";
    run_config(1'b1);

    phase = "stall";
    while (!(m_axis_tvalid === 1'b1 && core_cycle - last_burst_cycle >= stall_idle)) @(posedge core_clk);
    bursts_before = bursts_accepted;
    read_status(value);
    if (value[0] !== 1'b1) fail($sformatf("STATUS.BUSY is 0 while results wait (STATUS %08h)", value));
    if (bursts_accepted != bursts_before) fail("a read was accepted while the engines should stand still");
    if (result_count != 0) fail($sformatf("%0d words taken while m_axis_tready was low", result_count));
    stall_cycles = tvalid_wait_cycles;
    idle_cycles  = core_cycle - last_burst_cycle;

    phase = "release";
    @(posedge core_clk);
    release_cycle = core_cycle;
    ready_policy  = READY_HIGH;
    while (result_count < QUEUE_WORDS + 1 && core_cycle - release_cycle < QUEUE_DRAIN_LIMIT) @(posedge core_clk);
    drained_cycle = core_cycle;
    $display("QUEUE words %0d drained_in %0d limit %0d stalled %0d idle %0d busy %0b",
             result_count, drained_cycle - release_cycle, QUEUE_DRAIN_LIMIT, stall_cycles, idle_cycles, value[0]);
    if (result_count < QUEUE_WORDS + 1) begin
      fail($sformatf("%0d words left within %0d core cycles of the release, want the queue's %0d and the fit's one",
                     result_count, QUEUE_DRAIN_LIMIT, QUEUE_WORDS));
      return;
    end

    phase = "results";
    finish_frames(1'b0);
    $display("longest interval between results %0d core cycles", max_result_interval);
  endtask

  // ===========================================================================
  // Registers run
  // ===========================================================================

  task automatic check_all_reset_values(input string what);
    logic [31:0] data;
    for (int address = 0; address < 256; address += 4) begin
      if (register_mapped(8'(address))) begin
        expect_register(8'(address), register_reset(8'(address)), what);
      end else begin
        reg_check(8'(address), SLVERR, 32'hFFFF_FFFF, 32'h0, what, data);
      end
    end
  endtask

  task automatic check_model(input logic [31:0] model [0:63], input string what);
    for (int address = 0; address < 256; address += 4) begin
      if (address == STATUS || address == MBIST_CTRL || address == MBIST_STATUS) continue;
      if (register_mapped(8'(address))) expect_register(8'(address), model[address / 4], what);
    end
  endtask

  // Each byte is set alone on a cleared register and then cleared alone, so every stored
  // bit is seen at 0 and 1 and every strobe keeps the other three bytes.
  task automatic check_register_bits(inout logic [31:0] model [0:63]);
    logic [31:0] value;
    logic [31:0] mask;
    logic [7:0]  address;
    for (int a = 0; a < 256; a += 4) begin
      address = 8'(a);
      if (!(address == CTRL || register_pending(address)) || address == GRID_SIZE) continue;
      mask  = register_mask(address);
      value = 32'h0;
      reg_write(address, 32'h0, 4'hF, OKAY, "bits cleared");
      expect_register(address, 32'h0, "bits cleared");
      for (int b = 0; b < 4; b++) begin
        value[8*b +: 8] = 8'hFF;
        reg_write(address, 32'hFFFF_FFFF, 4'(1 << b), OKAY, $sformatf("byte %0d set", b));
        expect_register(address, value & mask, $sformatf("byte %0d set", b));
      end
      for (int b = 0; b < 4; b++) begin
        value[8*b +: 8] = 8'h00;
        reg_write(address, 32'h0, 4'(1 << b), OKAY, $sformatf("byte %0d cleared", b));
        expect_register(address, value & mask, $sformatf("byte %0d cleared", b));
      end
      reg_write(address, 32'h5555_5555, 4'hF, OKAY, "odd bits");
      expect_register(address, 32'h5555_5555 & mask, "odd bits");
      reg_write(address, 32'hAAAA_AAAA, 4'hF, OKAY, "even bits");
      expect_register(address, 32'hAAAA_AAAA & mask, "even bits");
      model[a / 4] = 32'hAAAA_AAAA & mask;
    end

    // GRID_SIZE takes legal counts only
    foreach (GRID_PATTERNS[i]) begin
      reg_write(GRID_SIZE, GRID_PATTERNS[i], 4'hF, OKAY, "grid bits");
      expect_register(GRID_SIZE, GRID_PATTERNS[i], "grid bits");
    end
    model[GRID_SIZE[7:2]] = GRID_PATTERNS[$size(GRID_PATTERNS) - 1];
  endtask

  // AW, W and AR on one register. AR raised with AW and W is served first, and AR raised
  // one cycle later is accepted at the edge that accepts the write.
  task automatic collide(input logic [7:0] address, input logic [31:0] old_value, input logic [31:0] data,
                         input int read_delay, inout int same_cycle, inout int read_first);
    logic [31:0] read_data;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    bit          read_aborted;
    bit          write_aborted;
    fork
      axil_write(address, data, 4'hF, 0, write_response, write_aborted);
      axil_read(address, read_delay, $urandom_range(0, 2), read_data, read_response, read_aborted);
    join
    if (write_response !== OKAY || read_response !== OKAY) begin
      fail($sformatf("colliding access to %s: BRESP %b RRESP %b", register_name(address), write_response, read_response));
    end
    if (read_accept_time == write_accept_time) same_cycle++;
    if (read_accept_time < write_accept_time)  read_first++;
    if (read_data !== old_value) begin
      fail($sformatf("read of %s presented with a write returned %08h, want the old value %08h (new %08h, read accepted %0t, write %0t)",
                     register_name(address), read_data, old_value, data & register_mask(address), read_accept_time, write_accept_time));
    end
    note_register_write(address, data, 4'hF);
    if (read_accept_time == write_accept_time) begin
      expect_register(address, address == CTRL ? data & register_mask(CTRL) : pending_shadow[address[6:2]], "write accepted with a read");
    end
  endtask

  // A STATUS write at the accepting edge of a STATUS read
  task automatic collide_status(output logic [31:0] value, inout int same_edge);
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit         write_aborted;
    bit         read_aborted;
    fork
      axil_write(STATUS, $urandom, 4'hF, 0, write_response, write_aborted);
      axil_read(STATUS, 1, 0, value, read_response, read_aborted);
    join
    if (write_response !== OKAY || read_response !== OKAY) begin
      fail($sformatf("STATUS written and read together: BRESP %b RRESP %b, want OKAY", write_response, read_response));
    end
    if (read_accept_time == write_accept_time) same_edge++;
  endtask

  // ===========================================================================
  // Adoption edges
  // ===========================================================================

  // A STATUS read against a COMMIT write with ENABLE at 1, at read offsets -1 to 4. The
  // frame starts at the second core_clk edge after the COMMIT edge, and the next
  // s_axil_aclk edge, COMMIT_REPORT edges after the COMMIT edge, reports the adoption.
  task automatic sweep_adoption_edge(inout int on_report);
    int          offset;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] want;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          write_aborted;
    bit          read_aborted;
    for (int trial = 0; trial < 12; trial++) begin
      core_reset_at(random_offset());
      reg_write(CTRL, 32'h1, 4'hF, OKAY, "enable");
      fork
        axil_write(COMMIT, 32'h1, 4'hF, 0, write_response, write_aborted);
        axil_read(STATUS, trial % 6, 0, first, read_response, read_aborted);
      join
      if (write_response !== OKAY) fail($sformatf("COMMIT with ENABLE at 1 gave BRESP %b", write_response));
      offset = edges_after(write_accept_time, read_accept_time);
      if (offset < 1)                   want = 32'h0000_0000;
      else if (offset <= COMMIT_REPORT) want = 32'h0000_0002;
      else                              want = 32'h0001_0008;
      if ((first & 32'hFFFF_000E) !== want) begin
        fail($sformatf("STATUS read %0d edges after the COMMIT edge reads %08h, want %08h in bits FFFF000E", offset, first, want));
      end
      read_status(second);
      want = (offset <= COMMIT_REPORT) ? 32'h0001_0008 : 32'h0001_0000;
      if ((second & 32'hFFFF_000E) !== want) begin
        fail($sformatf("STATUS after a read %0d edges after the COMMIT edge reads %08h, want %08h in bits FFFF000E", offset, second, want));
      end
      if (offset == COMMIT_REPORT) on_report++;
    end
  endtask

  // Frame A of three windows without pixels starts on a trigger, and its set is committed
  // again as set B while A is still being issued. B starts at the core_clk edge after A
  // has issued its last window, a fixed number of cycles after A starts. Trigger 0 writes
  // COMMIT with ENABLE at 1, and A starts at the second core_clk edge after the COMMIT
  // edge. Trigger 1 writes ENABLE with COMMIT at 1, and A starts at the first. The anchor
  // is the trigger's accepting edge.
  task automatic start_frame_pair(input int trigger, input logic [31:0] seed_value, output realtime anchor);
    logic [1:0] response;
    bit         aborted;
    core_reset_at(random_offset());
    reg_write(GRID_SIZE, 32'h0001_0003, 4'hF, OKAY, "three windows");
    reg_write(SEED, seed_value, 4'hF, OKAY, "seed");
    if (trigger == 0) reg_write(CTRL, 32'h1, 4'hF, OKAY, "enable");
    else              reg_write(COMMIT, 32'h1, 4'hF, OKAY, "commit of set A");
    axil_write(trigger == 0 ? COMMIT : CTRL, 32'h1, 4'hF, 0, response, aborted);
    anchor = write_accept_time;
    if (response !== OKAY) fail($sformatf("trigger %0d of frame A gave BRESP %b", trigger, response));
    axil_write(COMMIT, 32'h1, 4'hF, 0, response, aborted);
    if (response !== OKAY) fail($sformatf("commit of set B gave BRESP %b", response));
  endtask

  // STATUS reads every third edge, at each of the three phases in turn, find the
  // edge that reports the adoption of B as the last at which FRAME_COUNT still reads 1.
  // The reads start a few edges before the estimate, once there is one. Each trial also
  // writes START while B waits and A is issued, which must be refused.
  task automatic find_report_edge(input int trigger, input int estimate, output int report, inout int refusals,
                                  inout int latest_start);
    realtime     anchor;
    int          last_before;
    int          first_after;
    int          offset;
    longint      deadline;
    logic [31:0] value;
    logic [1:0]  response;
    bit          aborted;
    last_before = -1;
    first_after = 1 << 20;
    for (int shift = 0; shift < 3; shift++) begin
      start_frame_pair(trigger, $urandom, anchor);
      axil_write(MBIST_CTRL, 32'h1, 4'hF, 0, response, aborted);
      if (response !== SLVERR) fail($sformatf("START while set B waits with ENABLE at 1 gave BRESP %b, want SLVERR", response));
      else                     refusals++;
      offset = edges_after(anchor, write_accept_time);
      if (offset > latest_start) latest_start = offset;
      if (last_before > 0) estimate = last_before;
      offset  = edges_after(anchor, $realtime) + 3;
      if (estimate - 6 > offset) offset = estimate - 6;
      offset += (shift + 3 - offset % 3) % 3;
      wait_for_edge(anchor, offset, 2, "STATUS reads");
      value    = 32'h0;
      deadline = core_cycle + 20000;
      while (value[31:16] != 16'd2 && core_cycle < deadline) begin
        axil_read(STATUS, 0, 0, value, response, aborted);
        offset = edges_after(anchor, read_accept_time);
        if (value[31:16] == 16'd1 && offset > last_before) last_before = offset;
        if (value[31:16] == 16'd2 && offset < first_after) first_after = offset;
      end
      if (value[31:16] != 16'd2) fail($sformatf("set B not adopted after frame A (FRAME_COUNT %0d)", value[31:16]));
      expect_register(MBIST_CTRL, 32'h0, "after START refused while B waited");
      expect_register(MBIST_STATUS, 32'h0, "after START refused while B waited");
    end
    if (first_after != last_before + 1) begin
      fail($sformatf("trigger %0d: FRAME_COUNT last read 1 at edge %0d and first read 2 at edge %0d", trigger, last_before, first_after));
    end
    report = last_before;
  endtask

  // One write at an edge near the start of B. Kind 0 clears ENABLE, kind 1 writes COMMIT and
  // kind 2 writes SEED. For kinds 1 and 2 a STATUS read lands on the report edge. started
  // tells whether B started before ENABLE was set again.
  task automatic probe_frame_start(input int trigger, input int report, input int kind, input int offset,
                                   output bit started, inout int landed, inout int status_on_report);
    realtime     anchor;
    logic [31:0] seed_value;
    logic [31:0] value;
    logic [31:0] status_value;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          write_aborted;
    bit          read_aborted;
    longint      deadline;
    string       what;
    seed_value = $urandom;
    start_frame_pair(trigger, seed_value, anchor);
    read_status(value);
    case (kind)
      0:       what = "ENABLE cleared";
      1:       what = "COMMIT written";
      default: what = "SEED written";
    endcase
    fork
      begin
        wait_for_edge(anchor, offset, 3, what);
        case (kind)
          0:       axil_write(CTRL, 32'h0, 4'hF, 0, write_response, write_aborted);
          1:       axil_write(COMMIT, 32'h1, 4'hF, 0, write_response, write_aborted);
          default: axil_write(SEED, ~seed_value, 4'hF, 0, write_response, write_aborted);
        endcase
      end
      if (kind != 0) begin
        wait_for_edge(anchor, report, 2, "STATUS read");
        axil_read(STATUS, 0, 0, status_value, read_response, read_aborted);
      end
    join
    if (edges_after(anchor, write_accept_time) != offset) begin
      fail($sformatf("%s at edge %0d after the trigger, want %0d", what, edges_after(anchor, write_accept_time), offset));
    end else begin
      landed++;
    end
    if (write_response !== (kind == 2 ? SLVERR : OKAY)) fail($sformatf("%s at edge %0d gave BRESP %b", what, offset, write_response));
    if (kind != 0) begin
      if (edges_after(anchor, read_accept_time) != report) begin
        fail($sformatf("STATUS read at edge %0d after the trigger, want %0d", edges_after(anchor, read_accept_time), report));
      end else if ((status_value & 32'hFFFF_000E) !== 32'h0001_0002) begin
        fail($sformatf("STATUS read at the edge reporting set B reads %08h, want 00010002 in bits FFFF000E", status_value));
      end else begin
        status_on_report++;
      end
    end

    // outcome four edges after the report edge
    wait_for_edge(anchor, report + 4, 0, "outcome");
    read_status(value);
    started = (value[31:16] == 16'd2);
    if (!started && value[31:16] != 16'd1) fail($sformatf("FRAME_COUNT %0d after %s, want 1 or 2", value[31:16], what));
    if (!started && kind != 0) fail($sformatf("set B did not start after %s at edge %0d", what, offset));
    expect_register(COMMIT, started ? 32'h0 : 32'h1, $sformatf("after %s at edge %0d", what, offset));
    if (kind == 2) expect_register(SEED, seed_value, "SEED refused during the adoption");
    if (kind == 0) begin
      reg_write(CTRL, 32'h1, 4'hF, OKAY, "enable again");
      deadline = core_cycle + 200;
      while (value[31:16] != 16'd2 && core_cycle < deadline) read_status(value);
    end
    core_cycles(100);
    expect_register_fields(STATUS, 32'hFFFF_000E, 32'h0002_0000, $sformatf("set B adopted once after %s", what));
    expect_register(COMMIT, 32'h0, $sformatf("set B adopted once after %s", what));
  endtask

  task automatic run_frame_start_edges();
    int    report [2];
    int    trigger;
    int    start;
    int    refusals;
    int    latest_start;
    int    on_report;
    int    clears;
    int    commits;
    int    pending_writes;
    int    neighbours;
    bit    started;
    bit    first_outcome;
    string outcome;

    refusals       = 0;
    latest_start   = 0;
    on_report      = 0;
    clears         = 0;
    commits        = 0;
    pending_writes = 0;
    neighbours     = 0;
    find_report_edge(0, 0, report[0], refusals, latest_start);
    find_report_edge(1, report[0], report[1], refusals, latest_start);

    // B starts at an s_axil_aclk edge after exactly one of the two triggers
    if (report[0] == report[1] + 1) begin
      trigger = 0;
    end else begin
      trigger = 1;
      if (report[0] != report[1]) fail($sformatf("set B reported %0d and %0d edges after triggers 0 and 1", report[0], report[1]));
    end
    start = report[trigger] - 1;
    $display("frame start edge: set B reported %0d and %0d edges after triggers 0 and 1, so it starts at edge %0d after trigger %0d",
             report[0], report[1], start, trigger);
    if (latest_start >= report[1] - 1) fail($sformatf("START written at edge %0d, after set B had started", latest_start));
    $display("start refused: %0d START writes refused while frame A was issued and set B waited with ENABLE at 1", refusals);
    if (refusals == 0) fail("no START written while a set waited with ENABLE at 1");

    // ENABLE cleared at the start edge: either outcome, the same every time
    for (int i = 0; i < 3; i++) begin
      probe_frame_start(trigger, report[trigger], 0, start, started, clears, on_report);
      if (i == 0) first_outcome = started;
      else if (started != first_outcome) fail("ENABLE cleared at the start edge gave both outcomes");
    end
    if (first_outcome) outcome = "started and was adopted once";
    else               outcome = "waited and started after ENABLE was set again";
    $display("enable at start: ENABLE cleared %0d times at the edge where set B starts, and B %s each time", clears, outcome);
    if (clears == 0) fail("ENABLE never cleared at the edge where a frame starts");
    probe_frame_start(trigger, report[trigger], 0, start - 1, started, neighbours, on_report);
    if (started) fail("set B started although ENABLE was cleared one edge before its start");
    probe_frame_start(trigger, report[trigger], 0, start + 1, started, neighbours, on_report);
    if (!started) fail("set B waited although ENABLE was cleared one edge after its start");

    // COMMIT while committed at the start edge, and SEED at the start and report edges
    for (int i = 0; i < 2; i++) probe_frame_start(trigger, report[trigger], 1, start, started, commits, on_report);
    probe_frame_start(trigger, report[trigger], 2, start, started, pending_writes, on_report);
    probe_frame_start(trigger, report[trigger], 2, start + 1, started, pending_writes, on_report);
    $display("commit at start: %0d COMMIT writes with COMMIT at 1 at the edge where set B starts, set adopted once", commits);
    $display("pending during adoption: %0d SEED writes refused at the start and report edges of set B, SEED kept", pending_writes);
    $display("report edge: %0d STATUS reads at the edge that reports set B", on_report);
    if (commits == 0) fail("no COMMIT written at the edge where a frame starts");
    if (pending_writes == 0) fail("no pending write during an adoption");
    if (on_report == 0) fail("no STATUS read at the edge that reports set B");
  endtask

  task automatic run_registers_test();
    logic [31:0] model [0:63];
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] seed_value;
    logic [3:0]  strobe;
    logic [7:0]  address;
    int          same_cycle;
    int          read_first;
    int          status_collisions;
    int          status_on_report;
    int          zero_data_writes;
    logic [1:0]  response;
    bit          aborted;

    phase = "reset values";
    power_on_reset();
    check_all_reset_values("reset value");

    // read, write and strobes
    phase = "read and write";
    for (int i = 0; i < 64; i++) model[i] = register_reset(8'(4 * i));
    for (int pass = 0; pass < 3; pass++) begin
      for (int a = 0; a < 256; a += 4) begin
        address = 8'(a);
        if (!(address == CTRL || register_pending(address))) continue;
        data   = (address == GRID_SIZE) ? random_grid() : $urandom;
        strobe = (pass == 0 || address == GRID_SIZE) ? 4'hF : 4'($urandom);
        reg_write(address, data, strobe, OKAY, "read and write");
        model[a / 4] = strobe_merge(model[a / 4], data, strobe) & register_mask(address);
        expect_register(address, model[a / 4], "read back");
      end
    end

    // every stored bit
    phase = "register bits";
    check_register_bits(model);

    // unmapped addresses
    phase = "unmapped";
    for (int a = 0; a < 256; a += 4) begin
      if (register_mapped(8'(a))) continue;
      reg_write(8'(a), $urandom, 4'hF, SLVERR, "unmapped write");
    end
    check_model(model, "after unmapped writes");

    // grid limits
    phase = "grid limits";
    value = model[GRID_SIZE[7:2]];
    reg_write(GRID_SIZE, 32'h0001_0101, 4'hF, SLVERR, "257 columns");
    reg_write(GRID_SIZE, 32'h0001_0000, 4'hF, SLVERR, "0 columns");
    reg_write(GRID_SIZE, 32'h0101_0001, 4'hF, SLVERR, "257 rows");
    reg_write(GRID_SIZE, 32'h0000_0001, 4'hF, SLVERR, "0 rows");
    reg_write(GRID_SIZE, 32'h01FF_01FF, 4'hF, SLVERR, "511 by 511");
    expect_register(GRID_SIZE, value, "after refused sizes");
    reg_write(GRID_SIZE, 32'h0100_0100, 4'hF, OKAY, "256 by 256");
    expect_register(GRID_SIZE, 32'h0100_0100, "256 by 256");

    // the limits apply to the value after the byte strobes
    reg_write(GRID_SIZE, 32'h0000_0000, 4'b0001, OKAY, "256 columns kept by bit 8");
    expect_register(GRID_SIZE, 32'h0100_0100, "byte 0 of 256 columns");
    reg_write(GRID_SIZE, 32'h0000_0000, 4'b0010, SLVERR, "byte 1 leaving 0 columns");
    reg_write(GRID_SIZE, 32'h0000_0000, 4'b1000, SLVERR, "byte 3 leaving 0 rows");
    reg_write(GRID_SIZE, 32'h0000_0020, 4'b0001, SLVERR, "byte 0 leaving 288 columns");
    reg_write(GRID_SIZE, 32'h0005_0000, 4'b0100, SLVERR, "byte 2 leaving 261 rows");
    expect_register(GRID_SIZE, 32'h0100_0100, "after refused byte writes");
    reg_write(GRID_SIZE, 32'h0005_0000, 4'b1100, OKAY, "bytes 2 and 3 to 5 rows");
    reg_write(GRID_SIZE, 32'h0000_0020, 4'b0011, OKAY, "bytes 0 and 1 to 32 columns");
    expect_register(GRID_SIZE, 32'h0005_0020, "after byte writes");
    model[GRID_SIZE[7:2]] = 32'h0005_0020;

    // read-only registers
    phase = "read-only";
    for (int i = 0; i < 4; i++) begin
      reg_write(LANES_REG, $urandom, 4'($urandom), OKAY, "read-only");
      reg_write(STATUS, $urandom, 4'($urandom), OKAY, "read-only");
      reg_write(MBIST_STATUS, $urandom, 4'($urandom), OKAY, "read-only");
    end

    // strobe 0 on byte 0 leaves COMMIT and MBIST_CTRL alone
    phase = "strobes on commands";
    reg_write(COMMIT, 32'hFFFF_FFFF, 4'b1110, OKAY, "COMMIT without byte 0");
    reg_write(MBIST_CTRL, 32'hFFFF_FFFF, 4'b1110, OKAY, "MBIST_CTRL without byte 0");
    expect_register(COMMIT, 32'h0, "COMMIT after a write without byte 0");
    expect_register(MBIST_CTRL, 32'h0, "MBIST_CTRL after a write without byte 0");
    expect_register(MBIST_STATUS, 32'h0, "MBIST_STATUS after a write without byte 0");
    expect_register(LANES_REG, 32'(LANES), "LANES after writes");
    expect_register(STATUS, 32'h0, "STATUS after writes");
    expect_register(MBIST_STATUS, 32'h0, "MBIST_STATUS after writes");
    check_model(model, "after read-only writes");

    // byte 0 written with bit 0 at 0, while ENABLE is 1 so that a commit would start a frame
    phase = "zero data on commands";
    zero_data_writes = 0;
    reg_write(CTRL, 32'h1, 4'hF, OKAY, "enable");
    for (int i = 0; i < 2; i++) begin
      reg_write(COMMIT, 32'hFFFF_FFFE, 4'hF, OKAY, "COMMIT with bit 0 at 0");
      reg_write(MBIST_CTRL, 32'hFFFF_FFFE, 4'hF, OKAY, "MBIST_CTRL with bit 0 at 0");
      zero_data_writes += 2;
    end
    expect_register(COMMIT, 32'h0, "COMMIT after writes with bit 0 at 0");
    expect_register(MBIST_CTRL, 32'h0, "MBIST_CTRL after writes with bit 0 at 0");
    expect_register(MBIST_STATUS, 32'h0, "MBIST_STATUS after writes with bit 0 at 0");
    expect_register(STATUS, 32'h0, "no frame after writes with bit 0 at 0");
    reg_write(CTRL, model[CTRL[7:2]], 4'hF, OKAY, "CTRL restored");

    // a reset of minimum length restores every value
    phase = "reset after writes";
    core_reset_at(random_offset());
    check_all_reset_values("after reset");

    // pending set refused while a commit waits
    phase = "commit";
    seed_value = $urandom;
    reg_write(SEED, seed_value, 4'hF, OKAY, "seed");
    reg_write(COMMIT, 32'h1, 4'hF, OKAY, "commit with ENABLE 0");
    expect_register(COMMIT, 32'h1, "committed, not adopted");
    expect_register(STATUS, 32'h2, "pending");
    for (int a = 8'h40; a <= 8'h7C; a += 4) begin
      data = (a == GRID_SIZE) ? random_grid() : $urandom;
      reg_write(8'(a), data, 4'hF, SLVERR, "pending write while committed");
      expect_register(8'(a), a == SEED ? seed_value : register_reset(8'(a)), "after refused write");
    end
    reg_write(CTRL, 32'h0, 4'hF, OKAY, "CTRL while committed");

    // a second commit while one waits has no effect
    axil_write(COMMIT, 32'h1, 4'hF, -1, response, aborted);
    if (response !== OKAY) fail($sformatf("second COMMIT while committed gave BRESP %b, want OKAY", response));
    expect_register(COMMIT, 32'h1, "after a second commit");
    reg_write(COMMIT, 32'hFFFF_FFFE, 4'hF, OKAY, "COMMIT with bit 0 at 0 while committed");
    expect_register(COMMIT, 32'h1, "COMMIT kept by a write with bit 0 at 0");
    zero_data_writes++;
    $display("zero data on commands: %0d writes to COMMIT and MBIST_CTRL with bit 0 at 0, OKAY and no action", zero_data_writes);
    if (zero_data_writes == 0) fail("no command written with bit 0 at 0");

    // adoption of a frame with no pixel inside: one result, the seed velocity
    phase = "adoption";
    for (int i = 0; i < EXPECTED_WORDS; i++) expected_words[i] = 64'h0;
    expected_count    = 1;
    expected_words[1] = {32'h0, seed_value};
    reg_write(CTRL, 32'h1, 4'hF, OKAY, "enable");
    poll_commit_clear();
    status_collisions = 0;
    collide_status(value, status_collisions);
    if ((value & 32'hFFFF_000B) !== 32'h0001_0009) begin
      fail($sformatf("STATUS read with a STATUS write after adoption reads %08h, want 00010009 in bits FFFF000B", value));
    end
    expect_register_fields(STATUS, 32'hFFFF_000B, 32'h0001_0001, "ADOPTED cleared by read");

    // collisions and pending writes while the frame runs; neither may reach the active set
    phase = "collisions";
    same_cycle = 0;
    read_first = 0;
    for (int i = 0; i < 24; i++) begin
      address = 8'h40 + 8'(4 * $urandom_range(0, 15));
      data    = (address == GRID_SIZE) ? random_grid() : $urandom;
      collide(address, pending_shadow[address[6:2]], data, i % 2, same_cycle, read_first);
    end
    for (int i = 0; i < 4; i++) begin
      reg_read(CTRL, value, OKAY, "ctrl");
      collide(CTRL, value, 32'(i % 2 == 0 ? 0 : 1), i % 2, same_cycle, read_first);
    end
    reg_write(CTRL, 32'h1, 4'hF, OKAY, "enable");
    $display("collisions: %0d read and write accepted together, %0d read first", same_cycle, read_first);
    if (same_cycle == 0) fail("no read and write of one register accepted at the same edge");
    if (read_first == 0) fail("no read accepted one edge before a write of its register");

    phase = "zero frame";
    wait_results(1);
    core_cycles(200);
    value = 32'h1;
    for (int i = 0; i < 16 && value[0] !== 1'b0; i++) read_status(value);
    if (value[0] !== 1'b0) fail($sformatf("STATUS.BUSY still 1 after the result (STATUS %08h)", value));
    if (value[31:16] !== 16'h1) fail($sformatf("FRAME_COUNT %0d after two commits of one set", value[31:16]));

    // adoption against back-to-back STATUS reads at every offset
    phase = "adoption sweep";
    for (int offset = 0; offset < 12; offset++) begin
      logic [1:0] response;
      bit         aborted;
      core_reset_at(random_offset());
      status_adopted_reads = 0;
      seed_value = $urandom;
      reg_write(SEED, seed_value, 4'hF, OKAY, "seed");
      if (offset % 2 == 0) reg_write(CTRL, 32'h1, 4'hF, OKAY, "enable first");
      reg_write(COMMIT, 32'h1, 4'hF, OKAY, "commit");
      if (offset % 2 == 1) reg_write(CTRL, 32'h1, 4'hF, OKAY, "enable after commit");
      repeat (offset % 6) @(posedge s_axil_aclk);
      value = 32'h0;
      for (int i = 0; i < 40 && value[31:16] == 16'h0; i++) begin
        axil_read(STATUS, offset / 6, 0, value, response, aborted);
      end
      read_status(value);
      if (value[31:16] !== 16'h1) fail($sformatf("FRAME_COUNT %0d after one commit", value[31:16]));
      if (status_adopted_reads != 1) fail($sformatf("ADOPTED read as 1 in %0d reads after one adoption", status_adopted_reads));
      expect_register(COMMIT, 32'h0, "commit after adoption");
    end

    // STATUS read against the adoption of a set committed with ENABLE at 1
    phase = "adoption edge";
    status_on_report = 0;
    sweep_adoption_edge(status_on_report);
    $display("adoption edge: %0d of 12 STATUS reads accepted at the edge that reports the adoption", status_on_report);
    if (status_on_report == 0) fail("no STATUS read accepted at the edge that reports an adoption");

    // accesses at the edge where a waiting set starts, and at the edge that reports it
    phase = "frame start edge";
    run_frame_start_edges();

    // READ_ERROR: each isolated error response is seen by exactly one STATUS read
    phase = "read error";
    core_reset_at(0.37);
    load_case(case_name);
    run_config(1'b1);
    status_error_reads = 0;
    error_events       = 0;
    last_error_cycle   = core_cycle;
    error_policy       = ERRORS_ISOLATED;
    // every other read meets a STATUS write, which must not change how the bit clears
    begin
      longint deadline;
      int     reads;
      reads    = 0;
      deadline = core_cycle + 30000;
      while (core_cycle < deadline && error_events < 12) begin
        if (reads % 2 == 1) collide_status(value, status_collisions);
        else                read_status(value);
        reads++;
      end
      error_policy = ERRORS_NONE;
      deadline = core_cycle + 400;
      while (core_cycle < deadline) read_status(value);
    end
    $display("%0d isolated SLVERR beats, %0d STATUS reads with bit 2 set", error_events, status_error_reads);
    $display("status collisions: %0d STATUS writes accepted at the edge of a STATUS read", status_collisions);
    if (status_collisions == 0) fail("no STATUS write accepted at the edge of a STATUS read");
    if (error_events < 3) fail($sformatf("only %0d read response errors could be injected", error_events));
    if (status_error_reads != error_events) begin
      fail($sformatf("READ_ERROR read as 1 %0d times for %0d isolated errors", status_error_reads, error_events));
    end

    phase = "final reset";
    core_reset_at(0.81);
    check_all_reset_values("final reset");
  endtask

  // ===========================================================================
  // Resets run
  // ===========================================================================

  task automatic run_resets_test();
    logic [31:0] seed_value;
    logic [31:0] value;
    int          response_waits;
    int          address_waits;

    // random start: inputs toggle with both resets high
    phase = "random start";
    core_rst_n = 1'b1;
    pix_rst_n  = 1'b1;
    wait (clocks_ready);
    repeat ($urandom_range(20, 60)) begin
      @(posedge core_clk);
      #(core_drive_ns);
      s_axil_awvalid = 1'($urandom);
      s_axil_awaddr  = 8'($urandom);
      s_axil_wvalid  = 1'($urandom);
      s_axil_wdata   = $urandom;
      s_axil_wstrb   = 4'($urandom);
      s_axil_bready  = 1'($urandom);
      s_axil_arvalid = 1'($urandom);
      s_axil_araddr  = 8'($urandom);
      s_axil_rready  = 1'($urandom);
    end
    #(0.01 * $urandom_range(5, 70) * core_period_ns);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_rready  = 1'b0;
    phase = "both resets from random start";
    both_resets_now();
    expect_register(STATUS, 32'h0, "first access after the first reset");
    check_all_reset_values("after the first reset");

    // core reset alone at every phase of the core_clk to axil_clk relation
    for (int i = 0; i < 8; i++) begin
      logic [31:0] data;
      logic [1:0]  response;
      bit          aborted;
      phase = $sformatf("core reset at phase %0d of the AXI4-Lite cycle", i);
      seed_value = $urandom;
      reg_write(SEED, seed_value, 4'hF, OKAY, "seed before reset");
      fork
        begin
          if (i % 2 == 0) axil_read(SEED, -1, -1, data, response, aborted);
          else            axil_write(SEED, $urandom, 4'hF, -1, response, aborted);
        end
        begin
          @(posedge s_axil_aclk);
          #((0.03 + 0.25 * i) * core_period_ns);
          core_reset_now();
        end
      join
      if (i % 4 == 3) begin
        reg_write(SEED, seed_value, 4'hF, OKAY, "first access after reset");
        expect_register(SEED, seed_value, "written in the first cycle");
      end else begin
        expect_register(SEED, 32'h0, "first access after reset");
      end
    end

    // core reset while a write response waits with BREADY low, at four points of the cycle
    response_waits = 0;
    for (int i = 0; i < 4; i++) begin
      logic [1:0] response;
      bit         aborted;
      phase = $sformatf("core reset with a write response waiting %0d", i);
      seed_value = $urandom;
      reg_write(SEED, seed_value, 4'hF, OKAY, "seed before reset");
      write_response_delay = AXIL_TIMEOUT / 2;
      fork
        axil_write(SEED, ~seed_value, 4'hF, -1, response, aborted);
        begin
          do @(posedge s_axil_aclk); while (s_axil_bvalid !== 1'b1);
          #((0.03 + 0.5 * i) * core_period_ns);
          if (s_axil_bvalid === 1'b1 && s_axil_bready === 1'b0) response_waits++;
          core_reset_now_checked();
        end
      join
      write_response_delay = -1;
      if (!aborted) fail("a write whose response waited was not ended by the reset");
      expect_register(SEED, 32'h0, "both writes before the reset");
    end
    $display("reset with response waiting: %0d core resets with BVALID high and BREADY low", response_waits);
    if (response_waits == 0) fail("no core reset met a waiting write response");

    // core reset while the fetch holds an address that the frame store does not take
    address_waits = 0;
    for (int i = 0; i < 3; i++) begin
      int accepted;
      phase = $sformatf("core reset with a read address waiting %0d", i);
      address_hold = 1'b1;
      run_config(1'b1);
      while (arvalid_wait_cycles <= 2 + 8 * i) @(posedge core_clk);
      #(0.01 * $urandom_range(5, 95) * core_period_ns);
      if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b0) address_waits++;
      accepted = bursts_accepted;
      core_reset_now_checked();
      address_hold = 1'b0;
      expect_register(STATUS, 32'h0, "first access after reset with an address waiting");
      core_cycles(100);
      if (bursts_accepted != accepted) fail("a read address was taken after the reset with no set committed");
    end
    $display("reset with address waiting: %0d core resets with m_axi_arvalid high and m_axi_arready low", address_waits);
    if (address_waits == 0) fail("no core reset met a waiting read address");

    // pix reset alone at several phases of pix_clk
    reg_write(SEED, seed_value, 4'hF, OKAY, "seed");
    for (int i = 0; i < 5; i++) begin
      phase = $sformatf("pix reset %0d alone", i);
      @(posedge pix_clk);
      #(0.3 + 1.85 * i);
      pix_reset_now();
      expect_register(SEED, seed_value, "first access after pix reset");
    end

    // core reset during tile fetch
    phase = "core reset during tile fetch";
    run_config(1'b1);
    begin
      int target;
      target = bursts_accepted + 20 + $urandom_range(0, 40);
      wait (bursts_accepted >= target && burst_count > 0);
    end
    #(0.01 * $urandom_range(5, 95) * core_period_ns);
    core_reset_now();
    expect_register(STATUS, 32'h0, "first access after reset in fetch");
    if (burst_count != 0) fail("frame store kept reads across the reset");

    // core reset while a result waits on the stream
    phase = "core reset during result output";
    ready_policy = READY_LOW;
    run_config(1'b1);
    wait (tvalid_wait_cycles > 4);
    #(0.01 * $urandom_range(5, 95) * core_period_ns);
    core_reset_now();
    ready_policy = READY_HIGH;
    expect_register(COMMIT, 32'h0, "first access after reset in output");
    core_cycles(300);
    expect_register(STATUS, 32'h0, "no frame after the reset");

    // pix resets while the core runs a full frame
    phase = "pix resets during a frame";
    run_config(1'b1);
    for (int i = 0; i < 4; i++) begin
      core_cycles($urandom_range(500, 6000));
      @(posedge pix_clk);
      #(0.2 + 2.0 * i + 0.001 * $urandom_range(0, 1000));
      pix_reset_now();
      read_status(value);
    end
    finish_frames(1'b0);

    // both resets together in mid-traffic
    phase = "both resets during tile fetch";
    core_reset_at(0.5);
    run_config(1'b1);
    begin
      int target;
      target = bursts_accepted + 10;
      wait (bursts_accepted >= target && burst_count > 0);
    end
    #(0.01 * $urandom_range(5, 95) * core_period_ns);
    both_resets_now();
    expect_register(STATUS, 32'h0, "first access after both resets");

    // a full frame after all resets
    phase = "frame after resets";
    run_config();
    finish_frames(1'b0);
  endtask

  // ===========================================================================
  // BIST run
  // ===========================================================================

  task automatic check_pending_set(input string what);
    for (int a = 8'h40; a <= 8'h7C; a += 4) expect_register(8'(a), pending_shadow[a[6:2]], what);
  endtask

  // A memory test starts at the anchor edge, and the case's set is committed with ENABLE at 1
  // while it runs. The set starts at the core_clk edge after START reads 0, and the next
  // s_axil_aclk edge reports the adoption.
  task automatic start_test_with_set(output realtime anchor);
    logic [1:0] response;
    bit         aborted;
    core_reset_at(random_offset());
    axil_write(MBIST_CTRL, 32'h1, 4'hF, 0, response, aborted);
    anchor = write_accept_time;
    if (response !== OKAY) fail($sformatf("START gave BRESP %b", response));
    run_config(1'b1);
  endtask

  // STATUS reads every third edge, at each of the three phases in turn, find the edge
  // that reports the adoption after the test as the last at which FRAME_COUNT reads 0. The
  // second and third trials start reading a few edges before the first one's result.
  task automatic find_test_report_edge(output int report, inout int zero_data_writes);
    realtime     anchor;
    int          last_before;
    int          first_after;
    int          offset;
    longint      deadline;
    logic [31:0] value;
    logic [1:0]  response;
    bit          aborted;
    last_before = -1;
    first_after = 1 << 20;
    for (int shift = 0; shift < 3; shift++) begin
      start_test_with_set(anchor);
      if (shift == 0) begin
        axil_write(MBIST_CTRL, 32'hFFFF_FFFE, 4'hF, 0, response, aborted);
        if (response !== OKAY) fail($sformatf("MBIST_CTRL with bit 0 at 0 during the test gave BRESP %b", response));
        expect_register(MBIST_CTRL, 32'h1, "test kept by a write with bit 0 at 0");
        zero_data_writes++;
      end
      offset  = edges_after(anchor, $realtime) + 3;
      if (last_before - 6 > offset) offset = last_before - 6;
      offset += (shift + 3 - offset % 3) % 3;
      wait_for_edge(anchor, offset, 2, "STATUS reads");
      value    = 32'h0;
      deadline = core_cycle + 8000;
      while (value[31:16] == 16'd0 && core_cycle < deadline) begin
        axil_read(STATUS, 0, 0, value, response, aborted);
        offset = edges_after(anchor, read_accept_time);
        if (value[31:16] == 16'd0 && offset > last_before) last_before = offset;
        if (value[31:16] == 16'd1 && offset < first_after) first_after = offset;
      end
      if (value[31:16] != 16'd1) fail($sformatf("set not adopted after the memory test (FRAME_COUNT %0d)", value[31:16]));
    end
    if (first_after != last_before + 1) begin
      fail($sformatf("FRAME_COUNT last read 0 at edge %0d and first read 1 at edge %0d", last_before, first_after));
    end
    report = last_before;
  endtask

  // One write at the report edge, with one read at read_offset. Kind 0 writes COMMIT, kind 1
  // writes PREV1 and kind 2 writes START.
  task automatic probe_test_end(input int report, input int kind, input logic [7:0] read_address, input int read_offset,
                                output logic [31:0] read_value, inout int landed);
    realtime     anchor;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          write_aborted;
    bit          read_aborted;
    logic [7:0]  address;
    logic [31:0] data;
    case (kind)
      0:       begin address = COMMIT;     data = 32'h1;         end
      1:       begin address = PREV1;      data = 32'h000F_0000; end
      default: begin address = MBIST_CTRL; data = 32'h1;         end
    endcase
    start_test_with_set(anchor);
    fork
      begin
        wait_for_edge(anchor, report, 3, register_name(address));
        axil_write(address, data, 4'hF, 0, write_response, write_aborted);
      end
      begin
        wait_for_edge(anchor, read_offset, 2, register_name(read_address));
        axil_read(read_address, 0, 0, read_value, read_response, read_aborted);
      end
    join
    if (edges_after(anchor, write_accept_time) != report || edges_after(anchor, read_accept_time) != read_offset) begin
      fail($sformatf("%s written at edge %0d and %s read at edge %0d, want %0d and %0d", register_name(address),
                     edges_after(anchor, write_accept_time), register_name(read_address),
                     edges_after(anchor, read_accept_time), report, read_offset));
    end else begin
      landed++;
    end
    if (write_response !== (kind == 0 ? OKAY : SLVERR)) begin
      fail($sformatf("%s written at the report edge gave BRESP %b", register_name(address), write_response));
    end
  endtask

  task automatic run_test_end_edges();
    int          report;
    int          commits;
    int          pending_writes;
    int          starts;
    int          zero_data_writes;
    int          target;
    longint      deadline;
    logic [31:0] value;
    logic [31:0] prev_value;
    logic [1:0]  response;
    bit          aborted;

    commits          = 0;
    pending_writes   = 0;
    starts           = 0;
    zero_data_writes = 0;
    find_test_report_edge(report, zero_data_writes);
    $display("test end edge: the set committed during the test is reported %0d edges after START", report);

    // COMMIT at the report edge commits the same set again
    probe_test_end(report, 0, COMMIT, report + 1, value, commits);
    if (value !== 32'h1) fail($sformatf("COMMIT reads %08h one edge after a commit at the report edge, want 1", value));
    value    = 32'h0;
    deadline = core_cycle + 4000;
    while (value[31:16] != 16'd2 && core_cycle < deadline) read_status(value);
    if (value[31:16] != 16'd2) fail($sformatf("no second frame after a commit at the report edge (FRAME_COUNT %0d)", value[31:16]));
    expect_register(COMMIT, 32'h0, "after the second adoption");
    check_pending_set("second frame");
    $display("commit at report: %0d COMMIT writes at the edge that reports an adoption, OKAY, COMMIT kept at 1 and a second frame", commits);

    // a pending write at the report edge is refused and the fetch follows the committed set
    prev_value = pending_shadow[PREV1[6:2]];
    probe_test_end(report, 1, STATUS, report, value, pending_writes);
    if ((value & 32'hFFFF_000E) !== 32'h0000_0002) begin
      fail($sformatf("STATUS read at the report edge reads %08h, want 00000002 in bits FFFF000E", value));
    end
    expect_register(PREV1, prev_value, "PREV1 refused at the report edge");
    expect_register_fields(STATUS, 32'hFFFF_0002, 32'h0001_0000, "after a refused write at the report edge");
    target = bursts_accepted + 16;
    deadline = core_cycle + 4000;
    while (bursts_accepted < target && core_cycle < deadline) core_cycles(16);
    if (bursts_accepted < target) fail("the frame adopted after the test fetched fewer than 16 bursts");
    $display("pending at report: %0d PREV1 writes refused at the edge that reports an adoption, set adopted whole", pending_writes);

    // START at the report edge, with no test running and BUSY still 0
    probe_test_end(report, 2, MBIST_CTRL, report, value, starts);
    if (value !== 32'h0) fail($sformatf("MBIST_CTRL reads %08h at the report edge, want 0", value));
    expect_register(MBIST_CTRL, 32'h0, "START refused at the report edge");
    expect_register_fields(MBIST_STATUS, 32'h03FF_FF03, 32'h0000_0001, "START refused at the report edge");
    probe_test_end(report, 2, STATUS, report, value, starts);
    if ((value & 32'h0000_000F) !== 32'h0000_0002) begin
      fail($sformatf("STATUS read with START at the report edge reads %08h, want BUSY 0 and PENDING 1", value));
    end
    expect_register(MBIST_CTRL, 32'h0, "START refused at the report edge");
    expect_register_fields(MBIST_STATUS, 32'h03FF_FF03, 32'h0000_0001, "START refused at the report edge");
    expect_register_fields(STATUS, 32'hFFFF_0002, 32'h0001_0000, "frame after a refused START");
    $display("start refused: %0d START writes with ENABLE and COMMIT at 1, BUSY 0 and no test running, SLVERR and ignored", starts);

    // a write of 0 to START with no test running leaves DONE set
    axil_write(MBIST_CTRL, 32'hFFFF_FFFE, 4'hF, 0, response, aborted);
    if (response !== OKAY) fail($sformatf("MBIST_CTRL with bit 0 at 0 gave BRESP %b", response));
    expect_register(MBIST_CTRL, 32'h0, "after a write with bit 0 at 0");
    expect_register_fields(MBIST_STATUS, 32'h03FF_FF03, 32'h0000_0001, "DONE kept by a write with bit 0 at 0");
    zero_data_writes++;
    $display("zero data on commands: %0d MBIST_CTRL writes with bit 0 at 0, OKAY and no action", zero_data_writes);

    if (commits == 0) fail("no COMMIT written at the edge that reports an adoption");
    if (pending_writes == 0) fail("no pending write at the edge that reports an adoption");
    if (starts == 0) fail("no START written with ENABLE and COMMIT at 1 and no test running");
    if (zero_data_writes == 0) fail("no MBIST_CTRL written with bit 0 at 0");
  endtask

  task automatic run_bist_test();
    logic [31:0] value;
    longint      started;

    phase = "reset";
    power_on_reset();
    expect_register(MBIST_CTRL, 32'h0, "MBIST_CTRL reset");
    expect_register(MBIST_STATUS, 32'h0, "MBIST_STATUS reset");

    phase = "start while busy";
    run_config(1'b1);
    value = 32'h0;
    while (value[0] !== 1'b1) read_status(value);
    reg_write(MBIST_CTRL, 32'h1, 4'hF, SLVERR, "START while busy");
    expect_register(MBIST_CTRL, 32'h0, "not started while busy");
    expect_register(MBIST_STATUS, 32'h0, "not started while busy");
    core_reset_at(random_offset());

    // a core reset clears a running test, which then starts afresh
    phase = "reset during memory test";
    reg_write(MBIST_CTRL, 32'h1, 4'hF, OKAY, "START before reset");
    core_cycles($urandom_range(200, 2400));
    core_reset_at(random_offset());
    expect_register(MBIST_CTRL, 32'h0, "test cleared by reset");
    expect_register(MBIST_STATUS, 32'h0, "test cleared by reset");

    // a set committed during the test waits for its end
    phase = "memory test";
    reg_write(MBIST_CTRL, 32'h1, 4'hF, OKAY, "START");
    started = core_cycle;
    expect_register(MBIST_CTRL, 32'h1, "running");
    reg_write(MBIST_CTRL, 32'h1, 4'hF, SLVERR, "START while running");
    run_config(1'b1);
    expect_register_fields(STATUS, 32'hFFFF_000B, 32'h0000_0002, "committed during the test");
    reg_write(MBIST_CTRL, 32'h1, 4'hF, SLVERR, "START while a set waits with ENABLE 1");
    // COMMIT is read first, so a test still running at the second read ran at the first one too.
    value = 32'h1;
    while (value[0] !== 1'b0) begin
      logic [31:0] commit_value;
      reg_read(COMMIT, commit_value, OKAY, "commit poll");
      reg_read(MBIST_CTRL, value, OKAY, "test poll");
      if (value[0] === 1'b1 && commit_value[0] !== 1'b1) fail("a committed set was adopted while the memory test ran");
      if (core_cycle - started > 60000) begin
        fail("memory test still running after 60000 core cycles");
        break;
      end
    end
    $display("memory test took about %0d core cycles", core_cycle - started);
    expect_register_fields(MBIST_STATUS, 32'h03FF_FF03, 32'h0000_0001, "memory test result");
    note_progress();

    phase = "frame after memory test";
    finish_frames(1'b0);

    phase = "test end edge";
    run_test_end_edges();
  endtask

  // ===========================================================================
  // ROW_LAST runs
  // ===========================================================================

  // s_axil_aclk rises with core_clk, whose rising edge n falls at (n - 0.5) periods.
  function automatic longint edge_cycle(input realtime moment);
    return longint'($rtoi(moment / core_period_ns + 0.75));
  endfunction

  // Seeds within 1/8 pixel per frame give every separation a tile offset of 0.
  function automatic logic [31:0] small_seed();
    logic [15:0] vx;
    logic [15:0] vy;
    vx = 16'(int'($urandom_range(0, 63)) - 32);
    vy = 16'(int'($urandom_range(0, 63)) - 32);
    return {vy, vx};
  endfunction

  function automatic void check_zero_store();
    for (int i = 0; i < 8 * ZERO_FRAME_SPACING / 16; i++) begin
      if (frame_memory[int'(ZERO_FRAME_BASE / 16) + i] !== 128'h0) begin
        fail($sformatf("case %s holds data at 0x%08h, where the zero frames lie", case_name, ZERO_FRAME_BASE + 16 * i));
        return;
      end
    end
  endfunction

  // A frame one line high, of zero pixels, with all windows at one place. Each window reads
  // one base row and one search row of each separation, one burst each, and its plane is flat,
  // so its word holds the seed with validity 0. The set is left for the caller to commit.
  task automatic zero_frame(input int cols, input int rows, input logic [31:0] seed_value, output int first);
    first = expected_count;
    for (int k = 0; k < 8; k++) begin
      reg_write(PREV1 + 8'(4 * k), ZERO_FRAME_BASE + 32'(k * ZERO_FRAME_SPACING), 4'hF, OKAY, "zero frame base");
      zero_reads[k] = 0;
    end
    reg_write(FRAME_SIZE, 32'h0001_0000 | 32'(ZERO_FRAME_WIDTH), 4'hF, OKAY, "zero frame size");
    reg_write(STRIDE, 32'(ZERO_FRAME_WIDTH), 4'hF, OKAY, "zero frame stride");
    reg_write(GRID_ORIGIN, 32'h0000_0008, 4'hF, OKAY, "zero frame origin");
    reg_write(GRID_STEP, 32'h0, 4'hF, OKAY, "zero frame step");
    reg_write(GRID_SIZE, {7'd0, 9'(rows), 7'd0, 9'(cols)}, 4'hF, OKAY, "zero frame grid");
    reg_write(SEED, seed_value, 4'hF, OKAY, "zero frame seed");
    reg_write(THRESHOLD_PR, 32'h0, 4'hF, OKAY, "zero frame thresholds");
    reg_write(THRESHOLD_DR, 32'h0, 4'hF, OKAY, "zero frame thresholds");
    for (int r = 0; r < rows; r++) begin
      for (int c = 0; c < cols; c++) begin
        expected_words[1 + expected_count] = {16'h0, 8'(r), 8'(c), seed_value};
        expected_count++;
      end
    end
  endtask

  task automatic commit_zero_frame();
    reg_write(COMMIT, 32'h1, 4'hF, OKAY, "commit of a zero frame");
  endtask

  // The words of a frame that carried one ROW_LAST value throughout
  function automatic int check_packets(input int first, input int cols, input int rows, input bit row_last, input string what);
    int  packets;
    int  index;
    bit  want;
    packets = 0;
    for (int r = 0; r < rows; r++) begin
      for (int c = 0; c < cols; c++) begin
        index = first + r * cols + c;
        want  = (c == cols - 1) && (r == rows - 1 || row_last);
        if (result_last[index] !== want) begin
          fail($sformatf("%s: window (%0d, %0d) of a %0d x %0d frame with ROW_LAST %b has TLAST %b, want %b",
                         what, c, r, cols, rows, row_last, result_last[index], want));
        end
        if (want) packets++;
      end
    end
    for (int k = 0; k < 8; k++) begin
      if (zero_reads[k] != cols * rows) fail($sformatf("%s: zero frame %0d read %0d times for %0d windows", what, k, zero_reads[k], cols * rows));
    end
    return packets;
  endfunction

  function automatic bit window_read(input int window);
    for (int k = 0; k < 8; k++) if (zero_reads[k] <= window) return 1'b0;
    return 1'b1;
  endfunction

  function automatic longint first_read(input int window);
    longint cycle;
    cycle = zero_read_cycle[0][window];
    for (int k = 1; k < 8; k++) if (zero_read_cycle[k][window] < cycle) cycle = zero_read_cycle[k][window];
    return cycle;
  endfunction

  function automatic longint last_read(input int window);
    longint cycle;
    cycle = zero_read_cycle[0][window];
    for (int k = 1; k < 8; k++) if (zero_read_cycle[k][window] > cycle) cycle = zero_read_cycle[k][window];
    return cycle;
  endfunction

  // A fit comes after the last read of its window, and no earlier than one run per window
  // from the first read of any earlier window of the frame, because the engines run one
  // window at a time.
  function automatic bit fitted_after(input int window, input longint cycle);
    if (last_read(window) > cycle) return 1'b1;
    for (int i = 0; i <= window; i++) begin
      if (first_read(i) + longint'(window - i + 1) * RUN_CYCLES > cycle) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Bounds, from the ports, on the first window of a frame that carries the value written at
  // write_cycle. A window whose word or one of whose reads was taken at or before that edge
  // was issued before it, and one whose window above was fitted later was issued after it.
  // The words must show one change within the bounds, and the frame's last word TLAST.
  task automatic check_switch(input int first, input int cols, input int rows, input bit old_value, input longint write_cycle,
                              output int lower, output int upper, output int last_old, output int first_new);
    int windows;
    bit value;
    windows = cols * rows;
    for (int k = 0; k < 8; k++) begin
      if (zero_reads[k] != windows) fail($sformatf("zero frame %0d read %0d times for %0d windows", k, zero_reads[k], windows));
    end

    lower = 0;
    for (int j = 0; j < windows; j++) begin
      if (result_cycle[first + j] <= write_cycle || first_read(j) <= write_cycle) lower = j + 1;
    end
    upper = windows;
    for (int j = cols; j < windows && upper == windows; j++) if (fitted_after(j - cols, write_cycle)) upper = j;
    if (lower > upper) fail($sformatf("window %0d was issued before the write and window %0d after it", lower - 1, upper));

    last_old  = -1;
    first_new = windows;
    for (int j = 0; j < windows; j++) begin
      if (j % cols != cols - 1 || j == windows - 1) begin
        if (result_last[first + j] !== (j == windows - 1)) begin
          fail($sformatf("window (%0d, %0d) has TLAST %b, want %b", j % cols, j / cols, result_last[first + j], j == windows - 1));
        end
        continue;
      end
      value = result_last[first + j];
      if (j < lower && value !== old_value) begin
        fail($sformatf("window (%0d, %0d), issued before the write, carries ROW_LAST %b", j % cols, j / cols, value));
      end
      if (j >= upper && value === old_value) begin
        fail($sformatf("window (%0d, %0d), issued after the write, carries ROW_LAST %b", j % cols, j / cols, value));
      end
      if (value !== old_value) begin
        if (first_new > j) first_new = j;
      end else if (first_new < j) begin
        fail($sformatf("window (%0d, %0d) carries the old ROW_LAST after a later value", j % cols, j / cols));
      end else begin
        last_old = j;
      end
    end
  endtask

  // A core reset ahead of a ROW_LAST phase
  task automatic begin_row_last_phase(input string name);
    phase = name;
    core_reset_at(random_offset());
    tlast_by_phase = 1'b1;
    expected_count = 0;
    check_zero_store();
  endtask

  task automatic run_row_last_packets();
    int          first;
    int          lower;
    int          upper;
    int          last_old;
    int          first_new;
    int          packets;
    longint      write_cycle;

    begin_row_last_phase("ROW_LAST reset value");
    expect_register(CTRL, 32'h0, "CTRL after reset");
    reg_write(CTRL, CTRL_ROW_LAST, 4'hF, OKAY, "ROW_LAST alone");
    expect_register(CTRL, CTRL_ROW_LAST, "ROW_LAST alone");
    reg_write(CTRL, 32'hFFFF_FFFE, 4'hF, OKAY, "every bit but ENABLE");
    expect_register(CTRL, CTRL_ROW_LAST, "every bit but ENABLE");
    reg_write(CTRL, 32'hFFFF_FFFD, 4'b1110, OKAY, "CTRL without byte 0");
    expect_register(CTRL, CTRL_ROW_LAST, "CTRL without byte 0");

    // ROW_LAST alone starts no frame
    zero_frame(3, 2, small_seed(), first);
    commit_zero_frame();
    core_cycles(200);
    expect_register_fields(STATUS, 32'hFFFF_0003, 32'h0000_0002, "set committed with ROW_LAST at 1 and ENABLE at 0");
    for (int k = 0; k < 8; k++) if (zero_reads[k] != 0) fail("a read before ENABLE was set");
    $display("ROW_LAST reset value: CTRL 0 after reset, bit 1 read back alone with bits 31:2 at 0, committed set held with ENABLE at 0");

    phase = "ROW_LAST row widths";
    reg_write(CTRL, CTRL_ENABLE | CTRL_ROW_LAST, 4'hF, OKAY, "ENABLE with ROW_LAST");
    expect_register(CTRL, CTRL_ENABLE | CTRL_ROW_LAST, "ENABLE with ROW_LAST");
    finish_frames(1'b0);
    packets = check_packets(first, 3, 2, 1'b1, "3 columns");
    zero_frame(1, 2, small_seed(), first);
    commit_zero_frame();
    finish_frames(1'b0);
    packets += check_packets(first, 1, 2, 1'b1, "1 column");
    $display("ROW_LAST row widths: frames of 3 x 2 and 1 x 2 windows with ROW_LAST at 1, %0d words in %0d packets", expected_count, packets);

    // The next frame starts with ROW_LAST at 0, and the bit is set within the run of its window
    // (0, 0), after that window's reads. Window (0, 1) waits for the fit of (0, 0), which is a run
    // away, so the ports fix the change at window (0, 1).
    phase = "ROW_LAST between frames";
    reg_write(CTRL, CTRL_ENABLE, 4'hF, OKAY, "ROW_LAST cleared");
    expect_register(CTRL, CTRL_ENABLE, "ROW_LAST cleared");
    zero_frame(1, 3, small_seed(), first);
    commit_zero_frame();
    while (!window_read(0)) @(posedge core_clk);

    phase = "ROW_LAST write during a frame";
    core_cycles($urandom_range(500, 3000));
    reg_write(CTRL, CTRL_ENABLE | CTRL_ROW_LAST, 4'hF, OKAY, "ROW_LAST set during a frame");
    write_cycle = edge_cycle(write_accept_time);
    finish_frames(1'b0);
    check_switch(first, 1, 3, 1'b0, write_cycle, lower, upper, last_old, first_new);
    if (result_last[first] !== 1'b0) fail("window (0, 0) of the frame after ROW_LAST was cleared has TLAST");
    $display("ROW_LAST between frames: cleared while BUSY read 0, window (0, 0) of the next frame without TLAST");
    $display("ROW_LAST write during a frame: set %0d cycles after the first read of a 1 x 3 frame, first new window %0d to %0d by the ports, seen old to %0d and new from %0d",
             write_cycle - first_read(0), lower, upper, last_old, first_new);
    if (lower != 1 || upper != 1) fail($sformatf("the write was meant to fall where the ports fix the change at window 1, bounds %0d..%0d", lower, upper));
    tlast_by_phase = 1'b0;
  endtask

  task automatic run_row_last_resets();
    int first;
    int packets;
    int words;

    // core reset within window (0, 1) of a one-column frame
    begin_row_last_phase("ROW_LAST core reset");
    zero_frame(1, 3, small_seed(), first);
    reg_write(CTRL, CTRL_ENABLE | CTRL_ROW_LAST, 4'hF, OKAY, "ENABLE with ROW_LAST");
    commit_zero_frame();
    wait_results(1);
    if (result_last[0] !== 1'b1) fail("window (0, 0) has no TLAST with ROW_LAST at 1");
    core_cycles($urandom_range(200, 3000));
    #(0.01 * $urandom_range(5, 95) * core_period_ns);
    words = result_count;
    if (words >= 3) fail("the frame ended before the core reset");
    core_reset_now();
    expected_count = 0;
    expect_register(CTRL, 32'h0, "first access after the reset");
    core_cycles(300);
    expect_register(STATUS, 32'h0, "no frame after the reset");

    // The next frame gets ENABLE alone.
    zero_frame(1, 2, small_seed(), first);
    reg_write(CTRL, CTRL_ENABLE, 4'hF, OKAY, "ENABLE alone after the reset");
    commit_zero_frame();
    finish_frames(1'b0);
    packets = check_packets(first, 1, 2, 1'b0, "after the core reset");
    $display("ROW_LAST core reset: %0d of 3 words before the reset and none after, next frame of 1 x 2 windows in %0d packet", words, packets);

    phase = "ROW_LAST pix resets";
    reg_write(CTRL, CTRL_ENABLE | CTRL_ROW_LAST, 4'hF, OKAY, "ENABLE with ROW_LAST");
    zero_frame(1, 2, small_seed(), first);
    commit_zero_frame();
    for (int i = 0; i < 3; i++) begin
      core_cycles($urandom_range(2000, 9000));
      @(posedge pix_clk);
      #(0.2 + 2.5 * i + 0.001 * $urandom_range(0, 1000));
      pix_reset_now();
      expect_register(CTRL, CTRL_ENABLE | CTRL_ROW_LAST, "after a pix reset");
    end
    if (result_count >= first + 2) fail("the frame ended before the last pix reset");
    finish_frames(1'b0);
    packets = check_packets(first, 1, 2, 1'b1, "pix resets");
    $display("ROW_LAST pix resets: 3 pix resets during a frame of 1 x 2 windows, %0d packets", packets);
    tlast_by_phase = 1'b0;
  endtask

  task automatic run_row_last_test();
    phase = "reset";
    power_on_reset();
    run_row_last_packets();
    run_row_last_resets();
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  function automatic string case_for_test(input string name);
    case (name)
      "registers", "resets",
      "row_last":                    return "subpixel";
      "bist":                        return "faint";
      "backpressure":                return "seeded";
      "queue_full":                  return "queue";
      default:                       return name;
    endcase
  endfunction

  initial begin : main
    core_rst_n     = 1'b1;
    pix_rst_n      = 1'b1;
    s_axil_awaddr  = 8'h0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = 32'h0;
    s_axil_wstrb   = 4'h0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_araddr  = 8'h0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    clear_shadow();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case_name = case_for_test(test_name);
    load_case(case_name);

    case (test_name)
      "workload", "gradient", "seeded", "narrow", "subpixel", "frames", "straddle": run_case_test();
      "wide":         run_wide_test();
      "registers":    run_registers_test();
      "resets":       run_resets_test();
      "bist":         run_bist_test();
      "backpressure": run_backpressure_test();
      "queue_full":   run_queue_full_test();
      "row_last":     run_row_last_test();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    // ROW_LAST phases
    case (test_name)
      "frames": run_row_last_packets();
      "resets": run_row_last_resets();
      default:  ;
    endcase

    $display("%s: %0d results, %0d bursts, %0d pass-through words, %0d core cycles",
             test_name, result_count, bursts_accepted, pix_words_checked, core_cycle);
    if (error_count == 0) $display("BENCH PASS");
    else                  $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
