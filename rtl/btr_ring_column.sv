// Bank output register of one carrier column, shared by the read port and the demapper
module btr_ring_column (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0][127:0] bank_data,
  input  logic [3:0]        read_valid,
  input  logic [3:0]        demap_valid,
  output logic [127:0]      data,
  output logic              read_owner,
  output logic              demap_owner
);

  logic [127:0] select;

  // Column mux, zero when no bank of the column returns a word
  always_comb begin
    select = '0;
    for (int bank = 0; bank < 4; bank++) begin
      select = select | (bank_data[bank] & {128{read_valid[bank] || demap_valid[bank]}});
    end
  end

  // Bank output register
  always_ff @(posedge clk) begin
    data <= select;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_owner <= 1'b0;
      demap_owner <= 1'b0;
    end else begin
      read_owner <= |read_valid;
      demap_owner <= |demap_valid;
    end
  end

endmodule
