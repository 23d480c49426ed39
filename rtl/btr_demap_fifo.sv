// Register FIFO that shows its two oldest entries
module btr_demap_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit RESET_ENTRIES = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic [WIDTH-1:0] next,
  output logic             head_valid,
  output logic             next_valid,
  output logic             empty
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS:0]       count;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  logic [POINTER_BITS-1:0] next_pointer;

  assign next_pointer = advance(read_pointer);
  assign head = entries[read_pointer];
  assign next = entries[next_pointer];
  assign head_valid = count != '0;
  assign next_valid = count > 1;
  assign empty = count == '0;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= next_pointer;
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  // Entry storage needs no reset where count guards every use of head and next
  always_ff @(posedge clk) begin
    if (RESET_ENTRIES && !rst_n) begin
      entries <= '0;
    end else if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

endmodule
