// =============================================================================
// tile_fetch.sv : AXI4 tile reads, alignment and engine write ports
// =============================================================================

module tile_fetch (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Window request
  input  logic                window_valid,
  output logic                window_ready,
  input  logic [11:0]         window_width,
  input  logic [11:0]         window_height,
  input  logic [15:0]         window_stride,
  input  logic [3:0][31:0]    window_base_address,
  input  logic [3:0][31:0]    window_search_address,
  input  logic [3:0][17:0]    window_base_x,
  input  logic [3:0][17:0]    window_base_y,
  input  logic [3:0][17:0]    window_search_x,
  input  logic [3:0][17:0]    window_search_y,

  // AXI4 read master
  output logic [31:0]         m_axi_araddr,
  output logic [7:0]          m_axi_arlen,
  output logic                m_axi_arvalid,
  input  logic                m_axi_arready,
  input  logic [127:0]        m_axi_rdata,
  input  logic [1:0]          m_axi_rresp,
  input  logic                m_axi_rlast,
  input  logic                m_axi_rvalid,
  output logic                m_axi_rready,

  // Engine tile streams
  output logic [3:0]          tile_valid,
  output logic [3:0]          tile_kind,
  output logic [3:0][47:0]    tile_data,
  input  logic [3:0]          tile_base_release,
  input  logic [3:0]          tile_search_release,

  output logic                read_error,
  output logic                idle
);

  localparam int QUEUE_ADDRESS_BITS = 4;
  localparam int DESCRIPTOR_BITS    = 24;

  // ===========================================================================
  // Window intake
  // ===========================================================================
  // The accepted window waits here until every stream has finished the
  // previous window and taken its own setup from it.

  logic                held_valid;
  logic [11:0]         held_width;
  logic [11:0]         held_height;
  logic [15:0]         held_stride;
  logic [3:0][31:0]    held_base_address;
  logic [3:0][31:0]    held_search_address;
  logic [3:0][17:0]    held_base_x;
  logic [3:0][17:0]    held_base_y;
  logic [3:0][17:0]    held_search_x;
  logic [3:0][17:0]    held_search_y;
  logic                window_taken;
  logic                window_accept;
  logic                held_clk;

  assign window_accept = window_valid && window_ready;

  // Ready is a flop, so that it stays low in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_ready <= 1'b0;
    end else begin
      window_ready <= !(window_accept || (held_valid && !window_taken));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (window_accept) begin
      held_valid <= 1'b1;
    end else if (window_taken) begin
      held_valid <= 1'b0;
    end
  end

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (window_accept),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_width          <= '0;
      held_height         <= '0;
      held_stride         <= '0;
      held_base_address   <= '0;
      held_search_address <= '0;
      held_base_x         <= '0;
      held_base_y         <= '0;
      held_search_x       <= '0;
      held_search_y       <= '0;
    end else begin
      held_width          <= window_width;
      held_height         <= window_height;
      held_stride         <= window_stride;
      held_base_address   <= window_base_address;
      held_search_address <= window_search_address;
      held_base_x         <= window_base_x;
      held_base_y         <= window_base_y;
      held_search_x       <= window_search_x;
      held_search_y       <= window_search_y;
    end
  end

  // ===========================================================================
  // Row requests
  // ===========================================================================

  logic       row_valid;
  logic       row_ready;
  logic [1:0] row_engine;
  logic       row_kind;
  logic [2:0] row_beats;
  logic [1:0] row_align;
  logic [3:0] row_shift;
  logic [5:0] row_first;
  logic [5:0] row_end;
  logic       request_busy;

  row_request u_request (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .window_held           (held_valid),
    .window_width          (held_width),
    .window_height         (held_height),
    .window_stride         (held_stride),
    .window_base_address   (held_base_address),
    .window_search_address (held_search_address),
    .window_base_x         (held_base_x),
    .window_base_y         (held_base_y),
    .window_search_x       (held_search_x),
    .window_search_y       (held_search_y),
    .window_taken          (window_taken),
    .base_release          (tile_base_release),
    .search_release        (tile_search_release),
    .row_valid             (row_valid),
    .row_ready             (row_ready),
    .row_engine            (row_engine),
    .row_kind              (row_kind),
    .row_beats             (row_beats),
    .row_align             (row_align),
    .row_shift             (row_shift),
    .row_first             (row_first),
    .row_end               (row_end),
    .m_axi_araddr          (m_axi_araddr),
    .m_axi_arlen           (m_axi_arlen),
    .m_axi_arvalid         (m_axi_arvalid),
    .m_axi_arready         (m_axi_arready),
    .busy                  (request_busy)
  );

  // ===========================================================================
  // Outstanding rows
  // ===========================================================================

  logic                       queue_full;
  logic                       queue_empty;
  logic                       queue_pop;
  logic [DESCRIPTOR_BITS-1:0] queue_head;

  assign row_ready = !queue_full;

  burst_queue #(
    .WIDTH        (DESCRIPTOR_BITS),
    .ADDRESS_BITS (QUEUE_ADDRESS_BITS)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (row_valid && row_ready),
    .push_data ({row_engine, row_kind, row_beats, row_align, row_shift, row_first, row_end}),
    .pop       (queue_pop),
    .head      (queue_head),
    .full      (queue_full),
    .empty     (queue_empty)
  );

  // ===========================================================================
  // Alignment
  // ===========================================================================

  logic [3:0][7:0] slot_free;
  logic            chunk_valid;
  logic [1:0]      chunk_engine;
  logic            chunk_kind;
  logic [1:0]      chunk_index;
  logic [127:0]    chunk_data;
  logic            aligner_busy;

  byte_aligner u_aligner (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .m_axi_rdata  (m_axi_rdata),
    .m_axi_rresp  (m_axi_rresp),
    .m_axi_rvalid (m_axi_rvalid),
    .m_axi_rready (m_axi_rready),
    .read_error   (read_error),
    .queue_valid  (!queue_empty),
    .queue_pop    (queue_pop),
    .queue_engine (queue_head[23:22]),
    .queue_kind   (queue_head[21]),
    .queue_beats  (queue_head[20:18]),
    .queue_align  (queue_head[17:16]),
    .queue_shift  (queue_head[15:12]),
    .queue_first  (queue_head[11:6]),
    .queue_end    (queue_head[5:0]),
    .slot_free    (slot_free),
    .chunk_valid  (chunk_valid),
    .chunk_engine (chunk_engine),
    .chunk_kind   (chunk_kind),
    .chunk_index  (chunk_index),
    .chunk_data   (chunk_data),
    .busy         (aligner_busy)
  );

  // ===========================================================================
  // Engine write ports
  // ===========================================================================

  logic [3:0] writer_busy;

  for (genvar engine = 0; engine < 4; engine++) begin : g_writer
    tile_writer u_writer (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .chunk_valid (chunk_valid && chunk_engine == 2'(engine)),
      .chunk_kind  (chunk_kind),
      .chunk_index (chunk_index),
      .chunk_data  (chunk_data),
      .slot_free   (slot_free[engine]),
      .tile_valid  (tile_valid[engine]),
      .tile_kind   (tile_kind[engine]),
      .tile_data   (tile_data[engine]),
      .busy        (writer_busy[engine])
    );
  end

  assign idle = !held_valid && !request_busy && queue_empty && !aligner_busy && !(|writer_busy);

endmodule
