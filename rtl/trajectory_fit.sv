// =============================================================================
// trajectory_fit.sv : separation choice and fused velocity per window
// =============================================================================

module trajectory_fit (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 descriptor_push,
  input  logic [7:0]           descriptor_column,
  input  logic [7:0]           descriptor_row,
  input  logic                 descriptor_last,
  input  logic [2:0]           descriptor_tag,
  input  logic [15:0]          descriptor_vx,
  input  logic [15:0]          descriptor_vy,
  input  logic [7:0]           descriptor_threshold_ratio,
  input  logic [26:0]          descriptor_threshold_range,

  input  logic [3:0]           result_valid,
  output logic [3:0]           result_ack,
  input  logic [3:0][3:0]      result_peak_dx,
  input  logic [3:0][3:0]      result_peak_dy,
  input  logic [3:0][8:0]      result_frac_x,
  input  logic [3:0][8:0]      result_frac_y,
  input  logic [3:0][7:0]      result_ratio,
  input  logic [3:0][26:0]     result_range,
  input  logic [3:0]           result_peak_ok,

  output logic                 push_valid,
  input  logic                 push_ready,
  output logic [63:0]          push_data,
  output logic                 push_last,

  output logic                 predictor_write,
  output logic [7:0]           predictor_column,
  output logic [2:0]           predictor_tag,
  output logic [31:0]          predictor_data,

  output logic                 fit_done
);

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    SELECT,
    OFFSET,
    DISPLACE,
    WEIGHT,
    PRODUCT,
    CHOOSE,
    SOLVE,
    MULTIPLY,
    ROUND,
    PUSH
  } state_t;

  state_t state;

  // =========================================================================
  // Window descriptors
  // =========================================================================

  // The sequencer keeps at most four windows in flight, so four entries never overflow.
  typedef struct packed {
    logic [7:0]  column;
    logic [7:0]  row;
    logic        last;
    logic [2:0]  tag;
    logic [15:0] vx;
    logic [15:0] vy;
    logic [7:0]  threshold_ratio;
    logic [26:0] threshold_range;
  } descriptor_t;

  descriptor_t      entries [4];
  descriptor_t      head;
  logic [1:0]       queue_write;
  logic [1:0]       queue_read;
  logic [2:0]       queue_count;
  logic             pop;

  logic [7:0]       column;
  logic [7:0]       row;
  logic             last;
  logic [2:0]       tag;
  logic [15:0]      vx;
  logic [15:0]      vy;
  logic [7:0]       threshold_ratio;
  logic [26:0]      threshold_range;

  assign head            = entries[queue_read];
  assign column          = head.column;
  assign row             = head.row;
  assign last            = head.last;
  assign tag             = head.tag;
  assign vx              = head.vx;
  assign vy              = head.vy;
  assign threshold_ratio = head.threshold_ratio;
  assign threshold_range = head.threshold_range;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic        entry_clk;
    descriptor_t entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (descriptor_push && queue_write == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry.column          <= descriptor_column;
      entry.row             <= descriptor_row;
      entry.last            <= descriptor_last;
      entry.tag             <= descriptor_tag;
      entry.vx              <= descriptor_vx;
      entry.vy              <= descriptor_vy;
      entry.threshold_ratio <= descriptor_threshold_ratio;
      entry.threshold_range <= descriptor_threshold_range;
    end

    assign entries[e] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (descriptor_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 2'd1;
      end
      if (descriptor_push && !pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (pop && !descriptor_push) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  // =========================================================================
  // Engine results
  // =========================================================================

  // Each engine holds its result until it sees the acknowledge, which is raised only
  // when the window has been fitted and dropped once the engine's valid has fallen.
  logic start;

  assign start = (state == IDLE) && (queue_count != 3'd0) && (&result_valid) && !(|result_ack);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_ack <= 4'd0;
    end else if (pop) begin
      result_ack <= 4'hf;
    end else begin
      result_ack <= result_ack & result_valid;
    end
  end

  // =========================================================================
  // Per separation
  // =========================================================================

  logic [1:0]        index;
  logic [3:0]        mask;
  logic [3:0]        step;
  logic [15:0]       multiplier;
  logic [3:0]        peak_dx;
  logic [3:0]        peak_dy;
  logic [8:0]        frac_x;
  logic [8:0]        frac_y;
  logic [7:0]        ratio;
  logic [26:0]       range;
  logic [17:0]       scaled_x;
  logic [17:0]       scaled_y;
  logic [10:0]       offset_x;
  logic [10:0]       offset_y;
  logic [19:0]       displacement_x;
  logic [19:0]       displacement_y;
  logic [21:0]       weighted_x;
  logic [21:0]       weighted_y;
  logic [22:0]       sum_x;
  logic [22:0]       sum_y;
  logic [26:0]       product_high;
  logic [27:0]       product_sum;
  logic [34:0]       product;
  logic [34:0]       best;
  logic [2:0]        chosen;
  logic [7:0]        quality;
  logic              valid;

  logic              peak_ok;

  // Selected separation
  // The fields are held for the whole separation, so the index multiplexers stay
  // out of the validity compare and the ratio*range adder.
  always_ff @(posedge clk) begin
    if (state == SELECT) begin
      peak_dx <= result_peak_dx[index];
      peak_dy <= result_peak_dy[index];
      frac_x  <= result_frac_x[index];
      frac_y  <= result_frac_y[index];
      ratio   <= result_ratio[index];
      range   <= result_range[index];
      peak_ok <= result_peak_ok[index];
    end
  end

  assign valid = peak_ok && (ratio >= threshold_ratio) && (range >= threshold_range);

  // k*v and k*d by shifts, k = index + 1
  always_comb begin
    case (index)
      2'd0: begin
        scaled_x   = {{2{vx[15]}}, vx};
        scaled_y   = {{2{vy[15]}}, vy};
        weighted_x = {{2{displacement_x[19]}}, displacement_x};
        weighted_y = {{2{displacement_y[19]}}, displacement_y};
      end
      2'd1: begin
        scaled_x   = {vx[15], vx, 1'b0};
        scaled_y   = {vy[15], vy, 1'b0};
        weighted_x = {displacement_x[19], displacement_x, 1'b0};
        weighted_y = {displacement_y[19], displacement_y, 1'b0};
      end
      2'd2: begin
        scaled_x   = {{2{vx[15]}}, vx} + {vx[15], vx, 1'b0};
        scaled_y   = {{2{vy[15]}}, vy} + {vy[15], vy, 1'b0};
        weighted_x = {{2{displacement_x[19]}}, displacement_x} + {displacement_x[19], displacement_x, 1'b0};
        weighted_y = {{2{displacement_y[19]}}, displacement_y} + {displacement_y[19], displacement_y, 1'b0};
      end
      default: begin
        scaled_x   = {vx, 2'b00};
        scaled_y   = {vy, 2'b00};
        weighted_x = {displacement_x, 2'b00};
        weighted_y = {displacement_y, 2'b00};
      end
    endcase
  end

  logic [21:0]       weighted_x_held;
  logic [21:0]       weighted_y_held;

  // Offset (k*v + 128) >>> 8, then d = 256*(2*o + peak) + frac, then k*d held
  // for the accumulation in the first product step
  always_ff @(posedge clk) begin
    if (state == WEIGHT) begin
      weighted_x_held <= weighted_x;
      weighted_y_held <= weighted_y;
    end
    if (state == OFFSET) begin
      offset_x <= 11'(($signed({scaled_x[17], scaled_x}) + 19'sd128) >>> 8);
      offset_y <= 11'(($signed({scaled_y[17], scaled_y}) + 19'sd128) >>> 8);
    end
    if (state == DISPLACE) begin
      displacement_x <= {offset_x[10:0], 1'b0, 8'd0} + {{8{peak_dx[3]}}, peak_dx, 8'd0}
                      + {{11{frac_x[8]}}, frac_x};
      displacement_y <= {offset_y[10:0], 1'b0, 8'd0} + {{8{peak_dy[3]}}, peak_dy, 8'd0}
                      + {{11{frac_y[8]}}, frac_y};
    end
  end

  // =========================================================================
  // Fused velocity
  // =========================================================================

  logic [15:0] reciprocal;
  logic [22:0] high_x;
  logic [22:0] high_y;
  logic        round_x;
  logic        round_y;
  logic [23:0] partial_x;
  logic [23:0] partial_y;
  logic [23:0] rounded_x;
  logic [23:0] rounded_y;
  logic [15:0] velocity_x;
  logic [15:0] velocity_y;

  // floor(65536 / (2*S) + 1/2), S = sum of k*k over the mask
  always_comb begin
    case (mask)
      4'd1:    reciprocal = 16'd32768;
      4'd2:    reciprocal = 16'd8192;
      4'd3:    reciprocal = 16'd6554;
      4'd4:    reciprocal = 16'd3641;
      4'd5:    reciprocal = 16'd3277;
      4'd6:    reciprocal = 16'd2521;
      4'd7:    reciprocal = 16'd2341;
      4'd8:    reciprocal = 16'd2048;
      4'd9:    reciprocal = 16'd1928;
      4'd10:   reciprocal = 16'd1638;
      4'd11:   reciprocal = 16'd1560;
      4'd12:   reciprocal = 16'd1311;
      4'd13:   reciprocal = 16'd1260;
      4'd14:   reciprocal = 16'd1130;
      default: reciprocal = 16'd1092;
    endcase
  end

  // Both products are formed least significant multiplier bit first: the multiplicand
  // is added to the high half and one product bit shifts out per step, which keeps the
  // carry chains at the multiplicand's width.
  assign product_sum = {1'b0, product_high} + (multiplier[0] ? {1'b0, range} : 28'd0);
  assign product     = {product_high, multiplier[15:8]};
  assign partial_x   = {high_x[22], high_x} + (multiplier[0] ? {sum_x[22], sum_x} : 24'd0);
  assign partial_y   = {high_y[22], high_y} + (multiplier[0] ? {sum_y[22], sum_y} : 24'd0);

  // (N*R + 32768) >>> 16 is the high half plus product bit 15, the last bit shifted out.
  assign rounded_x = {high_x[22], high_x} + {23'd0, round_x};
  assign rounded_y = {high_y[22], high_y} + {23'd0, round_y};

  function automatic logic [15:0] saturate(input logic [23:0] value);
    if (value[23] && !(&value[22:15])) begin
      saturate = 16'h8000;
    end else if (!value[23] && (|value[22:15])) begin
      saturate = 16'h7fff;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // =========================================================================
  // Sequence
  // =========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      index         <= 2'd0;
      step          <= 4'd0;
      multiplier    <= 16'd0;
      mask          <= 4'd0;
      sum_x         <= 23'd0;
      sum_y         <= 23'd0;
      product_high  <= 27'd0;
      best          <= 35'd0;
      chosen        <= 3'd0;
      quality       <= 8'd0;
      high_x        <= 23'd0;
      high_y        <= 23'd0;
      round_x       <= 1'b0;
      round_y       <= 1'b0;
      velocity_x    <= 16'd0;
      velocity_y    <= 16'd0;
      push_valid    <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state   <= SELECT;
          mask    <= 4'd0;
          sum_x   <= 23'd0;
          sum_y   <= 23'd0;
          best    <= 35'd0;
          chosen  <= 3'd0;
          quality <= 8'd0;
        end
        SELECT: begin
          state <= OFFSET;
        end
        OFFSET: begin
          state       <= DISPLACE;
          mask[index] <= valid;
        end
        DISPLACE: begin
          state <= WEIGHT;
        end
        WEIGHT: begin
          state      <= PRODUCT;
          step       <= 4'd7;
          product_high <= 27'd0;
          multiplier   <= {8'd0, ratio};
        end
        PRODUCT: begin
          if (step == 4'd7 && mask[index]) begin
            sum_x <= sum_x + {weighted_x_held[21], weighted_x_held};
            sum_y <= sum_y + {weighted_y_held[21], weighted_y_held};
          end
          // ratio * range
          product_high <= product_sum[27:1];
          multiplier   <= {product_sum[0], multiplier[15:1]};
          step       <= step - 4'd1;
          if (step == 4'd0) begin
            state <= CHOOSE;
          end
        end
        CHOOSE: begin
          // Later separations win ties.
          if (mask[index] && product >= best) begin
            best    <= product;
            chosen  <= {1'b0, index} + 3'd1;
            quality <= ratio;
          end
          index <= index + 2'd1;
          if (index == 2'd3) begin
            state <= SOLVE;
          end else begin
            state <= SELECT;
          end
        end
        SOLVE: begin
          high_x        <= 23'd0;
          high_y        <= 23'd0;
          step          <= 4'd15;
          multiplier    <= reciprocal;
          if (mask == 4'd0) begin
            velocity_x <= vx;
            velocity_y <= vy;
            push_valid <= 1'b1;
            state      <= PUSH;
          end else begin
            state      <= MULTIPLY;
          end
        end
        MULTIPLY: begin
          // N * R
          high_x        <= partial_x[23:1];
          high_y        <= partial_y[23:1];
          round_x       <= partial_x[0];
          round_y       <= partial_y[0];
          multiplier    <= {1'b0, multiplier[15:1]};
          step          <= step - 4'd1;
          if (step == 4'd0) begin
            state <= ROUND;
          end
        end
        ROUND: begin
          velocity_x <= saturate(rounded_x);
          velocity_y <= saturate(rounded_y);
          push_valid <= 1'b1;
          state      <= PUSH;
        end
        default: begin
          // PUSH
          if (push_ready) begin
            push_valid <= 1'b0;
            state      <= IDLE;
          end
        end
      endcase
    end
  end

  // =========================================================================
  // Result word and predictor update
  // =========================================================================

  assign pop      = push_valid && push_ready;
  assign fit_done = pop;

  assign push_data = {quality, mask, |mask, chosen, row, column, velocity_y, velocity_x};
  assign push_last = last;

  assign predictor_write  = pop && (mask != 4'd0);
  assign predictor_column = column;
  assign predictor_tag    = tag;
  assign predictor_data   = {velocity_y, velocity_x};

endmodule
