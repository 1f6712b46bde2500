// =============================================================================
// xcorr_engine.sv : correlation engine partition for one separation
// =============================================================================

module xcorr_engine #(
  parameter int LANES = xcorr_pkg::LANES
) (
  input  logic                             core_clk,
  input  logic                             core_rst_n,
  input  logic                             scan_en,
  input  logic                             test_mode,
  input  logic [xcorr_pkg::SCAN_CHAINS-1:0] scan_in,
  output logic [xcorr_pkg::SCAN_CHAINS-1:0] scan_out,

  // Tile stream
  input  logic                             tile_valid,
  input  logic                             tile_kind,
  input  logic [47:0]                      tile_data,
  output logic                             tile_base_release,
  output logic                             tile_search_release,

  // Result
  output logic                             result_valid,
  input  logic                             result_ack,
  output logic [3:0]                       result_peak_dx,
  output logic [3:0]                       result_peak_dy,
  output logic [8:0]                       result_frac_x,
  output logic [8:0]                       result_frac_y,
  output logic [7:0]                       result_ratio,
  output logic [26:0]                      result_range,
  output logic                             result_peak_ok,

  // Memory test
  input  logic                             mbist_run,
  output logic                             mbist_done,
  output logic [3:0]                       mbist_fail
);

  localparam int ROWS    = 1 + (LANES + 13) / 15;
  localparam int STREAMS = 2 * ROWS;

  // Lanes that can read search register r
  function automatic int low_lane(input int row);
    return (row == 0) ? 0 : 15 * row - 14;
  endfunction

  function automatic int high_lane(input int row);
    return (15 * row + 14 < LANES - 1) ? 15 * row + 14 : LANES - 1;
  endfunction

  function automatic int tap_offset(input int row);
    int offset;
    offset = 0;
    for (int r = 0; r < row; r++) begin
      offset += high_lane(r) - low_lane(r) + 1;
    end
    return offset;
  endfunction

  localparam int TAPS = tap_offset(ROWS);

  // ---------------------------------------------------------------------------
  // Reset and pin registers
  // ---------------------------------------------------------------------------

  logic        rst_n;
  logic        tile_valid_q;
  logic        tile_kind_q;
  logic [47:0] tile_data_q;
  logic        result_ack_q;
  logic        mbist_run_q;

  reset_sync u_reset_sync (
    .clk       (core_clk),
    .raw_rst_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_valid_q <= 1'b0;
      result_ack_q <= 1'b0;
      mbist_run_q  <= 1'b0;
    end else begin
      tile_valid_q <= tile_valid;
      result_ack_q <= result_ack;
      mbist_run_q  <= mbist_run;
    end
  end

  always_ff @(posedge core_clk) begin
    tile_kind_q <= tile_kind;
    tile_data_q <= tile_data;
  end

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Tile buffer
  // ---------------------------------------------------------------------------

  logic                    base_wanted;
  logic                    base_read;
  logic [7:0]              base_address;
  logic                    base_room;
  logic [6:0]              base_rows_written;
  logic [31:0]             base_data;
  logic [STREAMS-1:0]      read_request;
  logic [STREAMS-1:0]      read_bank;
  logic [STREAMS-1:0][7:0] read_address;
  logic [STREAMS-1:0]      read_grant;
  logic [7:0]              search_rows_written;
  logic [47:0]             bank_a_data;
  logic [47:0]             bank_b_data;
  logic                    base_release_add;
  logic [1:0]              search_release_add;
  logic                    bist_en;
  logic                    bist_read;
  logic                    bist_write;
  logic [7:0]              bist_addr;
  logic                    bist_data;

  tile_buffer #(
    .LANES (LANES)
  ) u_tile_buffer (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .word_valid          (tile_valid_q),
    .word_kind           (tile_kind_q),
    .word_data           (tile_data_q),
    .base_wanted         (base_wanted),
    .base_read           (base_read),
    .base_address        (base_address),
    .base_room           (base_room),
    .base_rows_written   (base_rows_written),
    .base_data           (base_data),
    .read_request        (read_request),
    .read_bank           (read_bank),
    .read_address        (read_address),
    .read_grant          (read_grant),
    .search_rows_written (search_rows_written),
    .bank_a_data         (bank_a_data),
    .bank_b_data         (bank_b_data),
    .base_release_add    (base_release_add),
    .search_release_add  (search_release_add),
    .base_release        (tile_base_release),
    .search_release      (tile_search_release),
    .bist_en             (bist_en),
    .bist_read           (bist_read),
    .bist_write          (bist_write),
    .bist_addr           (bist_addr),
    .bist_data           (bist_data)
  );

  // ---------------------------------------------------------------------------
  // Sequencing
  // ---------------------------------------------------------------------------

  logic [ROWS-1:0] tail_ready;
  logic [ROWS-1:0] shadow_ready;
  logic            step_issue;
  logic            step_on_head;
  logic [4:0]      step_column;
  logic [3:0]      active_lag_column;
  logic [3:0]      active_lag_row;
  logic [5:0]      active_search_row;
  logic [3:0]      head_lag_column;
  logic [3:0]      head_lag_row;
  logic [7:0]      head_search_row;
  logic            shift_valid;
  logic            shift_copy;
  logic [1:0]      byte_select;
  logic            accumulate;
  logic            accumulate_first;
  logic            chain_empty;
  logic            unload;

  engine_control #(
    .LANES (LANES)
  ) u_control (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .base_rows_written (base_rows_written),
    .base_room         (base_room),
    .base_wanted       (base_wanted),
    .base_read         (base_read),
    .base_address      (base_address),
    .base_release      (base_release_add),
    .search_release    (search_release_add),
    .tail_ready        (tail_ready),
    .shadow_ready      (shadow_ready),
    .step_issue        (step_issue),
    .step_on_head      (step_on_head),
    .step_column       (step_column),
    .active_lag_column (active_lag_column),
    .active_lag_row    (active_lag_row),
    .active_search_row (active_search_row),
    .head_lag_column   (head_lag_column),
    .head_lag_row      (head_lag_row),
    .head_search_row   (head_search_row),
    .shift_valid       (shift_valid),
    .shift_copy        (shift_copy),
    .byte_select       (byte_select),
    .accumulate        (accumulate),
    .accumulate_first  (accumulate_first),
    .chain_empty       (chain_empty),
    .unload            (unload)
  );

  // ---------------------------------------------------------------------------
  // Search-row shifters
  // ---------------------------------------------------------------------------

  // Register r serves lanes low_lane(r) to high_lane(r); their taps are packed
  // one register after the other.
  logic [TAPS-1:0][7:0]   row_taps;
  logic [LANES-1:0][7:0]  search_bytes;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    row_shifter #(
      .LANES (LANES),
      .INDEX (r)
    ) u_shifter (
      .clk                 (core_clk),
      .rst_n               (rst_n),
      .scan_en             (scan_en),
      .active_lag_column   (active_lag_column),
      .active_lag_row      (active_lag_row),
      .active_search_row   (active_search_row),
      .head_lag_column     (head_lag_column),
      .head_lag_row        (head_lag_row),
      .head_search_row     (head_search_row),
      .search_rows_written (search_rows_written),
      .step_on_head        (step_on_head),
      .step_column         (step_column),
      .step_issue          (step_issue),
      .step_ready          (tail_ready[r]),
      .shadow_ready        (shadow_ready[r]),
      .shift_valid         (shift_valid),
      .shift_copy          (shift_copy),
      .row_bytes           (row_taps[tap_offset(r) + high_lane(r) - low_lane(r) : tap_offset(r)]),
      .tail_request        (read_request[r]),
      .tail_bank           (read_bank[r]),
      .tail_address        (read_address[r]),
      .tail_grant          (read_grant[r]),
      .head_request        (read_request[ROWS + r]),
      .head_bank           (read_bank[ROWS + r]),
      .head_address        (read_address[ROWS + r]),
      .head_grant          (read_grant[ROWS + r]),
      .bank_a_data         (bank_a_data),
      .bank_b_data         (bank_b_data)
    );
  end

  // Lane l reads lag row l / 15 or the next one. The choice is fixed for a pass
  // and registered when the shadows are copied.
  for (genvar l = 0; l < LANES; l++) begin : g_pick
    localparam int NEAR     = l / 15;
    localparam int FAR      = (l + 14) / 15;
    localparam int NEAR_TAP = tap_offset(NEAR) + l - low_lane(NEAR);
    localparam int FAR_TAP  = tap_offset(FAR) + l - low_lane(FAR);
    if (NEAR == FAR) begin : g_fixed
      assign search_bytes[l] = row_taps[NEAR_TAP];
    end else begin : g_select
      logic far_q;
      always_ff @(posedge core_clk) begin
        if (shift_copy) begin
          far_q <= (head_lag_column >= 4'(15 * FAR - l));
        end
      end
      assign search_bytes[l] = far_q ? row_taps[FAR_TAP] : row_taps[NEAR_TAP];
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes and unload
  // ---------------------------------------------------------------------------

  logic [LANES-1:0][26:0] sums;
  logic                   finder_start;
  logic                   finder_idle;
  logic                   finder_plane_busy;
  logic                   finder_plane_read;
  logic [7:0]             finder_plane_addr;
  logic [31:0]            plane_data;

  lane_array #(
    .LANES (LANES)
  ) u_lanes (
    .clk              (core_clk),
    .scan_en          (scan_en),
    .base_data        (base_data),
    .byte_select      (byte_select),
    .search_bytes     (search_bytes),
    .accumulate       (accumulate),
    .accumulate_first (accumulate_first),
    .sums             (sums)
  );

  plane_unload #(
    .LANES (LANES)
  ) u_unload (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .unload            (unload),
    .sums              (sums),
    .chain_empty       (chain_empty),
    .finder_start      (finder_start),
    .finder_idle       (finder_idle),
    .finder_plane_busy (finder_plane_busy),
    .finder_plane_read (finder_plane_read),
    .finder_plane_addr (finder_plane_addr),
    .plane_data        (plane_data),
    .bist_en           (bist_en),
    .bist_read         (bist_read),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data)
  );

  // ---------------------------------------------------------------------------
  // Peak finder and result
  // ---------------------------------------------------------------------------

  logic        finder_valid;
  logic        finder_take;
  logic [3:0]  finder_peak_dx;
  logic [3:0]  finder_peak_dy;
  logic [8:0]  finder_frac_x;
  logic [8:0]  finder_frac_y;
  logic [7:0]  finder_ratio;
  logic [26:0] finder_range;
  logic        finder_peak_ok;
  logic        result_clk;

  peak_finder u_peak_finder (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .start          (finder_start),
    .idle           (finder_idle),
    .plane_busy     (finder_plane_busy),
    .plane_read     (finder_plane_read),
    .plane_addr     (finder_plane_addr),
    .plane_rdata    (plane_data[26:0]),
    .result_valid   (finder_valid),
    .result_take    (finder_take),
    .result_peak_dx (finder_peak_dx),
    .result_peak_dy (finder_peak_dy),
    .result_frac_x  (finder_frac_x),
    .result_frac_y  (finder_frac_y),
    .result_ratio   (finder_ratio),
    .result_range   (finder_range),
    .result_peak_ok (finder_peak_ok)
  );

  // Four-phase handshake: a new result waits until the previous ack has fallen
  assign finder_take = finder_valid && !result_valid && !result_ack_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (finder_take) begin
      result_valid <= 1'b1;
    end else if (result_ack_q) begin
      result_valid <= 1'b0;
    end
  end

  clock_gate u_result_gate (
    .clk         (core_clk),
    .enable      (finder_take),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_peak_dx <= finder_peak_dx;
    result_peak_dy <= finder_peak_dy;
    result_frac_x  <= finder_frac_x;
    result_frac_y  <= finder_frac_y;
    result_ratio   <= finder_ratio;
    result_range   <= finder_range;
    result_peak_ok <= finder_peak_ok;
  end

  // ---------------------------------------------------------------------------
  // Memory test
  // ---------------------------------------------------------------------------

  logic [3:0] read_zero;
  logic [3:0] read_one;

  assign read_zero = {~|plane_data, ~|bank_b_data, ~|bank_a_data, ~|base_data};
  assign read_one  = {&plane_data, &bank_b_data, &bank_a_data, &base_data};

  memory_bist #(
    .SRAMS (4)
  ) u_bist (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .run        (mbist_run_q),
    .done       (mbist_done),
    .fail       (mbist_fail),
    .bist_en    (bist_en),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .read_zero  (read_zero),
    .read_one   (read_one)
  );

endmodule
