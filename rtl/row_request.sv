// =============================================================================
// row_request.sv : tile row addresses, credits and read bursts
// =============================================================================

module row_request
  import xcorr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Held window
  input  logic             window_held,
  input  logic [11:0]      window_width,
  input  logic [11:0]      window_height,
  input  logic [15:0]      window_stride,
  input  logic [3:0][31:0] window_base_address,
  input  logic [3:0][31:0] window_search_address,
  input  logic [3:0][17:0] window_base_x,
  input  logic [3:0][17:0] window_base_y,
  input  logic [3:0][17:0] window_search_x,
  input  logic [3:0][17:0] window_search_y,
  output logic             window_taken,

  // Row credits
  input  logic [3:0]       base_release,
  input  logic [3:0]       search_release,

  // Row descriptor
  output logic             row_valid,
  input  logic             row_ready,
  output logic [1:0]       row_engine,
  output logic             row_kind,
  output logic [2:0]       row_beats,
  output logic [1:0]       row_align,
  output logic [3:0]       row_shift,
  output logic [5:0]       row_first,
  output logic [5:0]       row_end,

  // AXI4 read address
  output logic [31:0]      m_axi_araddr,
  output logic [7:0]       m_axi_arlen,
  output logic             m_axi_arvalid,
  input  logic             m_axi_arready,

  output logic             busy
);

  // Stream s is {kind, engine}, so streams 0..3 carry base rows and 4..7 search rows.
  localparam int          STREAMS        = 8;
  localparam logic [6:0]  BASE_ROWS      = 7'(WINDOW);
  localparam logic [6:0]  SEARCH_ROWS    = 7'(SEARCH);
  localparam logic [6:0]  BASE_CREDITS   = 7'd32;
  localparam logic [6:0]  SEARCH_CREDITS = 7'd64;
  localparam logic [4:0]  SETUP_FRAME    = 5'd16;
  localparam logic [4:0]  SETUP_LAST     = 5'd18;

  // ===========================================================================
  // Clipping
  // ===========================================================================

  // First tile position inside the frame along one axis
  function automatic logic [5:0] clip_first(logic [17:0] origin, logic [6:0] size);
    logic [18:0] negated;
    negated = 19'd0 - {origin[17], origin};
    if (!origin[17]) begin
      clip_first = 6'd0;
    end else if (negated >= {12'd0, size}) begin
      clip_first = size[5:0];
    end else begin
      clip_first = negated[5:0];
    end
  endfunction

  // First tile position past the frame along one axis
  function automatic logic [5:0] clip_end(logic [17:0] origin, logic [11:0] extent, logic [6:0] size);
    logic [19:0] span;
    span = {8'd0, extent} - {{2{origin[17]}}, origin};
    if (span[19]) begin
      clip_end = 6'd0;
    end else if (span >= {13'd0, size}) begin
      clip_end = size[5:0];
    end else begin
      clip_end = span[5:0];
    end
  endfunction

  // ===========================================================================
  // Stream state
  // ===========================================================================

  logic [31:0]        row_address [STREAMS];
  logic [5:0]         row_index   [STREAMS];
  logic [5:0]         first_pixel [STREAMS];
  logic [5:0]         end_pixel   [STREAMS];
  logic [5:0]         first_row   [STREAMS];
  logic [5:0]         end_row     [STREAMS];
  logic [6:0]         credit      [STREAMS];
  logic [15:0]        current_stride;
  logic [STREAMS-1:0] stream_loaded;
  logic [STREAMS-1:0] stream_done;
  logic [STREAMS-1:0] eligible;
  logic [STREAMS-1:0] release_pulse;
  logic [STREAMS-1:0] spend;

  logic               s1_valid;
  logic [2:0]         s1_stream;
  logic [5:0]         s1_row;
  logic               s1_advance;
  logic               s2_valid;
  logic               s2_done;
  logic [2:0]         s2_stream;
  logic [31:0]        s2_next_address;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream_flags
    localparam logic [6:0] ROWS = (s >= 4) ? SEARCH_ROWS : BASE_ROWS;

    assign stream_done[s]   = row_index[s] == ROWS[5:0];
    assign eligible[s]      = !stream_done[s] && (credit[s] != 7'd0);
    assign release_pulse[s] = (s >= 4) ? search_release[s % 4] : base_release[s % 4];
  end

  // ===========================================================================
  // Window setup
  // ===========================================================================
  // One stream at a time, after it has issued its last row of the previous
  // window: y*STRIDE by Horner's rule over the stride bits, then the frame
  // address and the first in-frame x are added, and the stream is written.

  logic               setup_busy;
  logic [2:0]         setup_stream;
  logic [4:0]         setup_step;
  logic [31:0]        setup_address;
  logic [STREAMS-1:0] setup_request;
  logic               setup_found;
  logic [2:0]         setup_pick;
  logic [2:0]         setup_candidate;
  logic               setup_last;
  logic [1:0]         setup_pick_engine;
  logic               setup_pick_search;
  logic               setup_search;
  logic [31:0]        setup_frame;
  logic [17:0]        setup_x;
  logic [17:0]        setup_y;
  logic [6:0]         setup_size;
  logic [31:0]        setup_augend;
  logic [31:0]        setup_addend;
  logic [31:0]        setup_sum;
  logic [16:0]        setup_low_sum;
  logic [15:0]        setup_high_sum;
  logic [15:0]        setup_high_carry;
  logic [5:0]         setup_first_pixel;
  logic [5:0]         setup_end_pixel;
  logic [5:0]         setup_first_row;
  logic [5:0]         setup_end_row;
  logic               all_loaded;
  logic               setup_start;
  logic [15:0]        stride_bits;
  logic               setup_advance;
  logic               setup_clk;
  logic               walk_clk;
  logic               stride_clk;

  for (genvar s = 0; s < STREAMS; s++) begin : g_setup_request
    assign setup_request[s] = window_held && !stream_loaded[s] && stream_done[s]
                              && !(s1_valid && s1_stream == 3'(s))
                              && !(s2_valid && s2_stream == 3'(s));
  end

  // Search streams first
  always_comb begin
    setup_found     = 1'b0;
    setup_pick      = 3'd0;
    setup_candidate = 3'd0;
    for (int rank = 0; rank < STREAMS; rank++) begin
      setup_candidate = 3'(rank) ^ 3'b100;
      if (!setup_found && setup_request[setup_candidate]) begin
        setup_found = 1'b1;
        setup_pick  = setup_candidate;
      end
    end
  end

  // Stream fields, captured when its setup starts
  assign setup_pick_engine = setup_pick[1:0];
  assign setup_pick_search = setup_pick[2];
  assign setup_search      = setup_stream[2];
  assign setup_size        = setup_search ? SEARCH_ROWS : BASE_ROWS;
  assign setup_last        = setup_busy && setup_step == SETUP_LAST;

  // Multiply, then add frame and x
  always_comb begin
    if (setup_step < SETUP_FRAME) begin
      setup_augend = {setup_address[30:0], 1'b0};
      setup_addend = stride_bits[15] ? {{14{setup_y[17]}}, setup_y} : 32'd0;
    end else if (setup_step == SETUP_FRAME) begin
      setup_augend = setup_address;
      setup_addend = setup_frame;
    end else begin
      setup_augend = setup_address;
      setup_addend = setup_x[17] ? 32'd0 : {14'd0, setup_x};
    end
  end

  // Carry-select halves
  assign setup_low_sum     = {1'b0, setup_augend[15:0]} + {1'b0, setup_addend[15:0]};
  assign setup_high_sum    = setup_augend[31:16] + setup_addend[31:16];
  assign setup_high_carry  = setup_augend[31:16] + setup_addend[31:16] + 16'd1;
  assign setup_sum         = {setup_low_sum[16] ? setup_high_carry : setup_high_sum, setup_low_sum[15:0]};

  // Clipped spans
  assign setup_first_pixel = clip_first(setup_x, setup_size);
  assign setup_end_pixel   = clip_end(setup_x, window_width, setup_size);
  assign setup_first_row   = clip_first(setup_y, setup_size);
  assign setup_end_row     = clip_end(setup_y, window_height, setup_size);
  // A window is taken when its last stream has been set up.
  assign all_loaded   = &(stream_loaded | (STREAMS'(1) << setup_stream));
  assign window_taken = setup_last && all_loaded;

  assign setup_start   = !setup_busy && setup_found;
  assign setup_advance = setup_start || (setup_busy && !setup_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_busy <= 1'b0;
    end else if (!setup_busy) begin
      setup_busy <= setup_found;
    end else if (setup_last) begin
      setup_busy <= 1'b0;
    end
  end

  clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (setup_start),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_stream <= 3'd0;
      setup_frame  <= 32'd0;
      setup_x      <= 18'd0;
      setup_y      <= 18'd0;
    end else begin
      setup_stream <= setup_pick;
      setup_frame  <= setup_pick_search ? window_search_address[setup_pick_engine] : window_base_address[setup_pick_engine];
      setup_x      <= setup_pick_search ? window_search_x[setup_pick_engine] : window_base_x[setup_pick_engine];
      setup_y      <= setup_pick_search ? window_search_y[setup_pick_engine] : window_base_y[setup_pick_engine];
    end
  end

  // Address walk
  clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (setup_advance),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_step    <= 5'd0;
      setup_address <= 32'd0;
      stride_bits   <= 16'd0;
    end else if (!setup_busy) begin
      setup_step    <= 5'd0;
      setup_address <= 32'd0;
      stride_bits   <= window_stride;
    end else begin
      setup_step    <= setup_step + 5'd1;
      setup_address <= setup_sum;
      stride_bits   <= {stride_bits[14:0], 1'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_loaded <= '0;
    end else if (window_taken) begin
      stream_loaded <= '0;
    end else if (setup_last) begin
      stream_loaded[setup_stream] <= 1'b1;
    end
  end

  // Stride of the window in progress
  clock_gate u_stride_gate (
    .clk         (clk),
    .enable      (window_taken),
    .test_enable (scan_en),
    .gated_clk   (stride_clk)
  );

  always_ff @(posedge stride_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_stride <= 16'd0;
    end else begin
      current_stride <= window_stride;
    end
  end

  // ===========================================================================
  // Engine arbitration
  // ===========================================================================
  // Engines take turns row by row. Within an engine the stream whose next row
  // the engine consumes first goes ahead: search row j is read with base rows
  // j-1 and j, and a stream still on the older window always goes first.

  logic [1:0] last_engine;
  logic [3:0] engine_ready;
  logic [3:0] search_first;
  logic       pick_found;
  logic [1:0] pick_engine;
  logic [1:0] engine_candidate;
  logic       pick_search;
  logic [2:0] pick_stream;
  logic       s1_ready;
  logic       select;

  for (genvar e = 0; e < 4; e++) begin : g_engine_ready
    assign engine_ready[e] = eligible[e] | eligible[e + 4];
    assign search_first[e] = (stream_loaded[e] != stream_loaded[e + 4])
                             ? stream_loaded[e]
                             : ({1'b0, row_index[e + 4]} <= {1'b0, row_index[e]} + 7'd1);
  end

  always_comb begin
    pick_found       = 1'b0;
    pick_engine      = 2'd0;
    engine_candidate = 2'd0;
    for (int offset = 1; offset <= 4; offset++) begin
      engine_candidate = last_engine + 2'(offset);
      if (!pick_found && engine_ready[engine_candidate]) begin
        pick_found  = 1'b1;
        pick_engine = engine_candidate;
      end
    end
  end

  assign pick_search = eligible[{1'b1, pick_engine}]
                       && (!eligible[{1'b0, pick_engine}] || search_first[pick_engine]);
  assign pick_stream = {pick_search, pick_engine};
  assign s1_ready    = !s1_valid || s1_advance;
  assign select      = pick_found && s1_ready;
  assign spend       = select ? (STREAMS'(1) << pick_stream) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_engine <= 2'd3;
      s1_valid    <= 1'b0;
      s1_stream   <= 3'd0;
      s1_row      <= 6'd0;
    end else if (s1_ready) begin
      s1_valid <= select;
      if (select) begin
        last_engine <= pick_engine;
        s1_stream   <= pick_stream;
        s1_row      <= row_index[pick_stream];
      end
    end
  end

  // Credits and row counters
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    localparam logic [6:0] ROWS    = (s >= 4) ? SEARCH_ROWS : BASE_ROWS;
    localparam logic [6:0] CREDITS = (s >= 4) ? SEARCH_CREDITS : BASE_CREDITS;

    logic        setup_write;
    logic        step_write;
    logic        address_clk;
    logic        span_clk;
    logic [31:0] address;
    logic [23:0] span;

    assign setup_write = setup_last && setup_stream == 3'(s);
    assign step_write  = s2_done && s2_stream == 3'(s);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit[s] <= CREDITS;
      end else begin
        credit[s] <= credit[s] + {6'd0, release_pulse[s]} - {6'd0, spend[s]};
      end
    end

    // Rows are counted at selection, addresses step when a row leaves stage 3.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        row_index[s] <= ROWS[5:0];
      end else if (setup_write) begin
        row_index[s] <= 6'd0;
      end else if (spend[s]) begin
        row_index[s] <= row_index[s] + 6'd1;
      end
    end

    clock_gate u_address_gate (
      .clk         (clk),
      .enable      (setup_write || step_write),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk or negedge rst_n) begin
      if (!rst_n) begin
        address <= 32'd0;
      end else if (setup_write) begin
        address <= setup_address;
      end else begin
        address <= s2_next_address;
      end
    end

    assign row_address[s] = address;

    // Clipped spans
    clock_gate u_span_gate (
      .clk         (clk),
      .enable      (setup_write),
      .test_enable (scan_en),
      .gated_clk   (span_clk)
    );

    always_ff @(posedge span_clk or negedge rst_n) begin
      if (!rst_n) begin
        span <= 24'd0;
      end else begin
        span <= {setup_first_pixel, setup_end_pixel, setup_first_row, setup_end_row};
      end
    end

    assign {first_pixel[s], end_pixel[s], first_row[s], end_row[s]} = span;
  end

  // ===========================================================================
  // Stage 2: row span
  // ===========================================================================

  logic        s2_ready;
  logic        s2_load;
  logic        s2_clk;
  logic        s2_second;
  logic [15:0] s2_stride;
  logic [16:0] s2_low_sum;
  logic [15:0] s2_high_step;
  logic [1:0]  s2_engine;
  logic        s2_kind;
  logic        s2_zero;
  logic [31:0] s2_address;
  logic [5:0]  s2_first;
  logic [5:0]  s2_end;
  logic [1:0]  s2_last_beat;

  logic [31:0] span_address;
  logic [5:0]  span_first;
  logic [5:0]  span_end;
  logic        span_zero;
  logic [5:0]  span_last_byte;
  logic [1:0]  span_last_beat;

  // The previous row of the same stream may still be writing its step back.
  assign span_address      = (s2_valid && s2_stream == s1_stream) ? s2_next_address : row_address[s1_stream];
  assign span_first        = first_pixel[s1_stream];
  assign span_end          = end_pixel[s1_stream];
  assign span_zero         = (s1_row < first_row[s1_stream]) || (s1_row >= end_row[s1_stream])
                             || (span_first >= span_end);
  assign span_last_byte    = {2'b00, span_address[3:0]} + span_end - span_first - 6'd1;
  assign span_last_beat    = 2'(span_last_byte >> 4);
  assign s1_advance        = s1_valid && s2_ready;

  assign s2_load = s2_ready && s1_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (s2_ready) begin
      s2_valid <= s1_valid;
    end
  end

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (s2_load),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_stride    <= 16'd0;
      s2_engine    <= 2'd0;
      s2_kind      <= 1'b0;
      s2_zero      <= 1'b0;
      s2_address   <= 32'd0;
      s2_first     <= 6'd0;
      s2_end       <= 6'd0;
      s2_last_beat <= 2'd0;
    end else begin
      s2_stride    <= stream_loaded[s1_stream] ? window_stride : current_stride;
      s2_engine    <= s1_stream[1:0];
      s2_kind      <= s1_stream[2];
      s2_zero      <= span_zero;
      s2_address   <= span_address;
      s2_first     <= span_first;
      s2_end       <= span_end;
      s2_last_beat <= span_last_beat;
    end
  end

  // Next row of the stream: the upper half is incremented in parallel and picked by the carry.
  assign s2_stream       = {s2_kind, s2_engine};
  assign s2_low_sum      = {1'b0, s2_address[15:0]} + {1'b0, s2_stride};
  assign s2_high_step    = s2_address[31:16] + 16'd1;
  assign s2_next_address = {s2_low_sum[16] ? s2_high_step : s2_address[31:16], s2_low_sum[15:0]};

  // ===========================================================================
  // Stage 3: bursts and descriptor
  // ===========================================================================
  // A row is one burst of up to four beats, or two when its beats cross a
  // 4 KB boundary. The descriptor goes to the queue with the first burst.

  logic        ar_ready;
  logic        ar_push;
  logic [27:0] ar_push_address;
  logic [1:0]  ar_push_length;
  logic        crossing;
  logic [1:0]  first_length;
  logic [1:0]  second_length;
  logic [6:0]  delta;

  assign crossing      = (&s2_address[11:6]) && ({1'b0, s2_address[5:4]} + {1'b0, s2_last_beat} > 3'd3);
  assign first_length  = crossing ? ~s2_address[5:4] : s2_last_beat;
  assign second_length = s2_last_beat - first_length - 2'd1;

  // Byte offset of the first in-frame pixel less its index
  assign delta = {3'b000, s2_address[3:0]} - {1'b0, s2_first};

  assign s2_done = s2_valid && (s2_zero   ? row_ready
                              : s2_second ? ar_ready
                              :             row_ready && ar_ready && !crossing);
  assign s2_ready = !s2_valid || s2_done;

  assign row_valid  = s2_valid && !s2_second && (s2_zero || ar_ready);
  assign row_engine = s2_engine;
  assign row_kind   = s2_kind;
  assign row_beats  = s2_zero ? 3'd0 : {1'b0, s2_last_beat} + 3'd1;
  assign row_align  = s2_zero ? 2'd0 : 2'((delta + 7'd15) >> 4);
  assign row_shift  = s2_zero ? 4'd0 : 4'(delta - 7'd1);
  assign row_first  = s2_zero ? 6'd0 : s2_first;
  assign row_end    = s2_zero ? 6'd0 : s2_end;

  assign ar_push         = s2_valid && !s2_zero && ar_ready && (s2_second || row_ready);
  assign ar_push_address = s2_second ? {s2_address[31:12] + 20'd1, 8'd0} : s2_address[31:4];
  assign ar_push_length  = s2_second ? second_length : first_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_second <= 1'b0;
    end else if (s2_done) begin
      s2_second <= 1'b0;
    end else if (ar_push && crossing) begin
      s2_second <= 1'b1;
    end
  end

  // ===========================================================================
  // Read address register slice
  // ===========================================================================

  logic        ar_main_valid;
  logic [27:0] ar_main_address;
  logic [1:0]  ar_main_length;
  logic        ar_skid_valid;
  logic [27:0] ar_skid_address;
  logic [1:0]  ar_skid_length;
  logic        ar_open;
  logic        ar_main_clk;
  logic        ar_skid_clk;

  assign ar_ready = !ar_skid_valid;
  assign ar_open  = !ar_main_valid || m_axi_arready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_main_valid <= 1'b0;
      ar_skid_valid <= 1'b0;
    end else if (ar_open) begin
      ar_main_valid <= ar_skid_valid || ar_push;
      ar_skid_valid <= 1'b0;
    end else if (ar_push) begin
      ar_skid_valid <= 1'b1;
    end
  end

  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (ar_open && (ar_skid_valid || ar_push)),
    .test_enable (scan_en),
    .gated_clk   (ar_main_clk)
  );

  always_ff @(posedge ar_main_clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_main_address <= 28'd0;
      ar_main_length  <= 2'd0;
    end else if (ar_skid_valid) begin
      ar_main_address <= ar_skid_address;
      ar_main_length  <= ar_skid_length;
    end else begin
      ar_main_address <= ar_push_address;
      ar_main_length  <= ar_push_length;
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!ar_open && ar_push),
    .test_enable (scan_en),
    .gated_clk   (ar_skid_clk)
  );

  always_ff @(posedge ar_skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_skid_address <= 28'd0;
      ar_skid_length  <= 2'd0;
    end else begin
      ar_skid_address <= ar_push_address;
      ar_skid_length  <= ar_push_length;
    end
  end

  assign m_axi_araddr  = {ar_main_address, 4'h0};
  assign m_axi_arlen   = {6'd0, ar_main_length};
  assign m_axi_arvalid = ar_main_valid;

  assign busy = setup_busy || !(&stream_done) || s1_valid || s2_valid || ar_main_valid || ar_skid_valid;

endmodule
