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
    SCAN,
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
  logic [3:0]         read_valid;
  logic [1:0]         read_second;
  logic               first_data;
  logic               second_data;
  logic signed [3:0]  data_dx;
  logic signed [3:0]  data_dy;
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

  assign idle       = (phase == IDLE) && !result_valid;
  assign accept     = start && idle;
  assign plane_read = (phase == SCAN);

  // Plane addresses, both scans back to back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_addr  <= 8'd0;
      second_scan <= 1'b0;
    end else if (accept) begin
      plane_addr  <= 8'd0;
      second_scan <= 1'b0;
    end else if (plane_read) begin
      if (plane_addr == LAST_LAG) begin
        plane_addr  <= 8'd0;
        second_scan <= 1'b1;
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
  // Bit 1 of read_valid marks plane_rdata, bits 2 and 3 the two stages behind it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid  <= 4'b0000;
      read_second <= 2'b00;
    end else begin
      read_valid  <= {read_valid[2:0], plane_read};
      read_second <= {read_second[0], second_scan};
    end
  end

  assign first_data  = read_valid[1] && !read_second[1];
  assign second_data = read_valid[1] && read_second[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_dx <= LAG_MIN;
      data_dy <= LAG_MIN;
    end else if (accept) begin
      data_dx <= LAG_MIN;
      data_dy <= LAG_MIN;
    end else if (read_valid[1]) begin
      if (data_dx == LAG_MAX) begin
        data_dx <= LAG_MIN;
        if (data_dy == LAG_MAX) begin
          data_dy <= LAG_MIN;
        end else begin
          data_dy <= data_dy + 4'sd1;
        end
      end else begin
        data_dx <= data_dx + 4'sd1;
      end
    end
  end

  // Scan 1, maximum with its first lag and minimum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      maximum        <= '0;
      minimum        <= '1;
      result_peak_dx <= LAG_MIN;
      result_peak_dy <= LAG_MIN;
    end else if (accept) begin
      maximum        <= '0;
      minimum        <= '1;
      result_peak_dx <= LAG_MIN;
      result_peak_dy <= LAG_MIN;
    end else if (first_data) begin
      if (plane_rdata > maximum) begin
        maximum        <= plane_rdata;
        result_peak_dx <= data_dx;
        result_peak_dy <= data_dy;
      end
      if (plane_rdata < minimum) begin
        minimum <= plane_rdata;
      end
    end
  end

  // Scan 2, position relative to the peak
  assign offset_x = {data_dx[3], data_dx} - {result_peak_dx[3], result_peak_dx};
  assign offset_y = {data_dy[3], data_dy} - {result_peak_dy[3], result_peak_dy};
  assign near_x   = (offset_x == 5'sd0) || (offset_x == 5'sd1) || (offset_x == -5'sd1);
  assign near_y   = (offset_y == 5'sd0) || (offset_y == 5'sd1) || (offset_y == -5'sd1);

  assign target[CENTER] = (offset_x == 5'sd0) && (offset_y == 5'sd0);
  assign target[LEFT]   = (offset_x == -5'sd1) && (offset_y == 5'sd0);
  assign target[RIGHT]  = (offset_x == 5'sd1) && (offset_y == 5'sd0);
  assign target[UP]     = (offset_x == 5'sd0) && (offset_y == -5'sd1);
  assign target[DOWN]   = (offset_x == 5'sd0) && (offset_y == 5'sd1);

  // Scan 2, height above the minimum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      excess         <= '0;
      excess_outside <= 1'b0;
      excess_target  <= '0;
    end else if (second_data) begin
      excess         <= plane_rdata - minimum;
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
  assign divider_start = ((phase == DRAIN) && (read_valid == 4'b0000))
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
            phase <= SCAN;
          end
        end
        SCAN: begin
          if (second_scan && plane_addr == LAST_LAG) begin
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
        default: begin
          phase <= IDLE;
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
