// =============================================================================
// result_queue.sv : result word FIFO to the AXI4-Stream master
// =============================================================================

module result_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push_valid,
  output logic        push_ready,
  input  logic [63:0] push_data,
  input  logic        push_last,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        occupied,

  input  logic        bist_en,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic        read_zero,
  output logic        read_one
);

  // Bit 51 (valid) of a result word equals the OR of its mask, so the SRAM stores
  // TLAST in its place and the word is rebuilt on the way out.
  localparam int VALID_BIT = 51;

  logic [7:0]       write_pointer;
  logic [7:0]       read_pointer;
  logic [8:0]       stored;
  logic [1:0]       reading;
  logic [1:0]       buffered;
  logic [2:0][64:0] buffer;
  logic             push;
  logic             issue;
  logic             take;
  logic             arrival;
  logic [64:0]      arrival_word;
  logic             buffer_pop;
  logic             buffer_push;
  logic [1:0]       buffer_slot;
  logic [63:0]      sram_wdata;
  logic [63:0]      sram_rdata;
  logic [2:0]       held;

  // Words outside the SRAM: the output register, the buffer and reads in flight.
  // Four places cover the two-cycle read latency at one word per cycle, counted from
  // registered state only, so m_axis_tready reaches no SRAM pin.
  assign held    = {2'd0, m_axis_tvalid} + {1'd0, buffered} + {2'd0, reading[0]} + {2'd0, reading[1]};
  assign issue   = (stored != 9'd0) && (held < 3'd4);
  assign push    = push_valid && push_ready;
  assign arrival = reading[1];

  // Reads have the single port first; a push waits for a free cycle.
  assign push_ready = !issue && (stored != 9'd256);

  assign sram_wdata   = {push_data[63:VALID_BIT+1], push_last, push_data[VALID_BIT-1:0]};
  assign arrival_word = {sram_rdata[VALID_BIT], sram_rdata[63:56], sram_rdata[55:52], |sram_rdata[55:52],
                         sram_rdata[VALID_BIT-1:0]};

  assign occupied = (stored != 9'd0) || (held != 3'd0);

  // Storage
  sram_1p #(
    .WIDTH (64)
  ) u_sram (
    .clk        (clk),
    .read       (issue),
    .write      (push),
    .addr       (issue ? read_pointer : write_pointer),
    .wdata      (sram_wdata),
    .rdata      (sram_rdata),
    .bist_en    (bist_en),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_data}})
  );

  assign read_zero = ~|sram_rdata;
  assign read_one  = &sram_rdata;

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer  <= 8'd0;
      stored        <= 9'd0;
      reading       <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (issue) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (push) begin
        stored <= stored + 9'd1;
      end else if (issue) begin
        stored <= stored - 9'd1;
      end
      reading <= {reading[0], issue};
    end
  end

  // Output register and buffer
  // The buffer feeds the output register in order; an arriving word goes straight to
  // the output register only when the buffer is empty.
  assign take        = !m_axis_tvalid || m_axis_tready;
  assign buffer_pop  = take && (buffered != 2'd0);
  assign buffer_push = arrival && !(take && (buffered == 2'd0));
  assign buffer_slot = buffered - {1'b0, buffer_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      buffered      <= 2'd0;
    end else begin
      if (take) begin
        if (buffered != 2'd0) begin
          m_axis_tvalid <= 1'b1;
          m_axis_tlast  <= buffer[0][64];
        end else if (arrival) begin
          m_axis_tvalid <= 1'b1;
          m_axis_tlast  <= arrival_word[64];
        end else begin
          m_axis_tvalid <= 1'b0;
        end
      end
      buffered <= buffered - {1'b0, buffer_pop} + {1'b0, buffer_push};
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      if (buffered != 2'd0) begin
        m_axis_tdata <= buffer[0][63:0];
      end else if (arrival) begin
        m_axis_tdata <= arrival_word[63:0];
      end
    end
    if (buffer_push && buffer_slot == 2'd0) begin
      buffer[0] <= arrival_word;
    end else if (buffer_pop) begin
      buffer[0] <= buffer[1];
    end
    if (buffer_push && buffer_slot == 2'd1) begin
      buffer[1] <= arrival_word;
    end else if (buffer_pop) begin
      buffer[1] <= buffer[2];
    end
    if (buffer_push && buffer_slot == 2'd2) begin
      buffer[2] <= arrival_word;
    end
  end

endmodule
