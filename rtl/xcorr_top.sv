// =============================================================================
// xcorr_top.sv : Sabarmati-XCORR top level
// =============================================================================

module xcorr_top
  import xcorr_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   pix_clk,
  input  logic                   pix_rst_n,
  input  logic                   scan_clk_engine1,
  input  logic                   scan_clk_engine2,
  input  logic                   scan_clk_engine3,
  input  logic                   scan_clk_engine4,
  input  logic                   scan_clk_top,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  output logic [31:0]            m_axi_araddr,
  output logic [7:0]             m_axi_arlen,
  output logic                   m_axi_arvalid,
  input  logic                   m_axi_arready,
  input  logic [127:0]           m_axi_rdata,
  input  logic [1:0]             m_axi_rresp,
  input  logic                   m_axi_rlast,
  input  logic                   m_axi_rvalid,
  output logic                   m_axi_rready,

  output logic [63:0]            m_axis_tdata,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic                   m_axis_tlast,

  output logic                   s_axil_aclk,
  input  logic [7:0]             s_axil_awaddr,
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  output logic [1:0]             s_axil_bresp,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  input  logic [7:0]             s_axil_araddr,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,

  input  logic [255:0]           pix_in_data,
  input  logic                   pix_in_valid,
  output logic [255:0]           pix_out_data,
  output logic                   pix_out_valid
);

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic [3:0] engine_clk;
  logic       top_core_clk;
  logic       top_axil_clk;
  logic       top_pix_clk;
  logic       axil_clk;
  logic       core_rst_n_sync;
  logic       axil_rst_n_sync;
  logic       pix_rst_n_sync;

  clock_reset u_clock_reset (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_n),
    .scan_clk_engine ({scan_clk_engine4, scan_clk_engine3, scan_clk_engine2, scan_clk_engine1}),
    .scan_clk_top    (scan_clk_top),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .engine_clk      (engine_clk),
    .top_core_clk    (top_core_clk),
    .top_axil_clk    (top_axil_clk),
    .top_pix_clk     (top_pix_clk),
    .axil_clk        (axil_clk),
    .core_rst_n_sync (core_rst_n_sync),
    .axil_rst_n_sync (axil_rst_n_sync),
    .pix_rst_n_sync  (pix_rst_n_sync)
  );

  assign s_axil_aclk = axil_clk;

  // ===========================================================================
  // Register file
  // ===========================================================================

  logic             enable;
  logic             row_last;
  logic             commit_valid;
  logic             frame_start;
  logic             busy;
  logic             read_error;
  logic             mbist_run;
  logic             mbist_active;
  logic [4:0]       mbist_done;
  logic [17:0]      mbist_fail;
  logic [3:0][27:0] pending_prev_base;
  logic [3:0][27:0] pending_next_base;
  logic [11:0]      pending_width;
  logic [11:0]      pending_height;
  logic [11:0]      pending_stride;
  logic [11:0]      pending_x0;
  logic [11:0]      pending_y0;
  logic [7:0]       pending_step_x;
  logic [7:0]       pending_step_y;
  logic [8:0]       pending_cols;
  logic [8:0]       pending_rows;
  logic [15:0]      pending_seed_x;
  logic [15:0]      pending_seed_y;
  logic [7:0]       pending_threshold_ratio;
  logic [26:0]      pending_threshold_range;

  axil_registers u_registers (
    .axil_clk                (top_axil_clk),
    .axil_rst_n              (axil_rst_n_sync),
    .core_clk                (top_core_clk),
    .core_rst_n              (core_rst_n_sync),
    .s_axil_awaddr           (s_axil_awaddr),
    .s_axil_awvalid          (s_axil_awvalid),
    .s_axil_awready          (s_axil_awready),
    .s_axil_wdata            (s_axil_wdata),
    .s_axil_wstrb            (s_axil_wstrb),
    .s_axil_wvalid           (s_axil_wvalid),
    .s_axil_wready           (s_axil_wready),
    .s_axil_bresp            (s_axil_bresp),
    .s_axil_bvalid           (s_axil_bvalid),
    .s_axil_bready           (s_axil_bready),
    .s_axil_araddr           (s_axil_araddr),
    .s_axil_arvalid          (s_axil_arvalid),
    .s_axil_arready          (s_axil_arready),
    .s_axil_rdata            (s_axil_rdata),
    .s_axil_rresp            (s_axil_rresp),
    .s_axil_rvalid           (s_axil_rvalid),
    .s_axil_rready           (s_axil_rready),
    .enable                  (enable),
    .row_last                (row_last),
    .commit_valid            (commit_valid),
    .adopt                   (frame_start),
    .busy                    (busy),
    .read_error              (read_error),
    .mbist_run               (mbist_run),
    .mbist_active            (mbist_active),
    .mbist_done              (mbist_done),
    .mbist_fail              (mbist_fail),
    .pending_prev_base       (pending_prev_base),
    .pending_next_base       (pending_next_base),
    .pending_width           (pending_width),
    .pending_height          (pending_height),
    .pending_stride          (pending_stride),
    .pending_x0              (pending_x0),
    .pending_y0              (pending_y0),
    .pending_step_x          (pending_step_x),
    .pending_step_y          (pending_step_y),
    .pending_cols            (pending_cols),
    .pending_rows            (pending_rows),
    .pending_seed_x          (pending_seed_x),
    .pending_seed_y          (pending_seed_y),
    .pending_threshold_ratio (pending_threshold_ratio),
    .pending_threshold_range (pending_threshold_range)
  );

  // ===========================================================================
  // Window sequencer and predictor
  // ===========================================================================

  logic             queue_occupied;
  logic [2:0]       frame_tag;
  logic             predictor_read;
  logic [7:0]       predictor_read_column;
  logic             predictor_grant;
  logic             predictor_flag;
  logic [31:0]      predictor_read_data;
  logic             predictor_write;
  logic [7:0]       predictor_write_column;
  logic [2:0]       predictor_write_tag;
  logic [31:0]      predictor_write_data;

  logic             window_valid;
  logic             window_ready;
  logic [11:0]      window_width;
  logic [11:0]      window_height;
  logic [15:0]      window_stride;
  logic [3:0][31:0] window_base_address;
  logic [3:0][31:0] window_search_address;
  logic [3:0][17:0] window_base_x;
  logic [3:0][17:0] window_base_y;
  logic [3:0][17:0] window_search_x;
  logic [3:0][17:0] window_search_y;

  logic             descriptor_push;
  logic [7:0]       descriptor_column;
  logic [7:0]       descriptor_row;
  logic             descriptor_last;
  logic [2:0]       descriptor_tag;
  logic [15:0]      descriptor_vx;
  logic [15:0]      descriptor_vy;
  logic [7:0]       descriptor_threshold_ratio;
  logic [26:0]      descriptor_threshold_range;
  logic             fit_done;

  window_sequencer u_sequencer (
    .clk                        (top_core_clk),
    .rst_n                      (core_rst_n_sync),
    .scan_en                    (scan_en),
    .enable                     (enable),
    .row_last                   (row_last),
    .commit_valid               (commit_valid),
    .mbist_active               (mbist_active),
    .frame_start                (frame_start),
    .busy                       (busy),
    .queue_occupied             (queue_occupied),
    .pending_prev_base          (pending_prev_base),
    .pending_next_base          (pending_next_base),
    .pending_width              (pending_width),
    .pending_height             (pending_height),
    .pending_stride             (pending_stride),
    .pending_x0                 (pending_x0),
    .pending_y0                 (pending_y0),
    .pending_step_x             (pending_step_x),
    .pending_step_y             (pending_step_y),
    .pending_cols               (pending_cols),
    .pending_rows               (pending_rows),
    .pending_seed_x             (pending_seed_x),
    .pending_seed_y             (pending_seed_y),
    .pending_threshold_ratio    (pending_threshold_ratio),
    .pending_threshold_range    (pending_threshold_range),
    .frame_tag                  (frame_tag),
    .predictor_read             (predictor_read),
    .predictor_column           (predictor_read_column),
    .predictor_grant            (predictor_grant),
    .predictor_flag             (predictor_flag),
    .predictor_data             (predictor_read_data),
    .window_valid               (window_valid),
    .window_ready               (window_ready),
    .window_width               (window_width),
    .window_height              (window_height),
    .window_stride              (window_stride),
    .window_base_address        (window_base_address),
    .window_search_address      (window_search_address),
    .window_base_x              (window_base_x),
    .window_base_y              (window_base_y),
    .window_search_x            (window_search_x),
    .window_search_y            (window_search_y),
    .descriptor_push            (descriptor_push),
    .descriptor_column          (descriptor_column),
    .descriptor_row             (descriptor_row),
    .descriptor_last            (descriptor_last),
    .descriptor_tag             (descriptor_tag),
    .descriptor_vx              (descriptor_vx),
    .descriptor_vy              (descriptor_vy),
    .descriptor_threshold_ratio (descriptor_threshold_ratio),
    .descriptor_threshold_range (descriptor_threshold_range),
    .fit_done                   (fit_done)
  );

  logic       bist_en;
  logic       bist_read;
  logic       bist_write;
  logic [7:0] bist_addr;
  logic       bist_data;
  logic [1:0] bist_read_zero;
  logic [1:0] bist_read_one;

  predictor_table u_predictor (
    .clk          (top_core_clk),
    .rst_n        (core_rst_n_sync),
    .frame_start  (frame_start),
    .frame_tag    (frame_tag),
    .read_request (predictor_read),
    .read_column  (predictor_read_column),
    .read_grant   (predictor_grant),
    .read_flag    (predictor_flag),
    .read_data    (predictor_read_data),
    .write        (predictor_write),
    .write_column (predictor_write_column),
    .write_tag    (predictor_write_tag),
    .write_data   (predictor_write_data),
    .bist_en      (bist_en),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .read_zero    (bist_read_zero[0]),
    .read_one     (bist_read_one[0])
  );

  // ===========================================================================
  // Tile fetch
  // ===========================================================================

  logic [3:0]       fetch_tile_valid;
  logic [3:0]       fetch_tile_kind;
  logic [3:0][47:0] fetch_tile_data;
  logic [3:0]       fetch_base_release;
  logic [3:0]       fetch_search_release;

  tile_fetch u_tile_fetch (
    .clk                   (top_core_clk),
    .rst_n                 (core_rst_n_sync),
    .scan_en               (scan_en),
    .window_valid          (window_valid),
    .window_ready          (window_ready),
    .window_width          (window_width),
    .window_height         (window_height),
    .window_stride         (window_stride),
    .window_base_address   (window_base_address),
    .window_search_address (window_search_address),
    .window_base_x         (window_base_x),
    .window_base_y         (window_base_y),
    .window_search_x       (window_search_x),
    .window_search_y       (window_search_y),
    .m_axi_araddr          (m_axi_araddr),
    .m_axi_arlen           (m_axi_arlen),
    .m_axi_arvalid         (m_axi_arvalid),
    .m_axi_arready         (m_axi_arready),
    .m_axi_rdata           (m_axi_rdata),
    .m_axi_rresp           (m_axi_rresp),
    .m_axi_rlast           (m_axi_rlast),
    .m_axi_rvalid          (m_axi_rvalid),
    .m_axi_rready          (m_axi_rready),
    .tile_valid            (fetch_tile_valid),
    .tile_kind             (fetch_tile_kind),
    .tile_data             (fetch_tile_data),
    .tile_base_release     (fetch_base_release),
    .tile_search_release   (fetch_search_release),
    .read_error            (read_error),
    .idle                  ()
  );

  // ===========================================================================
  // Register slices to and from the engines
  // ===========================================================================

  // The engines stand below the band, so every bus to them gets one flop at the top
  // side in addition to the flop at the engine's pin.
  logic [3:0]       tile_valid;
  logic [3:0]       tile_kind;
  logic [3:0][47:0] tile_data;
  logic [3:0]       base_release;
  logic [3:0]       search_release;
  logic [3:0]       engine_result_valid;
  logic [3:0][3:0]  engine_peak_dx;
  logic [3:0][3:0]  engine_peak_dy;
  logic [3:0][8:0]  engine_frac_x;
  logic [3:0][8:0]  engine_frac_y;
  logic [3:0][7:0]  engine_ratio;
  logic [3:0][26:0] engine_range;
  logic [3:0]       engine_peak_ok;
  logic [3:0]       result_valid;
  logic [3:0][3:0]  result_peak_dx;
  logic [3:0][3:0]  result_peak_dy;
  logic [3:0][8:0]  result_frac_x;
  logic [3:0][8:0]  result_frac_y;
  logic [3:0][7:0]  result_ratio;
  logic [3:0][26:0] result_range;
  logic [3:0]       result_peak_ok;
  logic [3:0]       fit_ack;
  logic [3:0]       result_ack;

  // Handshakes and strobes
  always_ff @(posedge top_core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      tile_valid           <= 4'd0;
      fetch_base_release   <= 4'd0;
      fetch_search_release <= 4'd0;
      result_valid         <= 4'd0;
      result_ack           <= 4'd0;
    end else begin
      tile_valid           <= fetch_tile_valid;
      fetch_base_release   <= base_release;
      fetch_search_release <= search_release;
      result_valid         <= engine_result_valid;
      result_ack           <= fit_ack;
    end
  end

  // Data, read only with its strobe
  always_ff @(posedge top_core_clk) begin
    tile_kind      <= fetch_tile_kind;
    tile_data      <= fetch_tile_data;
    result_peak_dx <= engine_peak_dx;
    result_peak_dy <= engine_peak_dy;
    result_frac_x  <= engine_frac_x;
    result_frac_y  <= engine_frac_y;
    result_ratio   <= engine_ratio;
    result_range   <= engine_range;
    result_peak_ok <= engine_peak_ok;
  end

  // ===========================================================================
  // Engines
  // ===========================================================================

  // Scan data enters at u_engine1 and leaves the top after u_engine4; the top's own
  // segment is stitched in after the engines by the flow.
  logic [3:0][SCAN_CHAINS-1:0] engine_scan_out;
  logic [3:0]                  engine_mbist_done;
  logic [3:0][3:0]             engine_mbist_fail;

  xcorr_engine u_engine1 (
    .core_clk            (engine_clk[0]),
    .core_rst_n          (core_rst_n_sync),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (engine_scan_out[0]),
    .tile_valid          (tile_valid[0]),
    .tile_kind           (tile_kind[0]),
    .tile_data           (tile_data[0]),
    .tile_base_release   (base_release[0]),
    .tile_search_release (search_release[0]),
    .result_valid        (engine_result_valid[0]),
    .result_ack          (result_ack[0]),
    .result_peak_dx      (engine_peak_dx[0]),
    .result_peak_dy      (engine_peak_dy[0]),
    .result_frac_x       (engine_frac_x[0]),
    .result_frac_y       (engine_frac_y[0]),
    .result_ratio        (engine_ratio[0]),
    .result_range        (engine_range[0]),
    .result_peak_ok      (engine_peak_ok[0]),
    .mbist_run           (mbist_run),
    .mbist_done          (engine_mbist_done[0]),
    .mbist_fail          (engine_mbist_fail[0])
  );

  xcorr_engine u_engine2 (
    .core_clk            (engine_clk[1]),
    .core_rst_n          (core_rst_n_sync),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (engine_scan_out[0]),
    .scan_out            (engine_scan_out[1]),
    .tile_valid          (tile_valid[1]),
    .tile_kind           (tile_kind[1]),
    .tile_data           (tile_data[1]),
    .tile_base_release   (base_release[1]),
    .tile_search_release (search_release[1]),
    .result_valid        (engine_result_valid[1]),
    .result_ack          (result_ack[1]),
    .result_peak_dx      (engine_peak_dx[1]),
    .result_peak_dy      (engine_peak_dy[1]),
    .result_frac_x       (engine_frac_x[1]),
    .result_frac_y       (engine_frac_y[1]),
    .result_ratio        (engine_ratio[1]),
    .result_range        (engine_range[1]),
    .result_peak_ok      (engine_peak_ok[1]),
    .mbist_run           (mbist_run),
    .mbist_done          (engine_mbist_done[1]),
    .mbist_fail          (engine_mbist_fail[1])
  );

  xcorr_engine u_engine3 (
    .core_clk            (engine_clk[2]),
    .core_rst_n          (core_rst_n_sync),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (engine_scan_out[1]),
    .scan_out            (engine_scan_out[2]),
    .tile_valid          (tile_valid[2]),
    .tile_kind           (tile_kind[2]),
    .tile_data           (tile_data[2]),
    .tile_base_release   (base_release[2]),
    .tile_search_release (search_release[2]),
    .result_valid        (engine_result_valid[2]),
    .result_ack          (result_ack[2]),
    .result_peak_dx      (engine_peak_dx[2]),
    .result_peak_dy      (engine_peak_dy[2]),
    .result_frac_x       (engine_frac_x[2]),
    .result_frac_y       (engine_frac_y[2]),
    .result_ratio        (engine_ratio[2]),
    .result_range        (engine_range[2]),
    .result_peak_ok      (engine_peak_ok[2]),
    .mbist_run           (mbist_run),
    .mbist_done          (engine_mbist_done[2]),
    .mbist_fail          (engine_mbist_fail[2])
  );

  xcorr_engine u_engine4 (
    .core_clk            (engine_clk[3]),
    .core_rst_n          (core_rst_n_sync),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (engine_scan_out[2]),
    .scan_out            (engine_scan_out[3]),
    .tile_valid          (tile_valid[3]),
    .tile_kind           (tile_kind[3]),
    .tile_data           (tile_data[3]),
    .tile_base_release   (base_release[3]),
    .tile_search_release (search_release[3]),
    .result_valid        (engine_result_valid[3]),
    .result_ack          (result_ack[3]),
    .result_peak_dx      (engine_peak_dx[3]),
    .result_peak_dy      (engine_peak_dy[3]),
    .result_frac_x       (engine_frac_x[3]),
    .result_frac_y       (engine_frac_y[3]),
    .result_ratio        (engine_ratio[3]),
    .result_range        (engine_range[3]),
    .result_peak_ok      (engine_peak_ok[3]),
    .mbist_run           (mbist_run),
    .mbist_done          (engine_mbist_done[3]),
    .mbist_fail          (engine_mbist_fail[3])
  );

  // Scan outputs are held low outside test mode.
  assign scan_out = engine_scan_out[3] & {SCAN_CHAINS{test_mode}};

  // ===========================================================================
  // Trajectory fit and result queue
  // ===========================================================================

  logic        push_valid;
  logic        push_ready;
  logic [63:0] push_data;
  logic        push_last;

  trajectory_fit u_fit (
    .clk                        (top_core_clk),
    .rst_n                      (core_rst_n_sync),
    .scan_en                    (scan_en),
    .descriptor_push            (descriptor_push),
    .descriptor_column          (descriptor_column),
    .descriptor_row             (descriptor_row),
    .descriptor_last            (descriptor_last),
    .descriptor_tag             (descriptor_tag),
    .descriptor_vx              (descriptor_vx),
    .descriptor_vy              (descriptor_vy),
    .descriptor_threshold_ratio (descriptor_threshold_ratio),
    .descriptor_threshold_range (descriptor_threshold_range),
    .result_valid               (result_valid),
    .result_ack                 (fit_ack),
    .result_peak_dx             (result_peak_dx),
    .result_peak_dy             (result_peak_dy),
    .result_frac_x              (result_frac_x),
    .result_frac_y              (result_frac_y),
    .result_ratio               (result_ratio),
    .result_range               (result_range),
    .result_peak_ok             (result_peak_ok),
    .push_valid                 (push_valid),
    .push_ready                 (push_ready),
    .push_data                  (push_data),
    .push_last                  (push_last),
    .predictor_write            (predictor_write),
    .predictor_column           (predictor_write_column),
    .predictor_tag              (predictor_write_tag),
    .predictor_data             (predictor_write_data),
    .fit_done                   (fit_done)
  );

  result_queue u_result_queue (
    .clk           (top_core_clk),
    .rst_n         (core_rst_n_sync),
    .push_valid    (push_valid),
    .push_ready    (push_ready),
    .push_data     (push_data),
    .push_last     (push_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .occupied      (queue_occupied),
    .bist_en       (bist_en),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .read_zero     (bist_read_zero[1]),
    .read_one      (bist_read_one[1])
  );

  // ===========================================================================
  // Memory test of the top SRAMs
  // ===========================================================================

  logic       top_mbist_done;
  logic [1:0] top_mbist_fail;

  memory_bist #(
    .SRAMS (2)
  ) u_memory_bist (
    .clk        (top_core_clk),
    .rst_n      (core_rst_n_sync),
    .run        (mbist_run),
    .done       (top_mbist_done),
    .fail       (top_mbist_fail),
    .bist_en    (bist_en),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .read_zero  (bist_read_zero),
    .read_one   (bist_read_one)
  );

  // Fail bits in register order: predictor, result queue, then each engine's four
  assign mbist_done = {engine_mbist_done, top_mbist_done};
  assign mbist_fail = {engine_mbist_fail, top_mbist_fail};

  // ===========================================================================
  // Pixel pass-through
  // ===========================================================================

  pixel_passthrough u_passthrough (
    .clk           (top_pix_clk),
    .rst_n         (pix_rst_n_sync),
    .scan_en       (scan_en),
    .pix_in_data   (pix_in_data),
    .pix_in_valid  (pix_in_valid),
    .pix_out_data  (pix_out_data),
    .pix_out_valid (pix_out_valid)
  );

endmodule
