// =============================================================================
// burst_queue.sv : in-order queue of requested tile rows
// =============================================================================

module burst_queue #(
  parameter int WIDTH        = 24,
  parameter int ADDRESS_BITS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             full,
  output logic             empty
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  logic [WIDTH-1:0]        entry [DEPTH];
  logic [ADDRESS_BITS-1:0] write_pointer;
  logic [ADDRESS_BITS-1:0] read_pointer;
  logic [ADDRESS_BITS:0]   count;

  assign head  = entry[read_pointer];
  assign full  = count[ADDRESS_BITS];
  assign empty = count == '0;

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (ADDRESS_BITS + 1)'(push) - (ADDRESS_BITS + 1)'(pop);
    end
  end

  // Storage
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_write;
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    assign entry_write = push && write_pointer == ADDRESS_BITS'(index);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= push_data;
      end
    end

    assign entry[index] = stored;
  end

endmodule
