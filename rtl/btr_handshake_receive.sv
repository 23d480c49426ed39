// Acknowledge side of a four-phase handshake from another clock domain
module btr_handshake_receive (
  input  logic clk,
  input  logic rst_n,
  input  logic req,
  output logic capture,
  output logic ack
);

  logic req_sync;
  logic ack_q;

  btr_sync u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (req),
    .data_out (req_sync)
  );

  // Data guarded by req is taken in the cycle the synchronized request rises
  assign capture = req_sync & ~ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= req_sync;
    end
  end

  assign ack = ack_q;

endmodule
