// =============================================================================
// tile_buffer.sv : base and search SRAMs, write counters, releases
// =============================================================================

module tile_buffer #(
  parameter  int LANES   = xcorr_pkg::LANES,
  localparam int ROWS    = 1 + (LANES + 13) / 15,
  localparam int STREAMS = 2 * ROWS
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Tile words from the pin registers
  input  logic                    word_valid,
  input  logic                    word_kind,
  input  logic [47:0]             word_data,

  // Base reads
  input  logic                    base_wanted,
  input  logic                    base_read,
  input  logic [7:0]              base_address,
  output logic                    base_room,
  output logic [6:0]              base_rows_written,
  output logic [31:0]             base_data,

  // Search reads, lower index first
  input  logic [STREAMS-1:0]      read_request,
  input  logic [STREAMS-1:0]      read_bank,
  input  logic [STREAMS-1:0][7:0] read_address,
  output logic [STREAMS-1:0]      read_grant,
  output logic [7:0]              search_rows_written,
  output logic [47:0]             bank_a_data,
  output logic [47:0]             bank_b_data,

  // Row releases
  input  logic                    base_release_add,
  input  logic [1:0]              search_release_add,
  output logic                    base_release,
  output logic                    search_release,

  // Memory test
  input  logic                    bist_en,
  input  logic                    bist_read,
  input  logic                    bist_write,
  input  logic [7:0]              bist_addr,
  input  logic                    bist_data
);

  // ---------------------------------------------------------------------------
  // Base writes
  // ---------------------------------------------------------------------------

  // A base read is tied to a lane step and cannot move, so base words wait in a
  // short queue for a free port cycle. The issue stage holds a read back while
  // the queue could overflow. Writes give way to every read slot the issue stage
  // could use, whether or not its step issues, which keeps the issue decision
  // off the write path.
  localparam int BASE_DEPTH = 3;

  logic             base_push;
  logic             base_slot;
  logic [2:0]       base_count_q;
  logic [2:0]       base_pending;
  logic             base_write;
  logic             base_write_q;
  logic             base_read_q;
  logic [7:0]       base_address_q;
  logic [2:0]       base_word_q;
  logic [6:0]       base_row_q;
  logic             base_queue_clk;
  logic [BASE_DEPTH-1:0][31:0] base_queue_q;

  assign base_push    = word_valid && !word_kind;
  assign base_pending = base_count_q + 3'(base_push) - 3'(base_write_q);
  assign base_room    = (base_pending != 3'(BASE_DEPTH));
  assign base_slot    = base_wanted && base_room;
  assign base_write   = !base_slot && (base_pending != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_count_q <= 3'd0;
      base_write_q <= 1'b0;
      base_read_q  <= 1'b0;
      base_word_q  <= 3'd0;
      base_row_q   <= 7'd0;
    end else begin
      base_count_q <= base_pending;
      base_write_q <= base_write;
      base_read_q  <= base_read;
      if (base_write) begin
        base_word_q <= base_word_q + 3'd1;
        if (base_word_q == 3'd7) begin
          base_row_q <= base_row_q + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (base_slot) begin
      base_address_q <= base_address;
    end else if (base_write) begin
      base_address_q <= {base_row_q[4:0], base_word_q};
    end
  end

  clock_gate u_base_queue_gate (
    .clk         (clk),
    .enable      (base_push | base_write_q),
    .test_enable (scan_en),
    .gated_clk   (base_queue_clk)
  );

  // Entry 0 is the word being written
  always_ff @(posedge base_queue_clk) begin
    for (int e = 0; e < BASE_DEPTH - 1; e++) begin
      if (base_push && (3'(e) == base_count_q - 3'(base_write_q))) begin
        base_queue_q[e] <= word_data[31:0];
      end else if (base_write_q) begin
        base_queue_q[e] <= base_queue_q[e + 1];
      end
    end
    base_queue_q[BASE_DEPTH-1] <= word_data[31:0];
  end

  assign base_rows_written = base_row_q;

  sram_1p #(
    .WIDTH (32)
  ) u_base (
    .clk        (clk),
    .read       (base_read_q),
    .write      (base_write_q),
    .addr       (base_address_q),
    .wdata      (base_queue_q[0]),
    .rdata      (base_data),
    .bist_en    (bist_en),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata ({32{bist_data}})
  );

  // ---------------------------------------------------------------------------
  // Search writes
  // ---------------------------------------------------------------------------

  // Global search row g lives in bank g[0] at slot g[5:1]. Writes take the bank
  // port ahead of any read.
  logic        search_push;
  logic [2:0]  search_word_q;
  logic [7:0]  search_row_q;
  logic [1:0]  bank_write;
  logic        search_data_clk;
  logic [47:0] search_data_q;

  assign search_push   = word_valid && word_kind;
  assign bank_write[0] = search_push && !search_row_q[0];
  assign bank_write[1] = search_push && search_row_q[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_word_q <= 3'd0;
      search_row_q  <= 8'd0;
    end else if (search_push) begin
      search_word_q <= search_word_q + 3'd1;
      if (search_word_q == 3'd7) begin
        search_row_q <= search_row_q + 8'd1;
      end
    end
  end

  clock_gate u_search_data_gate (
    .clk         (clk),
    .enable      (search_push),
    .test_enable (scan_en),
    .gated_clk   (search_data_clk)
  );

  always_ff @(posedge search_data_clk) begin
    search_data_q <= word_data;
  end

  assign search_rows_written = search_row_q;

  // ---------------------------------------------------------------------------
  // Search bank ports
  // ---------------------------------------------------------------------------

  logic [1:0][STREAMS-1:0] bank_grant;
  logic [1:0][7:0]         bank_read_address;
  logic [1:0]              bank_taken;
  logic [1:0]              bank_read_q;
  logic [1:0]              bank_write_q;
  logic [1:0][7:0]         bank_address_q;
  logic [1:0][47:0]        bank_data;

  // Fixed priority per bank
  for (genvar b = 0; b < 2; b++) begin : g_arbiter
    logic [STREAMS-1:0] grant;
    logic [7:0]         address;
    logic               taken;

    always_comb begin
      grant   = '0;
      address = '0;
      taken   = bank_write[b];
      for (int s = 0; s < STREAMS; s++) begin
        if (read_request[s] && (read_bank[s] == (b == 1)) && !taken) begin
          grant[s] = 1'b1;
          address  = read_address[s];
          taken    = 1'b1;
        end
      end
    end

    assign bank_grant[b]        = grant;
    assign bank_read_address[b] = address;
    assign bank_taken[b]        = taken;
  end

  assign read_grant = bank_grant[0] | bank_grant[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read_q  <= 2'b00;
      bank_write_q <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_read_q[b] <= |bank_grant[b];
      end
      bank_write_q <= bank_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (bank_write[b]) begin
        bank_address_q[b] <= {search_row_q[5:1], search_word_q};
      end else if (bank_taken[b]) begin
        bank_address_q[b] <= bank_read_address[b];
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sram_1p #(
      .WIDTH (48)
    ) u_search (
      .clk        (clk),
      .read       (bank_read_q[b]),
      .write      (bank_write_q[b]),
      .addr       (bank_address_q[b]),
      .wdata      (search_data_q),
      .rdata      (bank_data[b]),
      .bist_en    (bist_en),
      .bist_read  (bist_read),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_wdata ({48{bist_data}})
    );
  end

  assign bank_a_data = bank_data[0];
  assign bank_b_data = bank_data[1];

  // ---------------------------------------------------------------------------
  // Release pulses
  // ---------------------------------------------------------------------------

  logic [1:0] base_owed_q;
  logic [2:0] search_owed_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_owed_q    <= 2'd0;
      search_owed_q  <= 3'd0;
      base_release   <= 1'b0;
      search_release <= 1'b0;
    end else begin
      base_owed_q    <= base_owed_q + 2'(base_release_add) - 2'(base_owed_q != 2'd0);
      search_owed_q  <= search_owed_q + 3'(search_release_add) - 3'(search_owed_q != 3'd0);
      base_release   <= (base_owed_q != 2'd0);
      search_release <= (search_owed_q != 3'd0);
    end
  end

endmodule
