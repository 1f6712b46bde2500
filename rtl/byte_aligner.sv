// =============================================================================
// byte_aligner.sv : read beats to pixel-aligned tile row chunks
// =============================================================================

module byte_aligner (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // AXI4 read data
  input  logic [127:0]    m_axi_rdata,
  input  logic [1:0]      m_axi_rresp,
  input  logic            m_axi_rvalid,
  output logic            m_axi_rready,
  output logic            read_error,

  // Oldest requested row
  input  logic            queue_valid,
  output logic            queue_pop,
  input  logic [1:0]      queue_engine,
  input  logic            queue_kind,
  input  logic [2:0]      queue_beats,
  input  logic [1:0]      queue_align,
  input  logic [3:0]      queue_shift,
  input  logic [5:0]      queue_first,
  input  logic [5:0]      queue_end,

  // Engine word slots
  input  logic [3:0][7:0] slot_free,

  // Chunk of 16 pixels
  output logic            chunk_valid,
  output logic [1:0]      chunk_engine,
  output logic            chunk_kind,
  output logic [1:0]      chunk_index,
  output logic [127:0]    chunk_data,

  output logic            busy
);

  // ===========================================================================
  // Beat buffer
  // ===========================================================================
  // Two entries, so that RREADY comes straight from a flop.

  logic [127:0] beat_entry [2];
  logic         beat_write_slot;
  logic         beat_read_slot;
  logic [1:0]   beat_count;
  logic [1:0]   beat_count_next;
  logic         beat_accept;
  logic         beat_pop;
  logic         beat_present;
  logic [127:0] beat_head;

  assign beat_accept     = m_axi_rvalid && m_axi_rready;
  assign beat_present    = beat_count != 2'd0;
  assign beat_head       = beat_entry[beat_read_slot];
  assign beat_count_next = beat_count + {1'b0, beat_accept} - {1'b0, beat_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_write_slot <= 1'b0;
      beat_read_slot  <= 1'b0;
      beat_count      <= 2'd0;
      m_axi_rready    <= 1'b0;
      read_error      <= 1'b0;
    end else begin
      if (beat_accept) begin
        beat_write_slot <= !beat_write_slot;
      end
      if (beat_pop) begin
        beat_read_slot <= !beat_read_slot;
      end
      beat_count   <= beat_count_next;
      m_axi_rready <= beat_count_next != 2'd2;
      read_error   <= beat_accept && (m_axi_rresp != 2'b00);
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_beat
    logic         slot_write;
    logic         slot_clk;
    logic [127:0] stored;

    assign slot_write = beat_accept && beat_write_slot == 1'(slot);

    clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= 128'd0;
      end else begin
        stored <= m_axi_rdata;
      end
    end

    assign beat_entry[slot] = stored;
  end

  // ===========================================================================
  // Row walk
  // ===========================================================================
  // Chunk c holds pixels 16c..16c+15. It is cut from beats u-1 and u, where
  // u = c + align, so a chunk takes at most one new beat. A row whose first
  // in-frame byte lies further into its beat than that pixel's index (align 1)
  // loads beat 0 first. Pixels outside the row's in-frame span are zero,
  // whatever the beats hold.

  logic         active_valid;
  logic [1:0]   active_engine;
  logic         active_kind;
  logic [2:0]   active_beats;
  logic [1:0]   active_align;
  logic [3:0]   active_shift;
  logic [5:0]   active_first;
  logic [5:0]   active_end;
  logic [1:0]   active_chunk;
  logic         active_preload;
  logic [127:0] carry;

  logic [3:0]   upper;
  logic         take_beat;
  logic         last_chunk;
  logic [7:0]   engine_free;
  logic         chunk_room;
  logic         emit;
  logic         preload_pop;
  logic         row_finish;
  logic         row_clk;
  logic         carry_clk;

  assign upper       = {2'b00, active_chunk} + {{2{active_align[1]}}, active_align};
  assign take_beat   = !upper[3] && (upper[2:0] < active_beats);
  assign last_chunk  = active_chunk == (active_kind ? 2'd2 : 2'd1);
  assign engine_free = slot_free[active_engine];

  // Slots that the chunk writes
  always_comb begin
    case ({active_kind, active_chunk})
      3'b000:  chunk_room = &engine_free[3:0];
      3'b001:  chunk_room = &engine_free[7:4];
      3'b100:  chunk_room = &engine_free[2:0];
      3'b101:  chunk_room = &engine_free[5:2];
      3'b110:  chunk_room = &engine_free[7:5];
      default: chunk_room = 1'b0;
    endcase
  end

  assign emit        = active_valid && !active_preload && chunk_room && (!take_beat || beat_present);
  assign preload_pop = active_valid && active_preload && beat_present;
  assign beat_pop    = preload_pop || (emit && take_beat);
  assign row_finish  = emit && last_chunk;
  assign queue_pop   = queue_valid && (!active_valid || row_finish);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_valid   <= 1'b0;
      active_chunk   <= 2'd0;
      active_preload <= 1'b0;
    end else if (queue_pop) begin
      active_valid   <= 1'b1;
      active_chunk   <= 2'd0;
      active_preload <= queue_align == 2'd1;
    end else if (row_finish) begin
      active_valid <= 1'b0;
    end else begin
      if (emit) begin
        active_chunk <= active_chunk + 2'd1;
      end
      if (preload_pop) begin
        active_preload <= 1'b0;
      end
    end
  end

  // Row fields
  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (queue_pop),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_engine <= 2'd0;
      active_kind   <= 1'b0;
      active_beats  <= 3'd0;
      active_align  <= 2'd0;
      active_shift  <= 4'd0;
      active_first  <= 6'd0;
      active_end    <= 6'd0;
    end else begin
      active_engine <= queue_engine;
      active_kind   <= queue_kind;
      active_beats  <= queue_beats;
      active_align  <= queue_align;
      active_shift  <= queue_shift;
      active_first  <= queue_first;
      active_end    <= queue_end;
    end
  end

  // Carry beat
  clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (beat_pop),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk or negedge rst_n) begin
    if (!rst_n) begin
      carry <= 128'd0;
    end else begin
      carry <= beat_head;
    end
  end

  // ===========================================================================
  // Chunk
  // ===========================================================================

  logic [255:0] beat_pair;
  logic [127:0] beat_pair_shifted;
  logic [4:0]   byte_shift;

  assign beat_pair         = {beat_head, carry};
  assign byte_shift        = {1'b0, active_shift} + 5'd1;
  assign beat_pair_shifted = beat_pair[{byte_shift, 3'b000} +: 128];

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic [5:0] pixel;
    logic       in_frame;

    assign pixel    = {active_chunk, 4'(lane)};
    assign in_frame = (pixel >= active_first) && (pixel < active_end);

    assign chunk_data[8*lane +: 8] = in_frame ? beat_pair_shifted[8*lane +: 8] : 8'h00;
  end

  assign chunk_valid  = emit;
  assign chunk_engine = active_engine;
  assign chunk_kind   = active_kind;
  assign chunk_index  = active_chunk;

  assign busy = active_valid || beat_present;

endmodule
