// Demapper return: control stages and the response register
module btr_ring_demap_return (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              issue_valid,
  input  logic              issue_error,
  input  logic [3:0][127:0] column_data,
  input  logic [3:0]        column_owner,
  output logic              rsp_valid,
  output logic [127:0]      rsp_data,
  output logic              rsp_error
);

  logic address_valid;
  logic address_error;
  logic sram_valid;
  logic sram_error;
  logic column_valid;
  logic column_error;
  logic [127:0] select;

  // Control beside the data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      sram_valid <= 1'b0;
      column_valid <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      address_valid <= issue_valid;
      sram_valid <= address_valid;
      column_valid <= sram_valid;
      rsp_valid <= column_valid;
    end
  end

  always_ff @(posedge clk) begin
    address_error <= issue_error;
    sram_error <= address_error;
    column_error <= sram_error;
    rsp_error <= column_valid && column_error;
  end

  // Response register
  always_comb begin
    select = '0;
    for (int column = 0; column < 4; column++) begin
      select = select | (column_data[column] & {128{column_owner[column]}});
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= select;
  end

endmodule
