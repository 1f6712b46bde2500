// =============================================================================
// window_sequencer.sv : frame adoption, window order and tile offsets
// =============================================================================

module window_sequencer (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   enable,
  input  logic                   row_last,
  input  logic                   commit_valid,
  input  logic                   mbist_active,
  output logic                   frame_start,
  output logic                   busy,
  input  logic                   queue_occupied,

  input  logic [3:0][27:0]       pending_prev_base,
  input  logic [3:0][27:0]       pending_next_base,
  input  logic [11:0]            pending_width,
  input  logic [11:0]            pending_height,
  input  logic [11:0]            pending_stride,
  input  logic [11:0]            pending_x0,
  input  logic [11:0]            pending_y0,
  input  logic [7:0]             pending_step_x,
  input  logic [7:0]             pending_step_y,
  input  logic [8:0]             pending_cols,
  input  logic [8:0]             pending_rows,
  input  logic [15:0]            pending_seed_x,
  input  logic [15:0]            pending_seed_y,
  input  logic [7:0]             pending_threshold_ratio,
  input  logic [26:0]            pending_threshold_range,

  input  logic [2:0]             frame_tag,
  output logic                   predictor_read,
  output logic [7:0]             predictor_column,
  input  logic                   predictor_grant,
  input  logic                   predictor_flag,
  input  logic [31:0]            predictor_data,

  output logic                   window_valid,
  input  logic                   window_ready,
  output logic [11:0]            window_width,
  output logic [11:0]            window_height,
  output logic [15:0]            window_stride,
  output logic [3:0][31:0]       window_base_address,
  output logic [3:0][31:0]       window_search_address,
  output logic [3:0][17:0]       window_base_x,
  output logic [3:0][17:0]       window_base_y,
  output logic [3:0][17:0]       window_search_x,
  output logic [3:0][17:0]       window_search_y,

  output logic                   descriptor_push,
  output logic [7:0]             descriptor_column,
  output logic [7:0]             descriptor_row,
  output logic                   descriptor_last,
  output logic [2:0]             descriptor_tag,
  output logic [15:0]            descriptor_vx,
  output logic [15:0]            descriptor_vy,
  output logic [7:0]             descriptor_threshold_ratio,
  output logic [26:0]            descriptor_threshold_range,
  input  logic                   fit_done
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    READ,
    READ_WAIT,
    READ_CAPTURE,
    OFFSET,
    POSITION,
    ISSUE
  } state_t;

  state_t state;

  // Active set
  logic [3:0][27:0]  prev_base;
  logic [3:0][27:0]  next_base;
  logic [11:0]       width;
  logic [11:0]       height;
  logic [11:0]       stride;
  logic [11:0]       x0;
  logic [7:0]        step_x;
  logic [7:0]        step_y;
  logic [8:0]        cols;
  logic [8:0]        rows;
  logic [15:0]       seed_x;
  logic [15:0]       seed_y;
  logic [7:0]        threshold_ratio;
  logic [26:0]       threshold_range;

  // Window position
  logic [7:0]        column;
  logic [7:0]        row;
  logic [16:0]       origin_x;
  logic [16:0]       origin_y;
  logic [15:0]       vx;
  logic [15:0]       vy;
  logic [1:0]        index;
  logic [10:0]       offset_x;
  logic [10:0]       offset_y;
  logic [2:0]        in_flight;

  logic              start;
  logic              issue;
  logic              last_column;
  logic              last_row;
  logic              above_fitted;

  assign start        = (state == IDLE) && enable && commit_valid && !mbist_active;
  assign issue        = window_valid && window_ready;
  assign frame_start  = start;

  // Grid end flags
  // Registered to keep the count compares off the issue path; column and row move
  // only in ISSUE, and ISSUE comes at least eight cycles after the last move.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_column <= 1'b0;
      last_row    <= 1'b0;
    end else begin
      last_column <= ({1'b0, column} + 9'd1) == cols;
      last_row    <= ({1'b0, row} + 9'd1) == rows;
    end
  end

  // Fits complete in window order and the window above was issued exactly cols
  // windows ago, so it has been fitted once fewer than cols windows are in flight.
  assign above_fitted = (row == 8'd0) || ({6'd0, in_flight} < cols);

  assign predictor_read   = (state == READ);
  assign predictor_column = column;

  // Tile request fields held from the active set
  assign window_width  = width;
  assign window_height = height;
  assign window_stride = {stride, 4'd0};

  for (genvar k = 0; k < 4; k++) begin : g_address
    assign window_base_address[k]   = {prev_base[k], 4'd0};
    assign window_search_address[k] = {next_base[k], 4'd0};
  end

  // Descriptor for the fit
  assign descriptor_push            = issue;
  assign descriptor_column          = column;
  assign descriptor_row             = row;
  // With ROW_LAST the last window of every row closes a packet, not only the frame's last.
  assign descriptor_last            = last_column && (last_row || row_last);
  assign descriptor_tag             = frame_tag;
  assign descriptor_vx              = vx;
  assign descriptor_vy              = vy;
  assign descriptor_threshold_ratio = threshold_ratio;
  assign descriptor_threshold_range = threshold_range;

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      window_valid <= 1'b0;
      index        <= 2'd0;
      column       <= 8'd0;
      row          <= 8'd0;
      origin_x     <= 17'd0;
      origin_y     <= 17'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state    <= WAIT;
            row      <= 8'd0;
            origin_x <= {5'd0, pending_x0};
            origin_y <= {5'd0, pending_y0};
          end
        end
        WAIT: begin
          if (in_flight != 3'd4 && above_fitted) begin
            if (row != 8'd0 && predictor_flag) begin
              state <= READ;
            end else begin
              state <= OFFSET;
            end
          end
        end
        READ: begin
          if (predictor_grant) begin
            state <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          state <= READ_CAPTURE;
        end
        READ_CAPTURE: begin
          state <= OFFSET;
        end
        OFFSET: begin
          state <= POSITION;
        end
        POSITION: begin
          index <= index + 2'd1;
          if (index == 2'd3) begin
            state        <= ISSUE;
            window_valid <= 1'b1;
          end else begin
            state        <= OFFSET;
          end
        end
        ISSUE: begin
          if (window_ready) begin
            window_valid <= 1'b0;
            if (last_column) begin
              column   <= 8'd0;
              origin_x <= {5'd0, x0};
              row      <= row + 8'd1;
              origin_y <= origin_y + {9'd0, step_y};
              if (last_row) begin
                state <= IDLE;
              end else begin
                state <= WAIT;
              end
            end else begin
              column   <= column + 8'd1;
              origin_x <= origin_x + {9'd0, step_x};
              state    <= WAIT;
            end
          end
        end
      endcase
    end
  end

  // Adoption
  logic adopt_clk;

  clock_gate u_adopt_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (adopt_clk)
  );

  always_ff @(posedge adopt_clk) begin
    prev_base       <= pending_prev_base;
    next_base       <= pending_next_base;
    width           <= pending_width;
    height          <= pending_height;
    stride          <= pending_stride;
    x0              <= pending_x0;
    step_x          <= pending_step_x;
    step_y          <= pending_step_y;
    cols            <= pending_cols;
    rows            <= pending_rows;
    seed_x          <= pending_seed_x;
    seed_y          <= pending_seed_y;
    threshold_ratio <= pending_threshold_ratio;
    threshold_range <= pending_threshold_range;
  end

  // Predictor of the window
  // Row 0 and columns whose window above had no valid separation use the seed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vx <= 16'd0;
      vy <= 16'd0;
    end else if (state == WAIT) begin
      vx <= seed_x;
      vy <= seed_y;
    end else if (state == READ_CAPTURE) begin
      vx <= predictor_data[15:0];
      vy <= predictor_data[31:16];
    end
  end

  // Offsets, (k*v + 128) >>> 8, one separation per step
  logic [17:0] scaled_x;
  logic [17:0] scaled_y;

  always_comb begin
    case (index)
      2'd0: begin
        scaled_x = {{2{vx[15]}}, vx};
        scaled_y = {{2{vy[15]}}, vy};
      end
      2'd1: begin
        scaled_x = {vx[15], vx, 1'b0};
        scaled_y = {vy[15], vy, 1'b0};
      end
      2'd2: begin
        scaled_x = {{2{vx[15]}}, vx} + {vx[15], vx, 1'b0};
        scaled_y = {{2{vy[15]}}, vy} + {vy[15], vy, 1'b0};
      end
      default: begin
        scaled_x = {vx, 2'b00};
        scaled_y = {vy, 2'b00};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == OFFSET) begin
      offset_x <= 11'(($signed({scaled_x[17], scaled_x}) + 19'sd128) >>> 8);
      offset_y <= 11'(($signed({scaled_y[17], scaled_y}) + 19'sd128) >>> 8);
    end
  end

  // Tile corners
  // Base at (wx - o, wy - o) in frame t-k, search at (wx + o - 7, wy + o - 7) in frame t+k.
  // Separations enter at index 3 and shift down, so k = 1 ends at index 0.
  logic corner_clk;

  clock_gate u_corner_gate (
    .clk         (clk),
    .enable      (state == POSITION),
    .test_enable (scan_en),
    .gated_clk   (corner_clk)
  );

  always_ff @(posedge corner_clk) begin
    window_base_x   <= {{1'b0, origin_x} - {{7{offset_x[10]}}, offset_x}, window_base_x[3:1]};
    window_base_y   <= {{1'b0, origin_y} - {{7{offset_y[10]}}, offset_y}, window_base_y[3:1]};
    window_search_x <= {{1'b0, origin_x} + {{7{offset_x[10]}}, offset_x} - 18'd7, window_search_x[3:1]};
    window_search_y <= {{1'b0, origin_y} + {{7{offset_y[10]}}, offset_y} - 18'd7, window_search_y[3:1]};
  end

  // Windows issued and not yet fitted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 3'd0;
    end else if (issue && !fit_done) begin
      in_flight <= in_flight + 3'd1;
    end else if (fit_done && !issue) begin
      in_flight <= in_flight - 3'd1;
    end
  end

  // Status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= start || (state != IDLE) || (in_flight != 3'd0) || queue_occupied;
    end
  end

endmodule
