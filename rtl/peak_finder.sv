// =============================================================================
// peak_finder.sv : correlation peak, peak ratio and sub-pixel fit
// =============================================================================

module peak_finder (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  output logic              idle,
  output logic              plane_busy,
  output logic              plane_read,
  output logic [7:0]        plane_addr,
  input  logic [26:0]       plane_rdata,
  output logic              result_valid,
  input  logic              result_take,
  output logic signed [3:0] result_peak_dx,
  output logic signed [3:0] result_peak_dy,
  output logic signed [8:0] result_frac_x,
  output logic signed [8:0] result_frac_y,
  output logic [7:0]        result_ratio,
  output logic [26:0]       result_range,
  output logic              result_peak_ok
);

  typedef enum logic [2:0] {
    IDLE,
    FIRST_SCAN,
    PAUSE,
    SECOND_SCAN,
    DRAIN,
    RATIO,
    FRACTION_X,
    FRACTION_Y
  } phase_t;

  localparam logic [7:0]        LAST_LAG = 8'd224;
  localparam logic signed [3:0] LAG_MIN  = -4'sd7;
  localparam logic signed [3:0] LAG_MAX  = 4'sd7;

  // Capture targets around the peak
  localparam int CENTER = 0;
  localparam int LEFT   = 1;
  localparam int RIGHT  = 2;
  localparam int UP     = 3;
  localparam int DOWN   = 4;

  phase_t             phase;
  logic               accept;
  logic               second_scan;
  logic [4:0]         read_valid;
  logic [2:0]         read_second;
  logic               first_held;
  logic               second_held;
  logic [26:0]        sample;
  logic signed [3:0]  sample_dx;
  logic signed [3:0]  sample_dy;
  logic               over_peak_high;
  logic               same_peak_high;
  logic               over_peak_low;
  logic               over_last_high;
  logic               under_last_high;
  logic               over_last_low;
  logic               under_last_low;
  logic [14:0]        floor_low_difference;
  logic [13:0]        floor_high_difference;
  logic               same_floor_high;
  logic               peak_taken;
  logic               floor_taken;
  logic               raise_peak;
  logic               lower_floor;
  logic [12:0]        excess_high;
  logic [26:0]        maximum;
  logic [26:0]        minimum;
  logic signed [4:0]  offset_x;
  logic signed [4:0]  offset_y;
  logic               near_x;
  logic               near_y;
  logic [4:0]         target;
  logic [26:0]        excess;
  logic               excess_outside;
  logic [4:0]         excess_target;
  logic [26:0]        second_peak;
  logic [4:0]         lead;
  logic [32:0]        padded;
  logic [4:0]         log_exponent;
  logic [5:0]         log_fraction;
  logic               log_nonzero;
  logic [4:0]         log_target;
  logic [5:0]         log_mantissa;
  logic [10:0]        log_value;
  logic [10:0]        log_center;
  logic [10:0]        log_left;
  logic [10:0]        log_right;
  logic [10:0]        log_up;
  logic [10:0]        log_down;
  logic [3:0]         side_ok;
  logic               fit_y;
  logic [10:0]        side_low;
  logic [10:0]        side_high;
  logic signed [11:0] numerator;
  logic [10:0]        magnitude;
  logic signed [13:0] denominator;
  logic               divider_start;
  logic               divider_done;
  logic [30:0]        dividend;
  logic [26:0]        divisor;
  logic [30:0]        quotient;
  logic               fraction_negative;
  logic               fraction_zero;
  logic signed [8:0]  fraction_size;
  logic signed [8:0]  fraction;
  logic [7:0]         ratio;

  assign idle        = (phase == IDLE) && !result_valid;
  assign accept      = start && idle;
  assign second_scan = (phase == SECOND_SCAN);
  assign plane_read  = (phase == FIRST_SCAN) || second_scan;

  // Plane addresses
  // One idle cycle between the scans lets the minimum and the peak position of the
  // first scan settle before the second scan uses them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_addr <= 8'd0;
    end else if (accept) begin
      plane_addr <= 8'd0;
    end else if (plane_read) begin
      if (plane_addr == LAST_LAG) begin
        plane_addr <= 8'd0;
      end else begin
        plane_addr <= plane_addr + 8'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_busy <= 1'b0;
    end else begin
      plane_busy <= accept || plane_read || read_valid[0];
    end
  end

  // Read data tracking
  // Bit 1 of read_valid marks plane_rdata, bits 2 to 4 the three stages behind it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid  <= 5'b00000;
      read_second <= 3'b000;
    end else begin
      read_valid  <= {read_valid[3:0], plane_read};
      read_second <= {read_second[1:0], second_scan};
    end
  end

  assign first_held  = read_valid[2] && !read_second[2];
  assign second_held = read_valid[2] && read_second[2];

  // Half-word comparisons and differences
  // The 27-bit compares and the subtract are split at bit 14 and registered, and the
  // halves are joined one cycle later, so no full-width carry chain starts at plane_rdata.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample                <= '0;
      over_peak_high        <= 1'b0;
      same_peak_high        <= 1'b0;
      over_peak_low         <= 1'b0;
      over_last_high        <= 1'b0;
      under_last_high       <= 1'b0;
      over_last_low         <= 1'b0;
      under_last_low        <= 1'b0;
      floor_low_difference  <= '0;
      floor_high_difference <= '0;
      same_floor_high       <= 1'b0;
    end else begin
      sample                <= plane_rdata;
      over_peak_high        <= plane_rdata[26:14] > maximum[26:14];
      same_peak_high        <= plane_rdata[26:14] == maximum[26:14];
      over_peak_low         <= plane_rdata[13:0] > maximum[13:0];
      over_last_high        <= plane_rdata[26:14] > sample[26:14];
      under_last_high       <= plane_rdata[26:14] < sample[26:14];
      over_last_low         <= plane_rdata[13:0] > sample[13:0];
      under_last_low        <= plane_rdata[13:0] < sample[13:0];
      floor_low_difference  <= {1'b0, plane_rdata[13:0]} - {1'b0, minimum[13:0]};
      floor_high_difference <= {1'b0, plane_rdata[26:14]} - {1'b0, minimum[26:14]};
      same_floor_high       <= plane_rdata[26:14] == minimum[26:14];
    end
  end

  // Lag of the held sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_dx <= LAG_MIN;
      sample_dy <= LAG_MIN;
    end else if (accept) begin
      sample_dx <= LAG_MIN;
      sample_dy <= LAG_MIN;
    end else if (read_valid[2]) begin
      if (sample_dx == LAG_MAX) begin
        sample_dx <= LAG_MIN;
        if (sample_dy == LAG_MAX) begin
          sample_dy <= LAG_MIN;
        end else begin
          sample_dy <= sample_dy + 4'sd1;
        end
      end else begin
        sample_dx <= sample_dx + 4'sd1;
      end
    end
  end

  // Scan 1, maximum with its first lag and minimum
  // The comparisons of a word were made before the previous word was taken, so a
  // previous word that replaced the maximum or minimum is compared directly instead.
  assign raise_peak  = peak_taken ? (over_last_high || (!under_last_high && over_last_low))
                                  : (over_peak_high || (same_peak_high && over_peak_low));
  assign lower_floor = floor_taken ? (under_last_high || (!over_last_high && under_last_low))
                                   : (floor_high_difference[13] || (same_floor_high && floor_low_difference[14]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      maximum        <= '0;
      minimum        <= '1;
      peak_taken     <= 1'b0;
      floor_taken    <= 1'b0;
      result_peak_dx <= LAG_MIN;
      result_peak_dy <= LAG_MIN;
    end else if (accept) begin
      maximum        <= '0;
      minimum        <= '1;
      peak_taken     <= 1'b0;
      floor_taken    <= 1'b0;
      result_peak_dx <= LAG_MIN;
      result_peak_dy <= LAG_MIN;
    end else if (first_held) begin
      peak_taken  <= raise_peak;
      floor_taken <= lower_floor;
      if (raise_peak) begin
        maximum        <= sample;
        result_peak_dx <= sample_dx;
        result_peak_dy <= sample_dy;
      end
      if (lower_floor) begin
        minimum <= sample;
      end
    end else begin
      peak_taken  <= 1'b0;
      floor_taken <= 1'b0;
    end
  end

  // Scan 2, position relative to the peak
  assign offset_x = {sample_dx[3], sample_dx} - {result_peak_dx[3], result_peak_dx};
  assign offset_y = {sample_dy[3], sample_dy} - {result_peak_dy[3], result_peak_dy};
  assign near_x   = (offset_x == 5'sd0) || (offset_x == 5'sd1) || (offset_x == -5'sd1);
  assign near_y   = (offset_y == 5'sd0) || (offset_y == 5'sd1) || (offset_y == -5'sd1);

  assign target[CENTER] = (offset_x == 5'sd0) && (offset_y == 5'sd0);
  assign target[LEFT]   = (offset_x == -5'sd1) && (offset_y == 5'sd0);
  assign target[RIGHT]  = (offset_x == 5'sd1) && (offset_y == 5'sd0);
  assign target[UP]     = (offset_x == 5'sd0) && (offset_y == -5'sd1);
  assign target[DOWN]   = (offset_x == 5'sd0) && (offset_y == 5'sd1);

  // Scan 2, height above the minimum
  assign excess_high = floor_high_difference[12:0] - {12'd0, floor_low_difference[14]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      excess         <= '0;
      excess_outside <= 1'b0;
      excess_target  <= '0;
    end else if (second_held) begin
      excess         <= {excess_high, floor_low_difference[13:0]};
      excess_outside <= !(near_x && near_y);
      excess_target  <= target;
    end else begin
      excess_outside <= 1'b0;
      excess_target  <= '0;
    end
  end

  // Second peak and range
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_peak  <= '0;
      result_range <= '0;
    end else if (accept) begin
      second_peak <= '0;
    end else begin
      if (excess_outside && excess > second_peak) begin
        second_peak <= excess;
      end
      if (excess_target[CENTER]) begin
        result_range <= excess;
      end
    end
  end

  // Leading one and the six bits below it
  always_comb begin
    lead = 5'd0;
    for (int i = 1; i < 27; i++) begin
      if (excess[i]) begin
        lead = 5'(i);
      end
    end
  end

  assign padded = {excess, 6'b000000};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_exponent <= '0;
      log_fraction <= '0;
      log_nonzero  <= 1'b0;
      log_target   <= '0;
    end else begin
      log_exponent <= lead;
      log_fraction <= padded[{1'b0, lead} +: 6];
      log_nonzero  <= (excess != 27'd0);
      log_target   <= excess_target;
    end
  end

  // Logarithm mantissa
  log2_table u_log2_table (
    .fraction (log_fraction),
    .value    (log_mantissa)
  );

  assign log_value = {log_exponent, log_mantissa};

  // A neighbour off the plane is never captured, so its flag stays low and a peak
  // on the border fails. The four flags also imply M > m.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_center <= '0;
      log_left   <= '0;
      log_right  <= '0;
      log_up     <= '0;
      log_down   <= '0;
      side_ok    <= 4'b0000;
    end else if (accept) begin
      side_ok <= 4'b0000;
    end else begin
      if (log_target[CENTER]) begin
        log_center <= log_value;
      end
      if (log_target[LEFT]) begin
        log_left   <= log_value;
        side_ok[0] <= log_nonzero;
      end
      if (log_target[RIGHT]) begin
        log_right  <= log_value;
        side_ok[1] <= log_nonzero;
      end
      if (log_target[UP]) begin
        log_up     <= log_value;
        side_ok[2] <= log_nonzero;
      end
      if (log_target[DOWN]) begin
        log_down   <= log_value;
        side_ok[3] <= log_nonzero;
      end
    end
  end

  assign result_peak_ok = &side_ok;

  // Fit operands
  assign fit_y       = (phase == FRACTION_X);
  assign side_low    = fit_y ? log_up : log_left;
  assign side_high   = fit_y ? log_down : log_right;
  assign numerator   = {1'b0, side_high} - {1'b0, side_low};
  assign magnitude   = numerator[11] ? 11'(-numerator) : numerator[10:0];
  assign denominator = {1'b0, log_center, 2'b00} - {2'b00, side_low, 1'b0} - {2'b00, side_high, 1'b0};

  // Divider
  // Ratio first, then x and y. A zero divisor returns all ones, which saturates the
  // ratio to 255 as S = m requires.
  assign divider_start = ((phase == DRAIN) && (read_valid == 5'b00000))
                      || ((phase == RATIO) && divider_done)
                      || ((phase == FRACTION_X) && divider_done);

  assign dividend = (phase == DRAIN) ? {result_range, 4'b0000} : {12'd0, magnitude, 8'd0};
  assign divisor  = (phase == DRAIN) ? second_peak : {14'd0, denominator[12:0]};

  serial_divider #(
    .DIVIDEND_BITS (31),
    .DIVISOR_BITS  (27)
  ) u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divider_start),
    .dividend (dividend),
    .divisor  (divisor),
    .done     (divider_done),
    .quotient (quotient)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction_negative <= 1'b0;
      fraction_zero     <= 1'b0;
    end else if (divider_start) begin
      fraction_negative <= numerator[11];
      fraction_zero     <= !result_peak_ok || (denominator == 14'sd0);
    end
  end

  assign ratio         = (|quotient[30:8]) ? 8'd255 : quotient[7:0];
  assign fraction_size = {1'b0, quotient[7:0]};
  assign fraction      = fraction_zero ? 9'sd0 : (fraction_negative ? -fraction_size : fraction_size);

  // Sequence and result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= IDLE;
      result_valid  <= 1'b0;
      result_ratio  <= '0;
      result_frac_x <= '0;
      result_frac_y <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (accept) begin
            phase <= FIRST_SCAN;
          end
        end
        FIRST_SCAN: begin
          if (plane_addr == LAST_LAG) begin
            phase <= PAUSE;
          end
        end
        PAUSE: begin
          phase <= SECOND_SCAN;
        end
        SECOND_SCAN: begin
          if (plane_addr == LAST_LAG) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (divider_start) begin
            phase <= RATIO;
          end
        end
        RATIO: begin
          if (divider_done) begin
            result_ratio <= ratio;
            phase        <= FRACTION_X;
          end
        end
        FRACTION_X: begin
          if (divider_done) begin
            result_frac_x <= fraction;
            phase         <= FRACTION_Y;
          end
        end
        FRACTION_Y: begin
          if (divider_done) begin
            result_frac_y <= fraction;
            phase         <= IDLE;
          end
        end
      endcase

      if (phase == FRACTION_Y && divider_done) begin
        result_valid <= 1'b1;
      end else if (result_take) begin
        result_valid <= 1'b0;
      end
    end
  end

endmodule
