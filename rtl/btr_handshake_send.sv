// Request side of a four-phase handshake to another clock domain.
// A request opens only when the last handshake is fully closed: req low for two cycles and the
// synchronized acknowledge low. The extra quiet cycle lets a stale request still inside the other
// side's synchronizer (after a reset there) land before the sender changes the data it guards.
module btr_handshake_send (
  input  logic clk,
  input  logic clear_n,
  input  logic want,
  input  logic ack,
  output logic req,
  output logic start,
  output logic open
);

  logic ack_sync;
  logic req_q;
  logic req_delayed_q;
  logic closed;

  btr_sync u_ack_sync (
    .clk      (clk),
    .rst_n    (clear_n),
    .data_in  (ack),
    .data_out (ack_sync)
  );

  assign closed = ~req_q & ~req_delayed_q & ~ack_sync;
  assign start = clear_n & want & closed;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      req_q <= 1'b0;
      req_delayed_q <= 1'b0;
    end else begin
      req_delayed_q <= req_q;
      if (start) begin
        req_q <= 1'b1;
      end else if (ack_sync) begin
        req_q <= 1'b0;
      end
    end
  end

  assign req = req_q;
  assign open = ~closed;

endmodule
