// Ring slot table: three slots per carrier used round robin on each claim.
// A claim writes its tag into its slot, makes the slot unreadable at once and marks it reclaimed
// until ingress takes the first transfer of the new burst. Any other slot of the carrier with the
// same tag is retired the same way, whether it is readable or its burst is still being written.
// A completing burst makes its slot readable unless the slot has been reclaimed or retired since,
// which happens when later claims overtake its last writes.
module btr_ring_tags
  import lundy_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  // Claims from ingress
  input  logic                                      claim_valid,
  input  logic [1:0]                                claim_carrier,
  input  logic [7:0]                                claim_tag,

  // Write side
  input  logic                                      first_valid,
  input  logic [1:0]                                first_carrier,
  input  logic [1:0]                                first_slot,
  input  logic                                      complete,
  input  logic [1:0]                                complete_carrier,
  input  logic [1:0]                                complete_slot,
  input  logic [7:0]                                complete_tag,

  // Table
  output logic [CARRIERS-1:0][RING_SLOTS-1:0]       slot_readable,
  output logic [CARRIERS-1:0][RING_SLOTS-1:0][7:0]  slot_tag,

  // Events
  output logic                                      slot_done_valid,
  output logic [1:0]                                slot_done_carrier,
  output logic [3:0]                                slot_done_subframe,
  output logic [3:0]                                slot_done_symbol
);

  logic [CARRIERS-1:0][1:0]             claim_pointer;
  logic [CARRIERS-1:0][1:0]             claim_slot;
  logic [CARRIERS-1:0][RING_SLOTS-1:0]  claiming;
  logic [CARRIERS-1:0][RING_SLOTS-1:0]  retiring;
  logic [CARRIERS-1:0][RING_SLOTS-1:0]  slot_valid;
  logic [CARRIERS-1:0][RING_SLOTS-1:0]  reclaimed;
  logic [CARRIERS-1:0]                  completing;
  logic [CARRIERS-1:0]                  becomes_readable;

  // Slot taken by a claim in this cycle
  always_comb begin
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      claim_slot[carrier] = claim_pointer[carrier] == 2'(RING_SLOTS - 1) ? 2'd0 : claim_pointer[carrier] + 2'd1;
      for (int slot = 0; slot < RING_SLOTS; slot++) begin
        claiming[carrier][slot] = claim_valid && claim_carrier == 2'(carrier) && claim_slot[carrier] == 2'(slot);
        retiring[carrier][slot] = claim_valid && claim_carrier == 2'(carrier) && slot_tag[carrier][slot] == claim_tag
                               && (slot_valid[carrier][slot] || !reclaimed[carrier][slot]);
      end
    end
  end

  assign slot_readable = slot_valid & ~claiming;

  // Completion of a burst whose slot has not been claimed again
  always_comb begin
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      completing[carrier] = complete && complete_carrier == 2'(carrier);
      becomes_readable[carrier] = completing[carrier] && !reclaimed[carrier][complete_slot]
                               && !claiming[carrier][complete_slot] && !retiring[carrier][complete_slot];
    end
  end

  // Claims, first transfers and completions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        claim_pointer[carrier] <= 2'(RING_SLOTS - 1);
      end
      // Slots start out reclaimed, so that a claim never retires a slot whose tag was never written
      slot_valid <= '0;
      reclaimed <= '1;
    end else begin
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        if (becomes_readable[carrier]) begin
          slot_valid[carrier][complete_slot] <= 1'b1;
        end
        if (claim_valid && claim_carrier == 2'(carrier)) begin
          claim_pointer[carrier] <= claim_slot[carrier];
        end
        for (int slot = 0; slot < RING_SLOTS; slot++) begin
          if (claiming[carrier][slot] || retiring[carrier][slot]) begin
            slot_valid[carrier][slot] <= 1'b0;
            reclaimed[carrier][slot] <= 1'b1;
          end
        end

        // A first transfer in the cycle of its own claim must clear the mark. One whose slot is
        // retired in that cycle belongs to a burst that the new claim cuts, which never completes.
        if (first_valid && first_carrier == 2'(carrier)) begin
          reclaimed[carrier][first_slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (claim_valid && claim_carrier == 2'(carrier)) begin
        slot_tag[carrier][claim_slot[carrier]] <= claim_tag;
      end
    end
  end

  // Slot done event, at most one completion per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_done_valid <= 1'b0;
    end else begin
      slot_done_valid <= |becomes_readable;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_done_carrier <= '0;
      slot_done_subframe <= '0;
      slot_done_symbol <= '0;
    end else if (complete) begin
      slot_done_carrier <= complete_carrier;
      slot_done_subframe <= complete_tag[7:4];
      slot_done_symbol <= complete_tag[3:0];
    end
  end

endmodule
