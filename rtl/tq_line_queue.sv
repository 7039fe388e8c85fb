// ============================================================================
// tq_line_queue.sv    Small first-in first-out queue of the line store
// ============================================================================

module tq_line_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_enable,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0]     entries [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;

  assign read_valid = (count != '0);
  assign read_data  = entries[read_pointer];

  // Pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (write_enable) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (read_enable) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (write_enable && !read_enable) begin
        count <= count + 1'b1;
      end else if (read_enable && !write_enable) begin
        count <= count - 1'b1;
      end
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (write_enable) begin
      entries[write_pointer] <= write_data;
    end
  end

  // The users size the queue so that it never overflows or underflows.
  property no_overflow;
    @(posedge clk) disable iff (!rst_n) (write_enable && !read_enable) |-> (count < (POINTER_W + 1)'(DEPTH));
  endproperty

  property no_underflow;
    @(posedge clk) disable iff (!rst_n) read_enable |-> read_valid;
  endproperty

  assert property (no_overflow);
  assert property (no_underflow);

endmodule
