// =============================================================================
// row_shifter.sv : search-row shift register, shadow and tail feed
// =============================================================================

module row_shifter #(
  parameter  int LANES = xcorr_pkg::LANES,
  parameter  int INDEX = 0,
  localparam int LOW   = (INDEX == 0) ? 0 : 15 * INDEX - 14,
  localparam int HIGH  = (15 * INDEX + 14 < LANES - 1) ? 15 * INDEX + 14 : LANES - 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Row descriptors
  input  logic [3:0]            active_lag_column,
  input  logic [3:0]            active_lag_row,
  input  logic [5:0]            active_search_row,
  input  logic [3:0]            head_lag_column,
  input  logic [3:0]            head_lag_row,
  input  logic [7:0]            head_search_row,
  input  logic [7:0]            search_rows_written,

  // Issue stage
  input  logic                  step_on_head,
  input  logic [4:0]            step_column,
  input  logic                  step_issue,
  output logic                  step_ready,
  output logic                  shadow_ready,

  // Shift stage
  input  logic                  shift_valid,
  input  logic                  shift_copy,
  output logic [HIGH:LOW][7:0]  row_bytes,

  // Search bank reads
  output logic                  tail_request,
  output logic                  tail_bank,
  output logic [7:0]            tail_address,
  input  logic                  tail_grant,
  output logic                  head_request,
  output logic                  head_bank,
  output logic [7:0]            head_address,
  input  logic                  head_grant,
  input  logic [47:0]           bank_a_data,
  input  logic [47:0]           bank_b_data
);

  // Positions LANES..TOP stage the bytes of the next tail word.
  localparam int TOP   = LANES + 5;
  localparam int DEPTH = 2;

  // Tail feed of a row: register in use, alignment shifts, tail words
  typedef struct packed {
    logic       used;
    logic [2:0] align;
    logic [2:0] tail_words;
  } feed_t;

  // Shadow load of a row: first word, word count, word holding column LANES
  typedef struct packed {
    logic [2:0] first_word;
    logic [2:0] head_words;
    logic [2:0] tail_word;
  } load_t;

  // ---------------------------------------------------------------------------
  // Row geometry
  // ---------------------------------------------------------------------------

  // Position p of this register holds search column p + lag_column - 15 * INDEX.
  // The shadow loads the words up to the one holding position LANES, the tail
  // words follow through the staging bytes, one word every six steps.
  function automatic int tail_start(input int lag_column);
    return lag_column + LANES - 15 * INDEX;
  endfunction

  function automatic feed_t row_feed(input logic [3:0] lag_column, input logic [3:0] lag_row);
    feed_t feed;
    int    start;
    feed = '0;
    for (int column = 0; column < 15; column++) begin
      start = tail_start(column);
      if ((lag_column == 4'(column)) && (start >= 1)) begin
        feed.used       = 1'b1;
        feed.align      = 3'(start % 6);
        feed.tail_words = 3'((start / 6 > 2) ? 7 - start / 6 : 5);
      end
    end
    feed.used = feed.used && (5'(lag_row) + 5'(INDEX) <= 5'd14);
    return feed;
  endfunction

  function automatic load_t row_load(input logic [3:0] lag_column);
    load_t load;
    int    first;
    int    tail;
    load = '0;
    for (int column = 0; column < 15; column++) begin
      first = (INDEX == 0) ? column / 6 : 0;
      tail  = tail_start(column) / 6;
      if ((lag_column == 4'(column)) && (tail_start(column) >= 1)) begin
        load.first_word = 3'(first);
        load.head_words = 3'(tail - first + 1);
        load.tail_word  = 3'(tail);
      end
    end
    return load;
  endfunction

  feed_t       active_feed;
  feed_t       head_feed;
  load_t       head_load;
  feed_t       step_feed;
  logic [5:0]  active_row;
  logic [7:0]  head_row;
  logic [7:0]  head_gap;
  logic        head_written_q;

  assign active_feed  = row_feed(active_lag_column, active_lag_row);
  assign head_feed    = row_feed(head_lag_column, head_lag_row);
  assign head_load    = row_load(head_lag_column);
  assign step_feed    = step_on_head ? head_feed : active_feed;
  assign active_row   = active_search_row + 6'(INDEX);
  assign head_row     = head_search_row + 8'(INDEX);
  assign head_gap     = search_rows_written - head_row;

  // The flag lags by a cycle, which is safe because a row never becomes
  // unwritten. It restarts low for each new head row.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_written_q <= 1'b0;
    end else begin
      head_written_q <= !shift_copy && (head_gap != 8'd0) && !head_gap[7];
    end
  end

  // ---------------------------------------------------------------------------
  // Shadow load
  // ---------------------------------------------------------------------------

  logic [2:0]          head_requested_q;
  logic [2:0]          head_landed_q;
  logic [2:0]          head_aligned_q;
  logic [2:0]          head_flight_q;
  logic                head_land;
  logic                head_loaded;
  logic                head_align;
  logic [47:0]         head_word;
  logic                shadow_clk;
  logic [TOP:LOW][7:0] shadow_q;

  assign head_request = head_feed.used && head_written_q && (head_requested_q != head_load.head_words);
  assign head_bank    = head_row[0];
  assign head_address = {head_row[5:1], head_load.first_word + head_requested_q};

  assign head_land    = head_flight_q[2];
  assign head_loaded  = (head_landed_q == head_load.head_words);
  assign head_align   = head_loaded && (head_aligned_q != head_feed.align);
  assign shadow_ready = !head_feed.used || (head_loaded && !head_align);
  assign head_word    = head_bank ? bank_b_data : bank_a_data;

  // Read data returns three cycles after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_flight_q <= 3'b000;
    end else begin
      head_flight_q <= {head_flight_q[1:0], head_grant};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_requested_q <= 3'd0;
      head_landed_q    <= 3'd0;
      head_aligned_q   <= 3'd0;
    end else if (shift_copy) begin
      head_requested_q <= 3'd0;
      head_landed_q    <= 3'd0;
      head_aligned_q   <= 3'd0;
    end else begin
      if (head_grant) begin
        head_requested_q <= head_requested_q + 3'd1;
      end
      if (head_land) begin
        head_landed_q <= head_landed_q + 3'd1;
      end
      if (head_align) begin
        head_aligned_q <= head_aligned_q + 3'd1;
      end
    end
  end

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (head_land | head_align),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  // Words enter at the top and move down by six, then by one to align
  always_ff @(posedge shadow_clk) begin
    for (int p = LOW; p < LANES; p++) begin
      shadow_q[p] <= head_land ? shadow_q[p + 6] : shadow_q[p + 1];
    end
    for (int p = LANES; p < TOP; p++) begin
      shadow_q[p] <= head_land ? head_word[8 * (p - LANES) +: 8] : shadow_q[p + 1];
    end
    shadow_q[TOP] <= head_word[47:40];
  end

  // ---------------------------------------------------------------------------
  // Tail feed
  // ---------------------------------------------------------------------------

  logic                     tail_on_head_q;
  logic [2:0]               tail_word_q;
  logic [2:0]               tail_left_q;
  logic [1:0]               tail_pending_q;
  logic [5:0]               tail_row;
  logic [2:0]               tail_flight_q;
  logic [2:0]               tail_flight_bank_q;
  logic                     tail_push;
  logic [47:0]              tail_word;
  logic [2:0]               step_load_index;
  logic [5:0]               step_phase;
  logic                     step_load;
  logic                     step_claim;
  logic [2:0]               load_q;
  logic                     tail_load;
  logic [1:0]               queue_count_q;
  logic                     queue_clk;
  logic [DEPTH-1:0][47:0]   queue_q;

  assign tail_row     = tail_on_head_q ? head_row[5:0] : active_row;
  assign tail_bank    = tail_row[0];
  assign tail_address = {tail_row[5:1], tail_word_q};
  assign tail_request = (tail_left_q != 3'd0) && (tail_pending_q != 2'(DEPTH)) && (!tail_on_head_q || head_written_q);

  // The tail of the active row is read first, then that of the head row.
  // A copy turns the head row into the active one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_on_head_q <= 1'b0;
      tail_word_q    <= 3'd0;
      tail_left_q    <= 3'd0;
    end else begin
      if (tail_grant) begin
        tail_word_q <= tail_word_q + 3'd1;
        tail_left_q <= tail_left_q - 3'd1;
      end else if (!tail_on_head_q && (tail_left_q == 3'd0)) begin
        tail_word_q <= head_load.tail_word + 3'd1;
        tail_left_q <= head_feed.used ? head_feed.tail_words : 3'd0;
      end
      if (shift_copy) begin
        tail_on_head_q <= 1'b0;
      end else if (!tail_on_head_q && (tail_left_q == 3'd0)) begin
        tail_on_head_q <= 1'b1;
      end
    end
  end

  // Load steps of the issue stage
  assign step_phase = 6'(step_column) + 6'(step_feed.align) + 6'd1;

  always_comb begin
    case (step_phase)
      6'd6:    step_load_index = 3'd1;
      6'd12:   step_load_index = 3'd2;
      6'd18:   step_load_index = 3'd3;
      6'd24:   step_load_index = 3'd4;
      6'd30:   step_load_index = 3'd5;
      default: step_load_index = 3'd0;
    endcase
  end

  assign step_load  = step_feed.used && (step_load_index != 3'd0) && (step_load_index <= step_feed.tail_words);
  assign step_ready = !step_load || (tail_pending_q != 2'd0);
  assign step_claim = step_issue && step_load;

  // Words requested and not yet claimed by a load step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_pending_q <= 2'd0;
    end else begin
      tail_pending_q <= tail_pending_q + 2'(tail_grant) - 2'(step_claim);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_flight_q <= 3'b000;
      load_q        <= 3'b000;
    end else begin
      tail_flight_q <= {tail_flight_q[1:0], tail_grant};
      load_q        <= {load_q[1:0], step_claim};
    end
  end

  always_ff @(posedge clk) begin
    tail_flight_bank_q <= {tail_flight_bank_q[1:0], tail_bank};
  end

  assign tail_push = tail_flight_q[2];
  assign tail_load = load_q[2];
  assign tail_word = tail_flight_bank_q[2] ? bank_b_data : bank_a_data;

  // Tail word queue
  // Claims and grants both reach the queue three cycles late, so the pending
  // count bounds its fill.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count_q <= 2'd0;
    end else begin
      queue_count_q <= queue_count_q + 2'(tail_push) - 2'(tail_load);
    end
  end

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (tail_push | tail_load),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (tail_load) begin
      queue_q[0] <= (queue_count_q == 2'd2) ? queue_q[1] : tail_word;
    end else if (queue_count_q == 2'd0) begin
      queue_q[0] <= tail_word;
    end
    queue_q[1] <= tail_word;
  end

  // ---------------------------------------------------------------------------
  // Active register
  // ---------------------------------------------------------------------------

  logic                active_clk;
  logic [TOP:LOW][7:0] active_q;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (shift_valid | shift_copy),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (shift_copy) begin
      active_q <= shadow_q;
    end else begin
      for (int p = LOW; p < LANES; p++) begin
        active_q[p] <= active_q[p + 1];
      end
      for (int p = LANES; p < TOP; p++) begin
        active_q[p] <= tail_load ? queue_q[0][8 * (p - LANES) +: 8] : active_q[p + 1];
      end
      active_q[TOP] <= queue_q[0][47:40];
    end
  end

  assign row_bytes = active_q[HIGH:LOW];

endmodule
