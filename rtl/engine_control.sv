// =============================================================================
// engine_control.sv : pass and row sequencing of the lane array
// =============================================================================

module engine_control #(
  parameter  int LANES  = xcorr_pkg::LANES,
  localparam int ROWS   = 1 + (LANES + 13) / 15,
  localparam int PASSES = (225 + LANES - 1) / LANES
) (
  input  logic            clk,
  input  logic            rst_n,

  // Tile buffer
  input  logic [6:0]      base_rows_written,
  input  logic            base_room,
  output logic            base_wanted,
  output logic            base_read,
  output logic [7:0]      base_address,
  output logic            base_release,
  output logic [1:0]      search_release,

  // Row shifters
  input  logic [ROWS-1:0] tail_ready,
  input  logic [ROWS-1:0] shadow_ready,
  output logic            step_issue,
  output logic            step_on_head,
  output logic [4:0]      step_column,
  output logic [3:0]      active_lag_column,
  output logic [3:0]      active_lag_row,
  output logic [5:0]      active_search_row,
  output logic [3:0]      head_lag_column,
  output logic [3:0]      head_lag_row,
  output logic [7:0]      head_search_row,
  output logic            shift_valid,
  output logic            shift_copy,

  // Lane array
  output logic [1:0]      byte_select,
  output logic            accumulate,
  output logic            accumulate_first,

  // Unload chain
  input  logic            chain_empty,
  output logic            unload
);

  // ---------------------------------------------------------------------------
  // Row descriptors
  // ---------------------------------------------------------------------------

  // Pass p starts at lag p * LANES, which lies in lag row lag_row at column
  // lag_column. origin is the global search row of the window's row 0 and
  // search_row the one that meets base row base_row at lag row lag_row.
  typedef struct packed {
    logic [4:0] pass;
    logic [4:0] base_row;
    logic [3:0] lag_column;
    logic [3:0] lag_row;
    logic [1:0] window;
    logic [7:0] origin;
    logic [7:0] search_row;
  } row_t;

  // The active row keeps what the issue and shift stages read
  typedef struct packed {
    logic [4:0] pass;
    logic [4:0] base_row;
    logic [3:0] lag_column;
    logic [3:0] lag_row;
    logic [1:0] window;
    logic [5:0] search_row;
  } active_t;

  function automatic logic [1:0] lag_carry(input logic [3:0] lag_column);
    logic [5:0] sum;
    sum       = 6'(lag_column) + 6'(LANES);
    lag_carry = 2'(sum >= 6'd15) + 2'(sum >= 6'd30);
  endfunction

  active_t    active_q;
  row_t       head_q;
  row_t       head_next;
  logic [4:0] step_pass;
  logic [4:0] step_base_row;
  logic [3:0] step_lag_column;
  logic [3:0] step_lag_row;
  logic [1:0] step_window;
  logic [1:0] head_carry;
  logic       head_last_pass;
  logic       step_last_pass;

  assign head_carry     = lag_carry(head_q.lag_column);
  assign head_last_pass = (head_q.pass == 5'(PASSES - 1));

  always_comb begin
    head_next = head_q;
    head_next.base_row   = head_q.base_row + 5'd1;
    head_next.search_row = head_q.search_row + 8'd1;
    if (head_q.base_row == 5'd31) begin
      if (head_last_pass) begin
        head_next.pass       = 5'd0;
        head_next.lag_column = 4'd0;
        head_next.lag_row    = 4'd0;
        head_next.window     = head_q.window + 2'd1;
        head_next.origin     = head_q.origin + 8'd46;
        head_next.search_row = head_q.origin + 8'd46;
      end else begin
        head_next.pass       = head_q.pass + 5'd1;
        head_next.lag_column = 4'(6'(head_q.lag_column) + 6'(LANES) - 6'(head_carry) * 6'd15);
        head_next.lag_row    = head_q.lag_row + 4'(head_carry);
        head_next.search_row = head_q.origin + 8'(head_q.lag_row) + 8'(head_carry);
      end
    end
  end

  // The active row moves on when the shift stage copies the shadows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= '0;
      head_q   <= '0;
    end else if (shift_copy) begin
      active_q <= {head_q.pass, head_q.base_row, head_q.lag_column, head_q.lag_row, head_q.window, head_q.search_row[5:0]};
      head_q   <= head_next;
    end
  end

  assign active_lag_column = active_q.lag_column;
  assign active_lag_row    = active_q.lag_row;
  assign active_search_row = active_q.search_row;
  assign head_lag_column   = head_q.lag_column;
  assign head_lag_row      = head_q.lag_row;
  assign head_search_row   = head_q.search_row;

  // ---------------------------------------------------------------------------
  // Issue stage
  // ---------------------------------------------------------------------------

  // The last step of a window does not copy, so a window ends without data of
  // the next one. The next window then opens with a step that only copies the
  // shadows of its row 0, as after reset.
  logic [4:0] column_q;
  logic       on_head_q;
  logic       opening_q;
  logic [6:0] base_gap;
  logic       base_ready;
  logic       needs_base;
  logic       row_end;
  logic       pass_end;
  logic       window_end;
  logic       release_point;

  assign step_pass       = on_head_q ? head_q.pass : active_q.pass;
  assign step_base_row   = on_head_q ? head_q.base_row : active_q.base_row;
  assign step_lag_column = on_head_q ? head_q.lag_column : active_q.lag_column;
  assign step_lag_row    = on_head_q ? head_q.lag_row : active_q.lag_row;
  assign step_window     = on_head_q ? head_q.window : active_q.window;
  assign step_last_pass  = (step_pass == 5'(PASSES - 1));
  assign step_on_head    = on_head_q;
  assign step_column     = column_q;

  assign base_gap   = base_rows_written - {step_window, step_base_row};
  assign base_ready = (base_gap != 7'd0) && !base_gap[6];
  assign needs_base = (column_q[1:0] == 2'd0);
  assign row_end    = (column_q == 5'd31);
  assign pass_end   = row_end && (step_base_row == 5'd31) && !opening_q;
  assign window_end = pass_end && step_last_pass;

  assign step_issue = (&tail_ready)
                   && (!needs_base || (base_ready && base_room))
                   && (!row_end || window_end || (&shadow_ready))
                   && (!pass_end || chain_empty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_q  <= 5'd31;
      on_head_q <= 1'b0;
      opening_q <= 1'b1;
    end else begin
      if (step_issue && !window_end) begin
        column_q <= column_q + 5'd1;
      end
      if (step_issue) begin
        opening_q <= window_end;
      end
      if (step_issue && row_end && !window_end) begin
        on_head_q <= 1'b1;
      end else if (shift_copy) begin
        on_head_q <= 1'b0;
      end
    end
  end

  assign base_wanted  = needs_base && base_ready;
  assign base_read    = step_issue && needs_base;
  assign base_address = {step_base_row, column_q[4:2]};

  // Row releases
  // Rows go back once column 30 is issued. Every base and search read of the row
  // has been issued by then, and the next row's shadows are not waited for.
  assign release_point = step_issue && (column_q == 5'd30);
  assign base_release  = release_point && step_last_pass;

  always_comb begin
    search_release = 2'd0;
    if (release_point) begin
      if (step_last_pass) begin
        search_release = (step_base_row == 5'd31) ? 2'(4'd15 - step_lag_row) : 2'd1;
      end else if (step_base_row == 5'd31) begin
        search_release = lag_carry(step_lag_column);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Step pipeline
  // ---------------------------------------------------------------------------

  // Stage 3 meets the base word from the SRAM register and shifts the search
  // rows, stage 4 multiplies, stage 5 accumulates, stage 6 unloads.
  logic [5:1] valid_q;
  logic [3:1] copy_q;
  logic [6:1] last_q;
  logic [5:1] first_q;
  logic [3:1][1:0] select_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      copy_q  <= '0;
      last_q  <= '0;
    end else begin
      valid_q <= {valid_q[4:1], step_issue};
      copy_q  <= {copy_q[2:1], step_issue && row_end && !window_end};
      last_q  <= {last_q[5:1], step_issue && pass_end};
    end
  end

  always_ff @(posedge clk) begin
    first_q  <= {first_q[4:1], (column_q == 5'd0) && (step_base_row == 5'd0)};
    select_q <= {select_q[2:1], column_q[1:0]};
  end

  assign shift_valid      = valid_q[3];
  assign shift_copy       = copy_q[3];
  assign byte_select      = select_q[3];
  assign accumulate       = valid_q[5];
  assign accumulate_first = first_q[5];
  assign unload           = last_q[6];

endmodule
