// Ring read port front end: request register, slot lookup and the issue queue.
// The lookup runs in the cycle after acceptance, against the slot table with any claim of that
// cycle already applied, so a request accepted in the port cycle of a reusing re_first misses, and
// so does one with the claim's own tag. Looked-up requests wait in a short queue for their bank,
// whose head register drives the bank arbitration. The port reports the slots that its queued
// reads use, and ingress holds the first write of a claimed slot until none is left, so every read
// looked up before the claim gets the old data.
module btr_ring_port
  import lundy_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Requests
  input  logic                                  req_valid,
  output logic                                  req_ready,
  input  logic [1:0]                            req_carrier,
  input  logic [3:0]                            req_subframe,
  input  logic [3:0]                            req_symbol,
  input  logic [8:0]                            req_word,

  // Slot table
  input  logic [CARRIERS-1:0][RING_SLOTS-1:0]       slot_readable,
  input  logic [CARRIERS-1:0][RING_SLOTS-1:0][7:0]  slot_tag,
  input  logic                                  claim_valid,
  input  logic [1:0]                            claim_carrier,
  input  logic [7:0]                            claim_tag,

  // Queue head
  output logic                                  head_valid,
  output logic                                  head_error,
  output logic [3:0]                            head_bank,
  output logic [7:0]                            head_address,
  input  logic                                  head_grant,
  output logic [CARRIERS-1:0][RING_SLOTS-1:0]   slot_busy
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int CAPACITY = DEPTH + 1;

  logic       request_valid;
  logic [1:0] request_carrier;
  logic [3:0] request_subframe;
  logic [3:0] request_symbol;
  logic [8:0] request_word;

  logic [RING_SLOTS-1:0] hit;
  logic                  claim_match;
  logic                  lookup_error;
  logic [1:0]            lookup_slot;
  logic [7:0]            lookup_address;
  logic [6:0]            word_row;

  logic                  head_load;
  logic                  from_queue;
  logic                  bypass;
  logic                  push;
  logic [1:0]            head_slot;
  logic [DEPTH-1:0]      entry_held;
  logic [DEPTH-1:0]      entry_error;
  logic [DEPTH-1:0][1:0] entry_slot;
  logic [DEPTH-1:0][3:0] entry_bank;
  logic [DEPTH-1:0][7:0] entry_address;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   queue_count;
  logic [POINTER_BITS:0]   queue_next;
  logic [POINTER_BITS+1:0] occupancy_next;
  logic                    take;

  // Request register
  assign take = req_valid && req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      request_carrier <= req_carrier;
      request_subframe <= req_subframe;
      request_symbol <= req_symbol;
      request_word <= req_word;
    end
  end

  // Slot lookup, lowest matching slot first
  assign word_row = request_word[8:2];

  always_comb begin
    for (int slot = 0; slot < RING_SLOTS; slot++) begin
      hit[slot] = slot_readable[request_carrier][slot]
               && slot_tag[request_carrier][slot] == {request_subframe, request_symbol};
    end
  end

  // Word w of slot s sits at row 80s + w/4 of bank w mod 4, exponent words included
  always_comb begin
    if (hit[0]) begin
      lookup_slot = 2'd0;
      lookup_address = {1'b0, word_row};
    end else if (hit[1]) begin
      lookup_slot = 2'd1;
      lookup_address = {1'b0, word_row} + 8'(SLOT_WORDS);
    end else begin
      lookup_slot = 2'd2;
      lookup_address = {1'b0, word_row} + 8'(2 * SLOT_WORDS);
    end
  end

  // A claim retires every slot of the carrier that holds its tag
  assign claim_match = claim_valid && claim_carrier == request_carrier
                    && claim_tag == {request_subframe, request_symbol};

  assign lookup_error = !(|hit) || request_word >= 9'(READ_WORDS) || claim_match;

  // Head register, loaded from the queue or straight from the lookup
  assign head_load = !head_valid || head_grant;
  assign from_queue = head_load && queue_count != '0;
  assign bypass = head_load && queue_count == '0 && request_valid;
  assign push = request_valid && !bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= queue_count != '0 || request_valid;
    end
  end

  // The grant only enables the head; which source it takes does not wait for the grant. With the
  // queue and the request register both empty the head is loaded but not valid.
  always_ff @(posedge clk) begin
    if (head_load) begin
      if (queue_count != '0) begin
        head_error <= entry_error[read_pointer];
        head_slot <= entry_slot[read_pointer];
        head_bank <= entry_bank[read_pointer];
        head_address <= entry_address[read_pointer];
      end else begin
        head_error <= lookup_error;
        head_slot <= lookup_slot;
        head_bank <= {request_carrier, request_word[1:0]};
        head_address <= lookup_address;
      end
    end
  end

  // Queue behind the head
  assign queue_next = queue_count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(from_queue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (from_queue) begin
        read_pointer <= read_pointer + POINTER_BITS'(1);
      end
      if (push) begin
        write_pointer <= write_pointer + POINTER_BITS'(1);
      end
      queue_count <= queue_next;
    end
  end

  // Every looked-up request is written at the write pointer, so that the entry enables do not wait for
  // the head's grant. A request that goes straight to the head leaves the pointer where it is, and the
  // next push writes over that entry.
  always_ff @(posedge clk) begin
    if (request_valid) begin
      entry_error[write_pointer] <= lookup_error;
      entry_slot[write_pointer] <= lookup_slot;
      entry_bank[write_pointer] <= {request_carrier, request_word[1:0]};
      entry_address[write_pointer] <= lookup_address;
    end
  end

  // Slots read by the head and the queue
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_held[entry] = !entry_error[entry]
                       && (POINTER_BITS'(entry) - read_pointer < queue_count[POINTER_BITS-1:0]
                           || queue_count[POINTER_BITS]);
    end
  end

  // Registered so that the write's hold does not run through the queue decode. The looked-up request
  // counts a cycle early and a departing read a cycle late, so the register covers every queued read.
  logic [CARRIERS-1:0][RING_SLOTS-1:0] slot_busy_next;

  always_comb begin
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      for (int slot = 0; slot < RING_SLOTS; slot++) begin
        slot_busy_next[carrier][slot] = head_valid && !head_error
                                     && head_bank[3:2] == 2'(carrier) && head_slot == 2'(slot);
        if (request_valid && !lookup_error && request_carrier == 2'(carrier) && lookup_slot == 2'(slot)) begin
          slot_busy_next[carrier][slot] = 1'b1;
        end
        for (int entry = 0; entry < DEPTH; entry++) begin
          if (entry_held[entry] && entry_bank[entry][3:2] == 2'(carrier) && entry_slot[entry] == 2'(slot)) begin
            slot_busy_next[carrier][slot] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
    end else begin
      slot_busy <= slot_busy_next;
    end
  end

  // Ready leaves room for the request register and one more acceptance
  assign occupancy_next = (POINTER_BITS + 2)'(head_load ? (queue_count != '0 || request_valid) : 1'b1)
                        + (POINTER_BITS + 2)'(queue_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= occupancy_next + (POINTER_BITS + 2)'(take) < (POINTER_BITS + 2)'(CAPACITY);
    end
  end

endmodule
