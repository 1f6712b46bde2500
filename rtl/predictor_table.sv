// =============================================================================
// predictor_table.sv : fused velocity per window column, with flags
// =============================================================================

module predictor_table (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frame_start,
  output logic [2:0]  frame_tag,

  input  logic        read_request,
  input  logic [7:0]  read_column,
  output logic        read_grant,
  output logic        read_flag,
  output logic [31:0] read_data,

  input  logic        write,
  input  logic [7:0]  write_column,
  input  logic [2:0]  write_tag,
  input  logic [31:0] write_data,

  input  logic        bist_en,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic        read_zero,
  output logic        read_one
);

  logic [255:0] flags;
  logic         write_current;
  logic [7:0]   sram_addr;

  // A write of a window whose frame has already been left behind is dropped, so a
  // late fit never seeds a later frame.
  assign write_current = write && (write_tag == frame_tag);

  // Writes win the single port; the read waits for its grant.
  assign read_grant = read_request && !write_current;
  assign sram_addr  = write_current ? write_column : read_column;
  assign read_flag  = flags[read_column];

  // Frame tag
  // Up to four windows of four earlier frames can still be in the fit, so the tag
  // counts frames modulo eight rather than toggling.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_tag <= 3'd0;
    end else if (frame_start) begin
      frame_tag <= frame_tag + 3'd1;
    end
  end

  // Column flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else if (frame_start) begin
      flags <= '0;
    end else if (write_current) begin
      flags[write_column] <= 1'b1;
    end
  end

  // Velocity store
  sram_1p #(
    .WIDTH (32)
  ) u_sram (
    .clk        (clk),
    .read       (read_grant),
    .write      (write_current),
    .addr       (sram_addr),
    .wdata      (write_data),
    .rdata      (read_data),
    .bist_en    (bist_en),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata ({32{bist_data}})
  );

  assign read_zero = ~|read_data;
  assign read_one  = &read_data;

endmodule
