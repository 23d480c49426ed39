// Read port return: control stages, return transport and the response port register
module btr_ring_read_return (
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

  logic         address_valid;
  logic         address_error;
  logic         sram_valid;
  logic         sram_error;
  logic         column_valid;
  logic         column_error;
  logic         transport_valid;
  logic         transport_error;
  logic [127:0] transport_low;
  logic [127:0] transport_high;

  // Control beside the data, from the SRAM address register to the response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      sram_valid <= 1'b0;
      column_valid <= 1'b0;
      transport_valid <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      address_valid <= issue_valid;
      sram_valid <= address_valid;
      column_valid <= sram_valid;
      transport_valid <= column_valid;
      rsp_valid <= transport_valid;
    end
  end

  always_ff @(posedge clk) begin
    address_error <= issue_error;
    sram_error <= address_error;
    column_error <= sram_error;
    transport_error <= column_error;
    rsp_error <= transport_valid && transport_error;
  end

  // Return transport, columns 0-1 and 2-3
  always_ff @(posedge clk) begin
    transport_low <= (column_data[0] & {128{column_owner[0]}}) | (column_data[1] & {128{column_owner[1]}});
    transport_high <= (column_data[2] & {128{column_owner[2]}}) | (column_data[3] & {128{column_owner[3]}});
  end

  // Response port register
  always_ff @(posedge clk) begin
    rsp_data <= transport_low | transport_high;
  end

endmodule
