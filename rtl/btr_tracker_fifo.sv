// Register FIFO taking up to two entries per cycle; the writer never pushes past DEPTH
module btr_tracker_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [1:0]               push_count,
  input  logic [WIDTH-1:0]         push_first,
  input  logic [WIDTH-1:0]         push_second,
  input  logic                     pop,
  output logic [WIDTH-1:0]         head,
  output logic                     empty,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     second_pointer;

  assign second_pointer = write_pointer + POINTER_BITS'(1);
  assign head = entry[read_pointer];
  assign empty = count == '0;

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + POINTER_BITS'(1);
      end
      write_pointer <= write_pointer + POINTER_BITS'(push_count);
      count <= count + ($clog2(DEPTH) + 1)'(push_count) - ($clog2(DEPTH) + 1)'(pop);
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (push_count != 2'd0) begin
      entry[write_pointer] <= push_first;
    end
    if (push_count == 2'd2) begin
      entry[second_pointer] <= push_second;
    end
  end

endmodule
