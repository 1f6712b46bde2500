// =============================================================================
// axil_registers.sv : AXI4-Lite register file and core handshakes
// =============================================================================

module axil_registers (
  input  logic                 axil_clk,
  input  logic                 axil_rst_n,
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  input  logic [7:0]           s_axil_awaddr,
  input  logic                 s_axil_awvalid,
  output logic                 s_axil_awready,
  input  logic [31:0]          s_axil_wdata,
  input  logic [3:0]           s_axil_wstrb,
  input  logic                 s_axil_wvalid,
  output logic                 s_axil_wready,
  output logic [1:0]           s_axil_bresp,
  output logic                 s_axil_bvalid,
  input  logic                 s_axil_bready,
  input  logic [7:0]           s_axil_araddr,
  input  logic                 s_axil_arvalid,
  output logic                 s_axil_arready,
  output logic [31:0]          s_axil_rdata,
  output logic [1:0]           s_axil_rresp,
  output logic                 s_axil_rvalid,
  input  logic                 s_axil_rready,

  output logic                 enable,
  output logic                 row_last,
  output logic                 commit_valid,
  input  logic                 adopt,
  input  logic                 busy,
  input  logic                 read_error,
  output logic                 mbist_run,
  output logic                 mbist_active,
  input  logic [4:0]           mbist_done,
  input  logic [17:0]          mbist_fail,

  output logic [3:0][27:0]     pending_prev_base,
  output logic [3:0][27:0]     pending_next_base,
  output logic [11:0]          pending_width,
  output logic [11:0]          pending_height,
  output logic [11:0]          pending_stride,
  output logic [11:0]          pending_x0,
  output logic [11:0]          pending_y0,
  output logic [7:0]           pending_step_x,
  output logic [7:0]           pending_step_y,
  output logic [8:0]           pending_cols,
  output logic [8:0]           pending_rows,
  output logic [15:0]          pending_seed_x,
  output logic [15:0]          pending_seed_y,
  output logic [7:0]           pending_threshold_ratio,
  output logic [26:0]          pending_threshold_range
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Register addresses
  localparam logic [7:0] ADDR_CTRL          = 8'h00;
  localparam logic [7:0] ADDR_COMMIT        = 8'h04;
  localparam logic [7:0] ADDR_STATUS        = 8'h08;
  localparam logic [7:0] ADDR_LANES         = 8'h0C;
  localparam logic [7:0] ADDR_MBIST_CTRL    = 8'h10;
  localparam logic [7:0] ADDR_MBIST_STATUS  = 8'h14;
  localparam logic [7:0] ADDR_PREV1         = 8'h40;
  localparam logic [7:0] ADDR_PREV2         = 8'h44;
  localparam logic [7:0] ADDR_PREV3         = 8'h48;
  localparam logic [7:0] ADDR_PREV4         = 8'h4C;
  localparam logic [7:0] ADDR_NEXT1         = 8'h50;
  localparam logic [7:0] ADDR_NEXT2         = 8'h54;
  localparam logic [7:0] ADDR_NEXT3         = 8'h58;
  localparam logic [7:0] ADDR_NEXT4         = 8'h5C;
  localparam logic [7:0] ADDR_FRAME_SIZE    = 8'h60;
  localparam logic [7:0] ADDR_STRIDE        = 8'h64;
  localparam logic [7:0] ADDR_GRID_ORIGIN   = 8'h68;
  localparam logic [7:0] ADDR_GRID_STEP     = 8'h6C;
  localparam logic [7:0] ADDR_GRID_SIZE     = 8'h70;
  localparam logic [7:0] ADDR_SEED          = 8'h74;
  localparam logic [7:0] ADDR_THRESHOLD_PR  = 8'h78;
  localparam logic [7:0] ADDR_THRESHOLD_DR  = 8'h7C;

  localparam logic [7:0] LANES_VALUE = 8'(xcorr_pkg::LANES);

  // Axil domain state
  logic        commit_bit;
  logic        commit_toggle;
  logic        adopt_seen;
  logic        error_seen;
  logic        read_error_bit;
  logic        adopted_bit;
  logic [15:0] frame_count;
  logic        busy_sample;
  logic        mbist_drain;
  logic        mbist_done_bit;
  logic [17:0] mbist_fail_bits;

  // Core domain state
  logic        commit_seen;
  logic        adopt_toggle;
  logic        error_toggle;
  logic        error_owed;
  logic        error_flipped;

  // Events from the core domain
  // Both toggles hold each value for at least two core cycles, so every change
  // meets exactly one axil edge.
  logic        adopt_event;
  logic        error_event;

  assign adopt_event = adopt_toggle != adopt_seen;
  assign error_event = error_toggle != error_seen;

  // =========================================================================
  // Write channel
  // =========================================================================

  logic        write_ready;
  logic        write_fire;
  logic [7:0]  write_address;
  logic [31:0] write_mask;
  logic        write_mapped;
  logic        write_pending_set;
  logic        write_refused;
  logic        commit_write;
  logic        start_write;
  logic [8:0]  new_cols;
  logic [8:0]  new_rows;
  logic        grid_size_legal;

  // AW and W are taken together, one cycle after both are seen valid.
  assign s_axil_awready = write_ready;
  assign s_axil_wready  = write_ready;
  assign write_fire     = write_ready;
  assign write_address  = s_axil_awaddr;

  assign write_mask = {{8{s_axil_wstrb[3]}}, {8{s_axil_wstrb[2]}},
                       {8{s_axil_wstrb[1]}}, {8{s_axil_wstrb[0]}}};

  function automatic logic [31:0] merge(input logic [31:0] current,
                                        input logic [31:0] data,
                                        input logic [31:0] mask);
    merge = (current & ~mask) | (data & mask);
  endfunction

  // Decode
  always_comb begin
    write_mapped      = 1'b1;
    write_pending_set = 1'b0;
    case (write_address)
      ADDR_CTRL, ADDR_COMMIT, ADDR_STATUS, ADDR_LANES,
      ADDR_MBIST_CTRL, ADDR_MBIST_STATUS: begin
        write_pending_set = 1'b0;
      end
      ADDR_PREV1, ADDR_PREV2, ADDR_PREV3, ADDR_PREV4,
      ADDR_NEXT1, ADDR_NEXT2, ADDR_NEXT3, ADDR_NEXT4,
      ADDR_FRAME_SIZE, ADDR_STRIDE, ADDR_GRID_ORIGIN, ADDR_GRID_STEP,
      ADDR_GRID_SIZE, ADDR_SEED, ADDR_THRESHOLD_PR, ADDR_THRESHOLD_DR: begin
        write_pending_set = 1'b1;
      end
      default: begin
        write_mapped = 1'b0;
      end
    endcase
  end

  assign new_cols        = 9'(merge({23'd0, pending_cols}, s_axil_wdata, write_mask));
  assign new_rows        = 9'(merge({7'd0, pending_rows, 16'd0}, s_axil_wdata, write_mask) >> 16);
  assign grid_size_legal = (new_cols != 9'd0) && (new_cols <= 9'd256) && (new_rows != 9'd0) && (new_rows <= 9'd256);

  assign commit_write = (write_address == ADDR_COMMIT) && s_axil_wstrb[0] && s_axil_wdata[0];
  assign start_write  = (write_address == ADDR_MBIST_CTRL) && s_axil_wstrb[0] && s_axil_wdata[0];

  // Refusals
  // A test start is also refused while an enabled commit waits, because the sequencer
  // may adopt it in the same cycle, before BUSY reaches this domain.
  assign write_refused = !write_mapped
                      || (write_pending_set && commit_bit)
                      || ((write_address == ADDR_GRID_SIZE) && !grid_size_legal)
                      || (start_write && (busy_sample || mbist_active || (commit_bit && enable)));

  // Handshake
  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      write_ready   <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp  <= OKAY;
    end else begin
      write_ready <= !write_ready && !s_axil_bvalid && s_axil_awvalid && s_axil_wvalid;
      if (write_fire) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp  <= write_refused ? SLVERR : OKAY;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  // Control registers
  // ROW_LAST (CTRL bit 1) reaches each window as the sequencer issues its descriptor.
  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      enable   <= 1'b0;
      row_last <= 1'b0;
    end else if (write_fire && write_address == ADDR_CTRL && s_axil_wstrb[0]) begin
      enable   <= s_axil_wdata[0];
      row_last <= s_axil_wdata[1];
    end
  end

  // Pending set
  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      pending_prev_base       <= '0;
      pending_next_base       <= '0;
      pending_width           <= '0;
      pending_height          <= '0;
      pending_stride          <= '0;
      pending_x0              <= '0;
      pending_y0              <= '0;
      pending_step_x          <= '0;
      pending_step_y          <= '0;
      pending_cols            <= 9'd1;
      pending_rows            <= 9'd1;
      pending_seed_x          <= '0;
      pending_seed_y          <= '0;
      pending_threshold_ratio <= '0;
      pending_threshold_range <= '0;
    end else if (write_fire && !write_refused) begin
      case (write_address)
        ADDR_PREV1: pending_prev_base[0] <= 28'(merge({pending_prev_base[0], 4'd0}, s_axil_wdata, write_mask) >> 4);
        ADDR_PREV2: pending_prev_base[1] <= 28'(merge({pending_prev_base[1], 4'd0}, s_axil_wdata, write_mask) >> 4);
        ADDR_PREV3: pending_prev_base[2] <= 28'(merge({pending_prev_base[2], 4'd0}, s_axil_wdata, write_mask) >> 4);
        ADDR_PREV4: pending_prev_base[3] <= 28'(merge({pending_prev_base[3], 4'd0}, s_axil_wdata, write_mask) >> 4);
        ADDR_NEXT1: pending_next_base[0] <= 28'(merge({pending_next_base[0], 4'd0}, s_axil_wdata, write_mask) >> 4);
        ADDR_NEXT2: pending_next_base[1] <= 28'(merge({pending_next_base[1], 4'd0}, s_axil_wdata, write_mask) >> 4);
        ADDR_NEXT3: pending_next_base[2] <= 28'(merge({pending_next_base[2], 4'd0}, s_axil_wdata, write_mask) >> 4);
        ADDR_NEXT4: pending_next_base[3] <= 28'(merge({pending_next_base[3], 4'd0}, s_axil_wdata, write_mask) >> 4);
        ADDR_FRAME_SIZE: begin
          pending_width  <= 12'(merge({20'd0, pending_width}, s_axil_wdata, write_mask));
          pending_height <= 12'(merge({4'd0, pending_height, 16'd0}, s_axil_wdata, write_mask) >> 16);
        end
        ADDR_STRIDE: pending_stride <= 12'(merge({16'd0, pending_stride, 4'd0}, s_axil_wdata, write_mask) >> 4);
        ADDR_GRID_ORIGIN: begin
          pending_x0 <= 12'(merge({20'd0, pending_x0}, s_axil_wdata, write_mask));
          pending_y0 <= 12'(merge({4'd0, pending_y0, 16'd0}, s_axil_wdata, write_mask) >> 16);
        end
        ADDR_GRID_STEP: begin
          pending_step_x <= 8'(merge({24'd0, pending_step_x}, s_axil_wdata, write_mask));
          pending_step_y <= 8'(merge({8'd0, pending_step_y, 16'd0}, s_axil_wdata, write_mask) >> 16);
        end
        ADDR_GRID_SIZE: begin
          pending_cols <= new_cols;
          pending_rows <= new_rows;
        end
        ADDR_SEED: begin
          pending_seed_x <= 16'(merge({16'd0, pending_seed_x}, s_axil_wdata, write_mask));
          pending_seed_y <= 16'(merge({pending_seed_y, 16'd0}, s_axil_wdata, write_mask) >> 16);
        end
        ADDR_THRESHOLD_PR: pending_threshold_ratio <= 8'(merge({24'd0, pending_threshold_ratio}, s_axil_wdata, write_mask));
        ADDR_THRESHOLD_DR: pending_threshold_range <= 27'(merge({5'd0, pending_threshold_range}, s_axil_wdata, write_mask));
        default: begin
        end
      endcase
    end
  end

  // =========================================================================
  // Read channel
  // =========================================================================

  logic        read_fire;
  logic        status_read;
  logic [31:0] read_value;
  logic        read_mapped;

  assign read_fire   = s_axil_arready && s_axil_arvalid;
  assign status_read = read_fire && (s_axil_araddr == ADDR_STATUS);

  // Read image
  always_comb begin
    read_mapped = 1'b1;
    case (s_axil_araddr)
      ADDR_CTRL:         read_value = {30'd0, row_last, enable};
      ADDR_COMMIT:       read_value = {31'd0, commit_bit};
      ADDR_STATUS:       read_value = {frame_count, 12'd0, adopted_bit, read_error_bit, commit_bit, busy_sample};
      ADDR_LANES:        read_value = {24'd0, LANES_VALUE};
      ADDR_MBIST_CTRL:   read_value = {31'd0, mbist_active};
      ADDR_MBIST_STATUS: read_value = {6'd0, mbist_fail_bits, 6'd0, |mbist_fail_bits, mbist_done_bit};
      ADDR_PREV1:        read_value = {pending_prev_base[0], 4'd0};
      ADDR_PREV2:        read_value = {pending_prev_base[1], 4'd0};
      ADDR_PREV3:        read_value = {pending_prev_base[2], 4'd0};
      ADDR_PREV4:        read_value = {pending_prev_base[3], 4'd0};
      ADDR_NEXT1:        read_value = {pending_next_base[0], 4'd0};
      ADDR_NEXT2:        read_value = {pending_next_base[1], 4'd0};
      ADDR_NEXT3:        read_value = {pending_next_base[2], 4'd0};
      ADDR_NEXT4:        read_value = {pending_next_base[3], 4'd0};
      ADDR_FRAME_SIZE:   read_value = {4'd0, pending_height, 4'd0, pending_width};
      ADDR_STRIDE:       read_value = {16'd0, pending_stride, 4'd0};
      ADDR_GRID_ORIGIN:  read_value = {4'd0, pending_y0, 4'd0, pending_x0};
      ADDR_GRID_STEP:    read_value = {8'd0, pending_step_y, 8'd0, pending_step_x};
      ADDR_GRID_SIZE:    read_value = {7'd0, pending_rows, 7'd0, pending_cols};
      ADDR_SEED:         read_value = {pending_seed_y, pending_seed_x};
      ADDR_THRESHOLD_PR: read_value = {24'd0, pending_threshold_ratio};
      ADDR_THRESHOLD_DR: read_value = {5'd0, pending_threshold_range};
      default: begin
        read_value  = 32'd0;
        read_mapped = 1'b0;
      end
    endcase
  end

  // Handshake
  // The read samples the registers at the edge that also applies a write of the same
  // cycle, so it returns the value from before that write.
  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid  <= 1'b0;
      s_axil_rdata   <= 32'd0;
      s_axil_rresp   <= OKAY;
    end else if (read_fire) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid  <= 1'b1;
      s_axil_rdata   <= read_value;
      s_axil_rresp   <= read_mapped ? OKAY : SLVERR;
    end else if (s_axil_rvalid) begin
      if (s_axil_rready) begin
        s_axil_rvalid  <= 1'b0;
        s_axil_arready <= 1'b1;
      end
    end else begin
      s_axil_arready <= 1'b1;
    end
  end

  // =========================================================================
  // Commit and status
  // =========================================================================

  // A commit written in the cycle that reports an adoption commits again after it.
  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      commit_bit    <= 1'b0;
      commit_toggle <= 1'b0;
    end else begin
      if (write_fire && commit_write && (!commit_bit || adopt_event)) begin
        commit_bit    <= 1'b1;
        commit_toggle <= ~commit_toggle;
      end else if (adopt_event) begin
        commit_bit    <= 1'b0;
      end
    end
  end

  // Events and clear on read
  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      adopt_seen     <= 1'b0;
      error_seen     <= 1'b0;
      adopted_bit    <= 1'b0;
      read_error_bit <= 1'b0;
      frame_count    <= 16'd0;
      busy_sample    <= 1'b0;
    end else begin
      adopt_seen     <= adopt_toggle;
      error_seen     <= error_toggle;
      adopted_bit    <= adopt_event || (adopted_bit && !status_read);
      read_error_bit <= error_event || (read_error_bit && !status_read);
      busy_sample    <= busy;
      if (adopt_event) begin
        frame_count <= frame_count + 16'd1;
      end
    end
  end

  // =========================================================================
  // Memory test
  // =========================================================================

  // The run ends when every controller is done; the test then counts as running
  // until every done has fallen, so that a new start never meets a stale done.
  assign mbist_active = mbist_run || mbist_drain;

  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      mbist_run       <= 1'b0;
      mbist_drain     <= 1'b0;
      mbist_done_bit  <= 1'b0;
      mbist_fail_bits <= '0;
    end else if (write_fire && start_write && !write_refused) begin
      mbist_run       <= 1'b1;
      mbist_done_bit  <= 1'b0;
      mbist_fail_bits <= '0;
    end else if (mbist_run && (&mbist_done)) begin
      mbist_run       <= 1'b0;
      mbist_drain     <= 1'b1;
      mbist_fail_bits <= mbist_fail;
    end else if (mbist_drain && !(|mbist_done)) begin
      mbist_drain     <= 1'b0;
      mbist_done_bit  <= 1'b1;
    end
  end

  // =========================================================================
  // Core side
  // =========================================================================

  // Commit request
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      commit_seen  <= 1'b0;
      commit_valid <= 1'b0;
    end else begin
      commit_seen  <= commit_toggle;
      commit_valid <= (commit_toggle != commit_seen) || (commit_valid && !adopt);
    end
  end

  // Adoption report
  // Adoptions lie several core cycles apart, so a toggle per adoption is enough.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      adopt_toggle <= 1'b0;
    end else if (adopt) begin
      adopt_toggle <= ~adopt_toggle;
    end
  end

  // Read error report
  // Error beats can follow each other every cycle; the toggle changes at most every
  // other cycle and owes the rest, which the sticky bit merges anyway.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      error_toggle  <= 1'b0;
      error_owed    <= 1'b0;
      error_flipped <= 1'b0;
    end else if ((read_error || error_owed) && !error_flipped) begin
      error_toggle  <= ~error_toggle;
      error_owed    <= 1'b0;
      error_flipped <= 1'b1;
    end else begin
      error_owed    <= error_owed || read_error;
      error_flipped <= 1'b0;
    end
  end

endmodule
