// Ring write side: slot and address of each ingress beat, and the exponent words.
// A data beat is written in the cycle it is taken. The exponents of 16 beats gather per carrier,
// and the finished word is written in the next cycle through the same write data register, so
// ingress is held for that one cycle. The first write of a claimed slot is also held while reads
// looked up before the claim are still queued, so that they return the old data.
module btr_ring_write
  import lundy_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Ingress beats
  input  logic                     beat_valid,
  output logic                     beat_ready,
  input  logic [1:0]               beat_carrier,
  input  logic [3:0]               beat_subframe,
  input  logic [3:0]               beat_symbol,
  input  logic [8:0]               beat_index,
  input  logic                     beat_first,
  input  logic                     beat_last,
  input  logic                     beat_good,
  input  logic                     beat_write,
  input  logic [127:0]             beat_data,
  input  logic [5:0]               beat_exponent,

  // Read ordering
  input  logic                     claim_valid,
  input  logic                     drain_pending,

  // Bank write, data beat or exponent word
  output logic                     write_valid,
  output logic [3:0]               write_bank,
  output logic [7:0]               write_address,
  output logic [127:0]             write_data,

  // Slot events
  output logic                     first_valid,
  output logic [1:0]               first_carrier,
  output logic [1:0]               first_slot,
  output logic                     complete,
  output logic [1:0]               complete_carrier,
  output logic [1:0]               complete_slot,
  output logic [7:0]               complete_tag
);

  localparam int POSITIONS = 16;

  logic [CARRIERS-1:0][1:0]  write_slot;
  logic [CARRIERS-1:0][95:0] assembly;
  logic                      exponent_pending;
  logic [1:0]                exponent_carrier;
  logic [1:0]                exponent_bank;
  logic [7:0]                exponent_address;
  logic                      exponent_last;
  logic [1:0]                exponent_slot;
  logic [7:0]                exponent_tag;

  logic        running;
  logic [1:0]  slot;
  logic [7:0]  slot_base;
  logic [3:0]  position;
  logic [4:0]  exponent_word;
  logic        finishes;
  logic        take;
  logic        data_write;

  // Slot and row of the beat
  always_comb begin
    if (!beat_first) begin
      slot = write_slot[beat_carrier];
    end else if (write_slot[beat_carrier] == 2'(RING_SLOTS - 1)) begin
      slot = 2'd0;
    end else begin
      slot = write_slot[beat_carrier] + 2'd1;
    end
  end

  always_comb begin
    case (slot)
      2'd0: slot_base = 8'd0;
      2'd1: slot_base = 8'(SLOT_WORDS);
      default: slot_base = 8'(2 * SLOT_WORDS);
    endcase
  end

  assign position = beat_index[3:0];
  assign exponent_word = beat_index[8:4];
  assign finishes = beat_write && (position == 4'(POSITIONS - 1) || (beat_last && beat_good));

  // Ingress holds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign beat_ready = running && !exponent_pending
                   && !(beat_write && beat_first && (drain_pending || claim_valid));
  assign take = beat_valid && beat_ready;
  assign data_write = take && beat_write;

  // Bank write of this cycle
  assign write_valid = data_write || exponent_pending;

  always_comb begin
    if (exponent_pending) begin
      write_bank = {exponent_carrier, exponent_bank};
      write_address = exponent_address;
    end else begin
      write_bank = {beat_carrier, beat_index[1:0]};
      write_address = slot_base + {1'b0, beat_index[8:2]};
    end
  end

  // Write data register
  always_ff @(posedge clk) begin
    if (exponent_pending) begin
      write_data <= {32'd0, assembly[exponent_carrier]};
    end else if (data_write) begin
      write_data <= beat_data;
    end
  end

  // Write pointers and the finished exponent word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        write_slot[carrier] <= 2'(RING_SLOTS - 1);
      end
      exponent_pending <= 1'b0;
    end else begin
      if (take && beat_first) begin
        write_slot[beat_carrier] <= slot;
      end
      exponent_pending <= take && finishes;
    end
  end

  always_ff @(posedge clk) begin
    if (take && finishes) begin
      exponent_carrier <= beat_carrier;
      exponent_bank <= exponent_word[1:0];
      exponent_address <= slot_base + 8'(EXPONENT_BASE) + {5'd0, exponent_word[4:2]};
      exponent_last <= beat_last && beat_good;
      exponent_slot <= slot;
      exponent_tag <= {beat_subframe, beat_symbol};
    end
  end

  // Exponent assembly, cleared at each burst start, abort marker and written word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly <= '0;
    end else if (exponent_pending) begin
      assembly[exponent_carrier] <= '0;
    end else if (take && !beat_write) begin
      assembly[beat_carrier] <= '0;
    end else if (take && beat_first) begin
      assembly[beat_carrier] <= 96'(beat_exponent);
    end else if (take) begin
      // Decode the position to constant fields. A variable part-select here comes back from
      // Yosys as a shift with a negative base, which Verilator reads as zero.
      for (int field = 0; field < POSITIONS; field++) begin
        if (position == 4'(field)) begin
          assembly[beat_carrier][6 * field +: 6] <= beat_exponent;
        end
      end
    end
  end

  // Slot events
  assign first_valid = take && beat_first;
  assign first_carrier = beat_carrier;
  assign first_slot = slot;
  assign complete = exponent_pending && exponent_last;
  assign complete_carrier = exponent_carrier;
  assign complete_slot = exponent_slot;
  assign complete_tag = exponent_tag;

endmodule
