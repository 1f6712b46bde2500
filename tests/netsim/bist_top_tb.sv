// =============================================================================
// bist_top_tb.sv : memory test of all 18 SRAMs on the netlists
// =============================================================================

`timescale 1ns/1ps

module bist_top_tb;

  localparam realtime CORE_PERIOD  = 7.518;
  localparam int      CORE_RESET   = 16;
  localparam int      STARTUP      = 24;
  localparam int      ACCESS_LIMIT = 64;

  localparam logic [7:0] MBIST_CTRL   = 8'h10;
  localparam logic [7:0] MBIST_STATUS = 8'h14;
  localparam logic [1:0] OKAY         = 2'b00;

  logic core_clk;
  logic core_rst_n;

  logic [7:0]  s_axil_awaddr;
  logic        s_axil_awvalid;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic [7:0]  s_axil_araddr;
  logic        s_axil_arvalid;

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

  // The pass-through stays in reset with pix_clk held low, and the read
  // master sees no traffic.
  xcorr_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .pix_clk          (1'b0),
    .pix_rst_n        (1'b0),
    .scan_clk_engine1 (1'b0),
    .scan_clk_engine2 (1'b0),
    .scan_clk_engine3 (1'b0),
    .scan_clk_engine4 (1'b0),
    .scan_clk_top     (1'b0),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (18'd0),
    .scan_out         (scan_out),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arlen      (m_axi_arlen),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (1'b0),
    .m_axi_rdata      (128'd0),
    .m_axi_rresp      (2'b00),
    .m_axi_rlast      (1'b0),
    .m_axi_rvalid     (1'b0),
    .m_axi_rready     (m_axi_rready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (1'b1),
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
    .s_axil_bready    (1'b1),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (1'b1),
    .pix_in_data      (256'd0),
    .pix_in_valid     (1'b0),
    .pix_out_data     (pix_out_data),
    .pix_out_valid    (pix_out_valid)
  );

  // SRAM probes in FAIL_SRAM bit order, and any stuck cell
  `include "netsim_bist.svh"

  // ---------------------------------------------------------------------------
  // Clock and cycle count
  // ---------------------------------------------------------------------------

  // The count steps ahead of each rising edge, so an edge reads its own number.
  integer core_cycle;

  initial begin
    core_clk   = 1'b0;
    core_cycle = 0;
    forever begin
      #(CORE_PERIOD / 2);
      core_cycle++;
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite accesses
  // ---------------------------------------------------------------------------

  integer misses;

  task automatic miss(input string what);
    misses++;
    if (misses <= 20) $display("NETSIM bist miss: %s at %0.3f ns", what, $realtime);
  endtask

  // Inputs change a quarter period after the s_axil_aclk edge.
  task automatic register_write(input logic [7:0] address, input logic [31:0] data, output integer accepted,
                                output logic [1:0] response);
    integer waited;
    @(posedge s_axil_aclk);
    #(CORE_PERIOD / 4);
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hf;
    s_axil_wvalid  = 1'b1;
    waited         = 0;
    do begin
      @(posedge s_axil_aclk);
      waited++;
    end while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && waited < ACCESS_LIMIT);
    accepted = core_cycle;
    #(CORE_PERIOD / 4);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_awaddr  = 'x;
    s_axil_wdata   = 'x;
    do begin
      @(posedge s_axil_aclk);
      waited++;
    end while (s_axil_bvalid !== 1'b1 && waited < ACCESS_LIMIT);
    response = s_axil_bresp;
    if (waited >= ACCESS_LIMIT) miss($sformatf("no response to a write of 0x%h", address));
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data, output integer returned);
    integer waited;
    @(posedge s_axil_aclk);
    #(CORE_PERIOD / 4);
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    waited         = 0;
    do begin
      @(posedge s_axil_aclk);
      waited++;
    end while (s_axil_arready !== 1'b1 && waited < ACCESS_LIMIT);
    #(CORE_PERIOD / 4);
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = 'x;
    do begin
      @(posedge s_axil_aclk);
      waited++;
    end while (s_axil_rvalid !== 1'b1 && waited < ACCESS_LIMIT);
    data     = s_axil_rdata;
    returned = core_cycle;
    if (waited >= ACCESS_LIMIT) miss($sformatf("no response to a read of 0x%h", address));
    if (s_axil_rresp !== OKAY) miss($sformatf("read of 0x%h answered %b", address, s_axil_rresp));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    integer      returned;
    register_read(address, data, returned);
    if (data !== expected) miss($sformatf("%s reads 0x%h, not 0x%h", what, data, expected));
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  string       sdf_top;
  string       sdf_engine;
  integer      wait_cycles;
  integer      started;
  integer      finished;
  integer      polls;
  logic [1:0]  response;
  logic [31:0] status;
  logic        done_seen;

  initial begin
    if ($value$plusargs("sdf_top=%s", sdf_top)) $sdf_annotate(sdf_top, dut);
    if ($value$plusargs("sdf_engine=%s", sdf_engine)) begin
      $sdf_annotate(sdf_engine, dut.u_engine1);
      $sdf_annotate(sdf_engine, dut.u_engine2);
      $sdf_annotate(sdf_engine, dut.u_engine3);
      $sdf_annotate(sdf_engine, dut.u_engine4);
    end
    if (!$value$plusargs("wait_cycles=%d", wait_cycles)) wait_cycles = 5120;
    misses         = 0;
    core_rst_n     = 1'b0;
    s_axil_awaddr  = 'x;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = 'x;
    s_axil_wstrb   = 4'h0;
    s_axil_wvalid  = 1'b0;
    s_axil_araddr  = 'x;
    s_axil_arvalid = 1'b0;

    // Core reset for its minimum length, released on a falling edge
    repeat (CORE_RESET) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (STARTUP) @(posedge core_clk);

    // Idle status
    expect_register(MBIST_CTRL, 32'h0, "MBIST_CTRL after reset");
    expect_register(MBIST_STATUS, 32'h0, "MBIST_STATUS after reset");

    // Start
    register_write(MBIST_CTRL, 32'h1, started, response);
    if (response !== OKAY) miss($sformatf("START answered %b", response));
    expect_register(MBIST_CTRL, 32'h1, "MBIST_CTRL while the test runs");

    // DONE polled until set or the wait runs out. FAIL and FAIL_SRAM count
    // only with DONE, since they are loaded a few cycles ahead of it.
    done_seen = 1'b0;
    polls     = 0;
    finished  = started;
    while (!done_seen && finished - started < wait_cycles) begin
      register_read(MBIST_STATUS, status, finished);
      polls++;
      if (status[0] === 1'b1) begin
        done_seen = 1'b1;
      end else if (status[0] !== 1'b0) begin
        miss($sformatf("MBIST_STATUS.DONE is %b while the test runs", status[0]));
      end
    end
    if (done_seen) expect_register(MBIST_CTRL, 32'h0, "MBIST_CTRL after the test");

    for (int index = 0; index < SRAMS; index++) begin
      $display("NETSIM bist sram %0d %s fail %b writes %0d reads %0d", index, sram_names[index],
               status[8 + index], sram_writes[index], sram_reads[index]);
    end
    $display("NETSIM bist result done %0d cycles %0d status %h fail %b polls %0d misses %0d",
             done_seen, finished - started, status, status[1], polls, misses);
    $finish;
  end

endmodule
