// Core reset synchronizer with asynchronous assertion on loss of PLL lock.
// While the PLL is locked, both edges of reset_in_n pass two synchronizing flops and a release flop,
// so the core reset never changes between core clock edges. Losing lock asserts the output at once,
// because the core clock stops then. The flops keep the kit's QN-only polarity: each stage stores the
// complement of the one before, and the clear or preset pin is picked so that every stage reads
// "in reset" while lock is low. In test mode the port reset passes straight through.
module btr_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic lock,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1_qn;
  logic stage2_qn;
  logic release_qn;

  // First stage, holds ~reset_in_n
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (reset_in_n),
    .RESETN (lock),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  // Second stage, holds reset_in_n
  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (lock),
    .QN     (stage2_qn)
  );

  // Release stage, holds ~reset_in_n
  DFFASRHQNx1_ASAP7_75t_L u_release (
    .CLK    (clk),
    .D      (stage2_qn),
    .RESETN (lock),
    .SETN   (1'b1),
    .QN     (release_qn)
  );

  assign rst_n = test_mode ? reset_in_n : ~release_qn;

endmodule
