// Ring write side: slot and address of each ingress beat, and the exponent words.
// Banks are split by bank number parity, and each half has its own write data register, so an
// exponent word goes in the same cycle as a beat of the other parity. The exponents of 16 beats
// gather per carrier. An even word is written with its last beat (position 15, or beat 299),
// which lies in an odd bank. An odd word waits in the assembly for the carrier's next beat, which
// starts the next word in an even bank. The first write of a claimed slot waits while reads of
// that slot looked up before the claim are still queued, so that they return the old data.
module btr_ring_write
  import lundy_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Ingress beats
  input  logic                                 beat_valid,
  output logic                                 beat_ready,
  input  logic [1:0]                           beat_carrier,
  input  logic [3:0]                           beat_subframe,
  input  logic [3:0]                           beat_symbol,
  input  logic [8:0]                           beat_index,
  input  logic                                 beat_first,
  input  logic                                 beat_last,
  input  logic                                 beat_good,
  input  logic                                 beat_write,
  input  logic [127:0]                         beat_data,
  input  logic [5:0]                           beat_exponent,

  // Slots with queued reads
  input  logic [CARRIERS-1:0][RING_SLOTS-1:0]  read_busy,

  // Bank writes, one per bank parity
  output logic [1:0]                           write_valid,
  output logic [1:0][3:0]                      write_bank,
  output logic [1:0][7:0]                      write_address,
  output logic [1:0][127:0]                    write_data,

  // Slot events
  output logic                                 first_valid,
  output logic [1:0]                           first_carrier,
  output logic [1:0]                           first_slot,
  output logic                                 complete,
  output logic [1:0]                           complete_carrier,
  output logic [1:0]                           complete_slot,
  output logic [7:0]                           complete_tag
);

  localparam int POSITIONS = 16;

  logic [CARRIERS-1:0][1:0]  write_slot;
  logic [CARRIERS-1:0][95:0] assembly;
  logic [95:0]               exponent_value;
  logic [31:0]               data_upper;
  logic [1:0][95:0]          data_lower;
  logic [1:0]                beat_parity;

  logic        running;
  logic [1:0]  slot;
  logic [7:0]  slot_base;
  logic [3:0]  position;
  logic [4:0]  word;
  logic [4:0]  exponent_word;
  logic        word_done;
  logic        take;
  logic        data_write;
  logic        exponent_write;
  logic [7:0]  beat_address;
  logic [7:0]  exponent_address;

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
  assign word = beat_index[8:4];
  assign beat_address = slot_base + {1'b0, beat_index[8:2]};

  // Ingress holds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign beat_ready = running && !(beat_write && beat_first && read_busy[beat_carrier][slot]);
  assign take = beat_valid && beat_ready;
  assign data_write = take && beat_write;

  // Exponent word of this cycle: the even word that this beat ends, or the odd word before it
  assign word_done = position == 4'(POSITIONS - 1) || (beat_last && beat_good);

  always_comb begin
    if (position == 4'd0) begin
      exponent_word = word - 5'd1;
    end else begin
      exponent_word = word;
    end
  end

  assign exponent_write = data_write && ((word_done && !word[0])
                                      || (position == 4'd0 && word != 5'd0 && !word[0]));
  assign exponent_address = slot_base + 8'(EXPONENT_BASE) + {5'd0, exponent_word[4:2]};

  // The last field of an even word comes with this beat
  always_comb begin
    exponent_value = assembly[beat_carrier];
    if (position == 4'(POSITIONS - 1)) begin
      exponent_value[95:90] = beat_exponent;
    end
    if (position == 4'(BEATS_PER_SYMBOL % POSITIONS - 1)) begin
      exponent_value[71:66] = beat_exponent;
    end
  end

  // Bank writes by parity; the beat and the exponent word never share one
  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      if (exponent_write && exponent_word[0] == 1'(parity)) begin
        write_valid[parity] = 1'b1;
        write_bank[parity] = {beat_carrier, exponent_word[1:0]};
        write_address[parity] = exponent_address;
      end else begin
        write_valid[parity] = data_write && beat_index[0] == 1'(parity);
        write_bank[parity] = {beat_carrier, beat_index[1:0]};
        write_address[parity] = beat_address;
      end
    end
  end

  // Write data registers, loaded every cycle
  always_ff @(posedge clk) begin
    data_upper <= beat_data[127:96];
    for (int parity = 0; parity < 2; parity++) begin
      if (exponent_write && exponent_word[0] == 1'(parity)) begin
        data_lower[parity] <= exponent_value;
      end else begin
        data_lower[parity] <= beat_data[95:0];
      end
    end
  end

  // Exponent words have zero upper bits, so only the half that takes the beat gets them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_parity <= '0;
    end else begin
      beat_parity[0] <= data_write && !beat_index[0];
      beat_parity[1] <= data_write && beat_index[0];
    end
  end

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      write_data[parity] = {data_upper & {32{beat_parity[parity]}}, data_lower[parity]};
    end
  end

  // Write pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        write_slot[carrier] <= 2'(RING_SLOTS - 1);
      end
    end else if (take && beat_first) begin
      write_slot[beat_carrier] <= slot;
    end
  end

  // Exponent assembly, restarted at position 0 of every word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly <= '0;
    end else if (data_write && position == 4'd0) begin
      assembly[beat_carrier] <= 96'(beat_exponent);
    end else if (data_write) begin
      // Decode the position to constant fields. A variable part-select here comes back from
      // Yosys as a shift with a negative base, which Verilator reads as zero.
      for (int field = 1; field < POSITIONS; field++) begin
        if (position == 4'(field)) begin
          assembly[beat_carrier][6 * field +: 6] <= beat_exponent;
        end
      end
    end
  end

  // Completion, one cycle after the last beat as the slot table expects
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= 1'b0;
    end else begin
      complete <= data_write && beat_last && beat_good;
    end
  end

  always_ff @(posedge clk) begin
    if (data_write && beat_last && beat_good) begin
      complete_carrier <= beat_carrier;
      complete_slot <= slot;
      complete_tag <= {beat_subframe, beat_symbol};
    end
  end

  // Slot events
  assign first_valid = take && beat_first;
  assign first_carrier = beat_carrier;
  assign first_slot = slot;

endmodule
