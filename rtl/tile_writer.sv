// =============================================================================
// tile_writer.sv : one engine's tile row words and write port
// =============================================================================

module tile_writer
  import xcorr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Chunk for this engine
  input  logic         chunk_valid,
  input  logic         chunk_kind,
  input  logic [1:0]   chunk_index,
  input  logic [127:0] chunk_data,
  output logic [7:0]   slot_free,

  // Tile stream
  output logic         tile_valid,
  output logic         tile_kind,
  output logic [47:0]  tile_data,

  output logic         busy
);

  // ===========================================================================
  // Word slots
  // ===========================================================================
  // Slot j holds word j of a row: base pixels 4j..4j+3 with bytes 4 and 5
  // zero, or search pixels 6j..6j+5. A slot may take the next row's bytes
  // as soon as its word has gone out, so rows of one engine overlap.

  logic [47:0]         slot_word [WORD_ROW];
  logic [WORD_ROW-1:0] slot_valid;
  logic [WORD_ROW-1:0] slot_kind;
  logic [WORD_ROW-1:0] slot_complete;
  logic [2:0]          drain_slot;
  logic                drain;

  assign drain = slot_valid[drain_slot];

  for (genvar slot = 0; slot < WORD_ROW; slot++) begin : g_slot
    localparam logic [1:0] BASE_CHUNK         = 2'(slot / 4);
    localparam logic [1:0] SEARCH_FIRST_CHUNK = 2'((6 * slot) / 16);
    localparam logic [1:0] SEARCH_LAST_CHUNK  = 2'((6 * slot + 5) / 16);
    localparam int         TAIL_START         = (SEARCH_FIRST_CHUNK == SEARCH_LAST_CHUNK) ? 0
                                                : 16 * int'(SEARCH_LAST_CHUNK) - 6 * slot;

    logic [47:0]            value;
    logic                   tail_clk;
    logic [47:8*TAIL_START] tail_stored;

    assign slot_free[slot]     = !slot_valid[slot] || (drain && drain_slot == 3'(slot));
    assign slot_complete[slot] = chunk_valid && chunk_index == (chunk_kind ? SEARCH_LAST_CHUNK : BASE_CHUNK);

    for (genvar position = 0; position < 6; position++) begin : g_byte
      localparam int SEARCH_PIXEL = 6 * slot + position;
      localparam int BASE_PIXEL   = 4 * slot + position;

      if (position < 4) begin : g_base
        assign value[8 * position +: 8] = chunk_kind ? chunk_data[8 * (SEARCH_PIXEL % 16) +: 8]
                                                     : chunk_data[8 * (BASE_PIXEL % 16) +: 8];
      end else begin : g_search_only
        assign value[8 * position +: 8] = chunk_kind ? chunk_data[8 * (SEARCH_PIXEL % 16) +: 8] : 8'h00;
      end
    end

    // Bytes written with the last chunk of the word
    clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (slot_complete[slot]),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge tail_clk or negedge rst_n) begin
      if (!rst_n) begin
        tail_stored <= '0;
      end else begin
        tail_stored <= value[47:8*TAIL_START];
      end
    end

    assign slot_word[slot][47:8*TAIL_START] = tail_stored;

    // A search word that straddles two chunks takes its first bytes one chunk earlier.
    if (TAIL_START > 0) begin : g_head
      logic                    head_write;
      logic                    head_clk;
      logic [8*TAIL_START-1:0] head_stored;

      assign head_write = chunk_valid && chunk_index == (chunk_kind ? SEARCH_FIRST_CHUNK : BASE_CHUNK);

      clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_write),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
      );

      always_ff @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
          head_stored <= '0;
        end else begin
          head_stored <= value[8*TAIL_START-1:0];
        end
      end

      assign slot_word[slot][8*TAIL_START-1:0] = head_stored;
    end

    // A completing write wins over the drain of the old word in the same cycle,
    // because the old word leaves through the port register in that cycle.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid[slot] <= 1'b0;
        slot_kind[slot]  <= 1'b0;
      end else if (slot_complete[slot]) begin
        slot_valid[slot] <= 1'b1;
        slot_kind[slot]  <= chunk_kind;
      end else if (drain && drain_slot == 3'(slot)) begin
        slot_valid[slot] <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Write port
  // ===========================================================================

  logic port_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
    end else begin
      tile_valid <= drain;
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (drain),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_slot <= 3'd0;
      tile_kind  <= 1'b0;
      tile_data  <= 48'd0;
    end else begin
      drain_slot <= drain_slot + 3'd1;
      tile_kind  <= slot_kind[drain_slot];
      tile_data  <= slot_word[drain_slot];
    end
  end

  assign busy = (|slot_valid) || tile_valid;

endmodule
