// =============================================================================
// xstate_top_tb.sv : top control outputs known after reset
// =============================================================================

`timescale 1ns/1ps

module xstate_top_tb;

  localparam realtime CORE_PERIOD      = 7.518;
  localparam realtime PIX_PERIOD       = 8.0;
  localparam realtime PIX_OFFSET       = 2.5;
  localparam int      CORE_RESET       = 16;
  localparam int      PIX_RESET        = 4;

  // Control outputs, from Sabarmati-XCORR Interface, Sections 1 and 6:
  //   m_axi_arvalid, m_axi_rready             AXI4 read master handshakes
  //   m_axis_tvalid                           AXI4-Stream handshake
  //   s_axil_aclk                             forwarded AXI4-Lite clock
  //   s_axil_awready, s_axil_wready,
  //   s_axil_bvalid, s_axil_arready,
  //   s_axil_rvalid                           AXI4-Lite handshakes
  //   pix_out_valid                           pass-through valid
  //   scan_out[17:0]                          0 whenever test_mode is 0
  // Left out: m_axi_araddr, m_axi_arlen, m_axis_tdata, m_axis_tlast,
  // s_axil_bresp, s_axil_rdata, s_axil_rresp and pix_out_data, which carry
  // meaning only while their valid is high.
  localparam int CONTROLS = 28;

  // Handshake inputs are known (idle or random), since an X there would make
  // the outputs unknown through no fault of the design. Every data input is
  // X, so that a control output that depends on data which no valid
  // qualifies shows up as unknown. The AXI4-Lite address is known only while
  // a read is presented.
  logic core_clk;
  logic core_rst_n;
  logic pix_clk;
  logic pix_rst_n;

  logic [17:0]  scan_in;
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

  wire [17:0]  scan_out;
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
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .pix_clk          (pix_clk),
    .pix_rst_n        (pix_rst_n),
    .scan_clk_engine1 (1'b0),
    .scan_clk_engine2 (1'b0),
    .scan_clk_engine3 (1'b0),
    .scan_clk_engine4 (1'b0),
    .scan_clk_top     (1'b0),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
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

  // Core side controls with a reset value of 0, then the rest
  localparam int CORE_RESET_LOW = 9;
  wire [CONTROLS-1:0] controls = {
    m_axi_arvalid, m_axi_rready, m_axis_tvalid, s_axil_aclk, s_axil_awready, s_axil_wready,
    s_axil_arready, s_axil_bvalid, s_axil_rvalid, pix_out_valid, scan_out};
  string names [CONTROLS];

  initial begin
    names[27] = "m_axi_arvalid";
    names[26] = "m_axi_rready";
    names[25] = "m_axis_tvalid";
    names[24] = "s_axil_aclk";
    names[23] = "s_axil_awready";
    names[22] = "s_axil_wready";
    names[21] = "s_axil_arready";
    names[20] = "s_axil_bvalid";
    names[19] = "s_axil_rvalid";
    names[18] = "pix_out_valid";
    for (int chain = 0; chain < 18; chain++) begin
      names[chain] = $sformatf("scan_out[%0d]", chain);
    end
  end

  // ---------------------------------------------------------------------------
  // Checks, on the settled values ahead of every clock edge
  // ---------------------------------------------------------------------------

  integer checks;
  integer misses;
  integer core_edges;
  integer pix_edges;
  bit     core_in_reset;
  bit     pix_in_reset;

  task automatic miss(input int index, input string reason);
    misses++;
    if (misses <= 20) begin
      $display("NETSIM xstate miss: %s is %b %s at %0.3f ns", names[index], controls[index], reason, $realtime);
    end
  endtask

  // Reset values as in Sabarmati-XCORR Interface, Section 6: the core side
  // controls are low in core reset, pix_out_valid in pass-through reset, and
  // scan_out is 0 throughout functional mode.
  task automatic check();
    for (int index = 0; index < CONTROLS; index++) begin
      checks++;
      if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
        miss(index, "unknown");
      end else if (index >= CONTROLS - CORE_RESET_LOW && core_in_reset && controls[index] !== 1'b0) begin
        miss(index, "in core reset");
      end else if (index == 18 && pix_in_reset && controls[index] !== 1'b0) begin
        miss(index, "in pass-through reset");
      end else if (index < 18 && controls[index] !== 1'b0) begin
        miss(index, "in functional mode");
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Clocks and inputs
  // ---------------------------------------------------------------------------

  integer seed;
  integer cycles;
  string  sdf_top;
  string  sdf_engine;
  bit     running;

  always begin
    #(CORE_PERIOD / 2);
    if (running) begin
      check();
      core_edges++;
      core_clk = ~core_clk;
      if (!core_clk) begin
        m_axi_arready = $random(seed);
        m_axis_tready = $random(seed);
      end
    end
  end

  initial begin
    #(PIX_OFFSET);
    forever begin
      #(PIX_PERIOD / 2);
      if (running) begin
        check();
        pix_edges++;
        pix_clk = ~pix_clk;
        if (!pix_clk) begin
          pix_in_valid = $random(seed);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // LANES as read back, known only if the read path carries no X
  integer lanes;
  always @(posedge s_axil_aclk) begin
    if (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1 && lanes === 'x) lanes = s_axil_rdata;
  end

  // A read that gets no ready or no response within 64 AXI4-Lite cycles
  // counts as a miss.
  task automatic register_read(input logic [7:0] address);
    integer wait_cycles;
    @(posedge s_axil_aclk);
    #(CORE_PERIOD / 4);
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    wait_cycles    = 0;
    do begin
      @(posedge s_axil_aclk);
      wait_cycles++;
    end while (s_axil_arready !== 1'b1 && wait_cycles < 64);
    #(CORE_PERIOD / 4);
    s_axil_araddr  = 'x;
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1 && wait_cycles < 64) begin
      @(posedge s_axil_aclk);
      wait_cycles++;
    end
    if (wait_cycles >= 64) begin
      misses++;
      $display("NETSIM xstate miss: no response to a read of 0x%h", address);
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 600;

    // Flop clock-to-output only, so that no flop takes a value launched at
    // its own edge through a deeper clock tree
    if ($value$plusargs("sdf_top=%s", sdf_top)) $sdf_annotate(sdf_top, dut);
    if ($value$plusargs("sdf_engine=%s", sdf_engine)) begin
      $sdf_annotate(sdf_engine, dut.u_engine1);
      $sdf_annotate(sdf_engine, dut.u_engine2);
      $sdf_annotate(sdf_engine, dut.u_engine3);
      $sdf_annotate(sdf_engine, dut.u_engine4);
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    checks     = 0;
    misses     = 0;
    core_edges = 0;
    pix_edges  = 0;

    // Both resets asserted with the clocks low
    core_clk       = 1'b0;
    pix_clk        = 1'b0;
    core_rst_n     = 1'b0;
    pix_rst_n      = 1'b0;
    core_in_reset  = 1'b1;
    pix_in_reset   = 1'b1;
    scan_in        = 'x;
    m_axi_arready  = 1'b0;
    m_axi_rdata    = 'x;
    m_axi_rresp    = 'x;
    m_axi_rlast    = 1'bx;
    m_axi_rvalid   = 1'b0;
    m_axis_tready  = 1'b0;
    s_axil_awaddr  = 'x;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = 'x;
    s_axil_wstrb   = 'x;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b1;
    s_axil_araddr  = 'x;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b1;
    pix_in_data    = 'x;
    pix_in_valid   = 1'b0;
    running        = 1'b1;

    // Each reset released after its minimum length, on a falling edge
    fork
      begin
        #(PIX_RESET * PIX_PERIOD);
        pix_rst_n    = 1'b1;
        pix_in_reset = 1'b0;
      end
      begin
        #(CORE_RESET * CORE_PERIOD);
        core_rst_n    = 1'b1;
        core_in_reset = 1'b0;
      end
    join

    // Register reads of LANES and STATUS once the AXI4-Lite clock runs
    repeat (24) @(posedge core_clk);
    register_read(8'h0c);
    register_read(8'h08);
    while (core_edges < 2 * (CORE_RESET + cycles)) @(posedge core_clk);
    running = 1'b0;

    $display("NETSIM xstate result checks %0d misses %0d cycles %0d core_edges %0d pix_edges %0d lanes %0d",
             checks, misses, cycles, core_edges, pix_edges, lanes);
    $finish;
  end

endmodule
