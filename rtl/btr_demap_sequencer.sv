// Demapper sequencer: phase setup, RB sweep, REG walk and ring read issue
//
// A phase starts with serial setup: cell identity residues and the Gold sequence jumps, and
// for PDCCH the interleaver column of the first REG, found meanwhile. In the PDCCH phase the
// sweep visits RBs 0..99 and the walker follows the REGs of each RB in time-first order,
// tracking the interleaver output position (column, row) of each; an RB whose REGs all land
// on quadruplets 144 and up is skipped in one cycle. The PCFICH phase visits only the four
// PCFICH RBs. An RB with wanted REGs becomes a read plan. Plans are issued two at a time so
// that the three first-symbol beats for the estimate of the next RB are read ahead of the
// data beats of the current one, and the combiner never waits for an estimate.
module btr_demap_sequencer
  import btr_demap_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Phase request from the job control
  input  logic        run,
  input  logic        cancel,
  input  logic        pcfich,
  input  logic [1:0]  carrier,
  input  logic [3:0]  subframe,
  input  logic        half,
  input  logic [8:0]  cell_id,
  input  logic        two_ports,
  input  logic [1:0]  phich_ng,
  input  logic [1:0]  length,
  output logic        active,
  output logic        finished,
  output logic        fail,
  output logic        few_cces,

  // Phase settings for the datapath
  output logic        phase_pcfich,
  output logic        phase_two_ports,
  output logic [1:0]  phase_carrier,
  output logic [1:0]  data_shift,
  output logic        port_swap,
  output logic [31:0] pcfich_bits,
  output logic        flush,

  // Ring read port
  output logic        dm_rd_valid,
  input  logic        dm_rd_ready,
  output logic [1:0]  dm_rd_carrier,
  output logic [3:0]  dm_rd_subframe,
  output logic [3:0]  dm_rd_symbol,
  output logic [8:0]  dm_rd_word,
  output tag_t        issued_tag,
  output logic        issued,

  // Returns from the datapath
  input  logic        tag_retire,
  input  logic        beat_retire,
  input  logic        estimate_retire,
  input  logic        read_error,
  input  logic        datapath_idle
);

  localparam int RESOURCE_BLOCKS = 100;

  typedef enum logic [3:0] {
    SETUP_IDLE,
    SETUP_DIVIDE,
    SETUP_MULTIPLY,
    SETUP_JUMP,
    SETUP_JUMP_WAIT,
    SETUP_PCFICH_BITS,
    SETUP_ADVANCE,
    SETUP_COLUMN,
    SWEEP,
    DRAIN,
    FINISH
  } state_t;

  // Inter-column permutation of the sub-block interleaver, TS 36.212 section 5.1.4.2.1
  function automatic logic [4:0] permutation(input logic [4:0] column);
    logic [4:0] value;
    case (column)
      5'd0: value = 5'd1;
      5'd1: value = 5'd17;
      5'd2: value = 5'd9;
      5'd3: value = 5'd25;
      5'd4: value = 5'd5;
      5'd5: value = 5'd21;
      5'd6: value = 5'd13;
      5'd7: value = 5'd29;
      5'd8: value = 5'd3;
      5'd9: value = 5'd19;
      5'd10: value = 5'd11;
      5'd11: value = 5'd27;
      5'd12: value = 5'd7;
      5'd13: value = 5'd23;
      5'd14: value = 5'd15;
      5'd15: value = 5'd31;
      5'd16: value = 5'd0;
      5'd17: value = 5'd16;
      5'd18: value = 5'd8;
      5'd19: value = 5'd24;
      5'd20: value = 5'd4;
      5'd21: value = 5'd20;
      5'd22: value = 5'd12;
      5'd23: value = 5'd28;
      5'd24: value = 5'd2;
      5'd25: value = 5'd18;
      5'd26: value = 5'd10;
      5'd27: value = 5'd26;
      5'd28: value = 5'd6;
      5'd29: value = 5'd22;
      5'd30: value = 5'd14;
      default: value = 5'd30;
    endcase
    return value;
  endfunction

  state_t state;
  logic [2:0] step;

  // Phase parameters
  logic        p_pcfich;
  logic [1:0]  p_carrier;
  logic [3:0]  p_subframe;
  logic        p_half;
  logic [8:0]  p_cell;
  logic        p_two;
  logic [1:0]  p_ng;
  logic [1:0]  p_length;
  logic        bits_done;
  logic        failed;

  assign phase_pcfich = p_pcfich;
  assign phase_two_ports = p_two;
  assign phase_carrier = p_carrier;
  assign flush = failed;

  // PDCCH quadruplet count: REGs of the region less PCFICH and 3 per PHICH group
  logic [9:0] region_regs;
  logic [6:0] phich_regs;
  logic [9:0] quadruplets;
  logic [4:0] rows;
  logic [4:0] dummies;

  always_comb begin
    case (p_length)
      2'd1: region_regs = 10'd196;
      2'd2: region_regs = 10'd496;
      default: region_regs = 10'd796;
    endcase
    case (p_ng)
      2'd0: phich_regs = 7'd9;
      2'd1: phich_regs = 7'd21;
      2'd2: phich_regs = 7'd39;
      default: phich_regs = 7'd75;
    endcase
  end

  // Registered, since they feed the column arithmetic of every cycle
  always_ff @(posedge clk) begin
    quadruplets <= region_regs - {3'd0, phich_regs};
    rows <= 5'((quadruplets + 10'd31) >> 5);
    dummies <= 5'(-quadruplets);
  end

  assign few_cces = (p_length == 2'd1) && (p_ng == 2'd3);

  // Serial residues of the cell identity
  logic [8:0]  residue_50;
  logic [3:0]  quotient_50;
  logic [8:0]  residue_196;
  logic [8:0]  residue_6;
  logic [11:0] residue_quadruplets;

  logic [8:0]  subtrahend_50;
  logic [8:0]  subtrahend_196;
  logic [8:0]  subtrahend_6;
  logic [11:0] subtrahend_quadruplets;

  always_comb begin
    case (step)
      3'd0: subtrahend_50 = 9'd400;
      3'd1: subtrahend_50 = 9'd200;
      3'd2: subtrahend_50 = 9'd100;
      3'd3: subtrahend_50 = 9'd50;
      default: subtrahend_50 = 9'd0;
    endcase
    case (step)
      3'd0: subtrahend_196 = 9'd392;
      3'd1: subtrahend_196 = 9'd196;
      default: subtrahend_196 = 9'd0;
    endcase
    case (step)
      3'd2: subtrahend_quadruplets = {quadruplets, 2'b00};
      3'd3: subtrahend_quadruplets = {1'b0, quadruplets, 1'b0};
      3'd4: subtrahend_quadruplets = {2'b00, quadruplets};
      default: subtrahend_quadruplets = 12'd0;
    endcase
    subtrahend_6 = 9'd384 >> step;
  end

  logic [2:0] cell_mod_6;
  logic [1:0] cell_mod_3;
  logic [7:0] phich_start;

  assign cell_mod_6 = residue_6[2:0];
  assign cell_mod_3 = (cell_mod_6 >= 3'd3) ? 2'(cell_mod_6 - 3'd3) : cell_mod_6[1:0];
  assign port_swap = cell_mod_6 >= 3'd3;
  assign data_shift = cell_mod_3;
  assign phich_start = (residue_196 == 9'd0) ? 8'd0 : 8'(9'd196 - residue_196);

  // Serial multiply for c_init: PCFICH (s + 1)(2 cell + 1), CRS (7 ns + 8)(2 cell + 1)
  logic [7:0]  multiplier;
  logic [17:0] product;
  logic [9:0]  odd_cell;
  logic [4:0]  slot_number;
  logic        multiply_pcfich;
  logic [30:0] c_init;

  assign odd_cell = {p_cell, 1'b1};
  assign slot_number = {p_subframe, p_half};
  assign multiply_pcfich = p_pcfich && !bits_done;

  always_comb begin
    if (multiply_pcfich) begin
      c_init = {4'd0, product, p_cell};
    end else begin
      c_init = {3'd0, product, odd_cell};
    end
  end

  // Gold sequence
  logic       gold_jump;
  logic       gold_advance;
  logic       gold_advance_long;
  logic       gold_busy;
  logic [3:0] gold_bits;

  btr_demap_gold u_gold (
    .clk          (clk),
    .rst_n        (rst_n),
    .jump         (gold_jump),
    .c_init       (c_init),
    .advance      (gold_advance),
    .advance_long (gold_advance_long),
    .busy         (gold_busy),
    .bits         (gold_bits)
  );

  // Interleaver tracker: column, row and quadruplet of the next REG position
  logic [4:0] column;
  logic [4:0] row;
  logic [9:0] quadruplet;
  logic [9:0] column_remaining;
  logic       column_search;

  logic [4:0] column_next;
  logic [4:0] permutation_next;
  logic       null_next;
  logic [4:0] start_next;
  logic       null_here;
  logic [4:0] column_length;

  assign column_next = (column == 5'd31) ? 5'd0 : column + 5'd1;
  assign permutation_next = permutation(column_next);
  assign null_next = permutation_next < dummies;
  assign start_next = permutation_next - dummies;
  assign null_here = permutation(column) < dummies;
  assign column_length = rows - {4'd0, null_here};

  // Row of the first REG position: row 0 of a column is a NULL below the dummy count
  logic [4:0] start_row;

  assign start_row = {4'd0, null_here} + column_remaining[4:0];

  // RB front
  logic [6:0] front_rb;
  logic [4:0] front_rb25;
  logic [1:0] front_quarter;
  logic [7:0] front_phich;
  logic [8:0] front_beat;

  logic       info_valid;
  logic       info_take;
  logic [8:0] info_beat;
  logic       info_reg0;
  logic       info_reg1;
  logic [3:0] info_count;
  logic       info_pcfich;
  logic [1:0] info_index;
  logic [3:0] info_crs;

  logic       front_produce;
  logic       pcfich_rb;
  logic       pcfich_upper;
  logic       pcfich0;
  logic       pcfich1;
  logic       phich0;
  logic       phich1;
  logic [7:0] phich_middle;
  logic [7:0] phich_after;
  logic [4:0] groups;

  always_comb begin
    case (p_ng)
      2'd0: groups = 5'd3;
      2'd1: groups = 5'd7;
      2'd2: groups = 5'd13;
      default: groups = 5'd25;
    endcase
  end

  function automatic logic in_phich(input logic [7:0] phase, input logic [4:0] count);
    return (phase < {3'd0, count})
        || ((phase >= 8'd65) && (phase < 8'd65 + {3'd0, count}))
        || ((phase >= 8'd130) && (phase < 8'd130 + {3'd0, count}));
  endfunction

  function automatic logic [7:0] phich_increment(input logic [7:0] phase);
    return (phase == 8'd195) ? 8'd0 : phase + 8'd1;
  endfunction

  // PCFICH REGs are every 50th symbol-0 REG from cell_id mod 50
  assign pcfich_rb = front_rb25 == residue_50[5:1];
  assign pcfich_upper = residue_50[0];
  assign pcfich0 = pcfich_rb && !pcfich_upper;
  assign pcfich1 = pcfich_rb && pcfich_upper;
  assign phich0 = !pcfich0 && in_phich(front_phich, groups);
  assign phich_middle = pcfich0 ? front_phich : phich_increment(front_phich);
  assign phich1 = !pcfich1 && in_phich(phich_middle, groups);
  assign phich_after = pcfich1 ? phich_middle : phich_increment(phich_middle);

  // In the PCFICH phase the front visits only the four PCFICH RBs, skipping four RBs a
  // cycle while the next one is at least that far
  logic       front_active;
  logic       front_step;
  logic       front_skip;
  logic [4:0] pcfich_distance;
  logic [2:0] pcfich_found;

  assign pcfich_distance = (residue_50[5:1] >= front_rb25) ? residue_50[5:1] - front_rb25
                                                          : residue_50[5:1] + 5'd25 - front_rb25;
  assign front_active = (state == SWEEP) && !failed && (front_rb != 7'(RESOURCE_BLOCKS));
  assign front_skip = front_active && p_pcfich && (pcfich_distance >= 5'd4);
  assign front_step = front_active && p_pcfich && !pcfich_rb && !front_skip;
  assign front_produce = front_active && (!p_pcfich || pcfich_rb) && (!info_valid || info_take);

  logic info_reg0_next;
  logic info_reg1_next;
  logic [3:0] other_regs;

  // Three REGs in each symbol after the first
  always_comb begin
    case (p_length)
      2'd1: other_regs = 4'd0;
      2'd2: other_regs = 4'd3;
      default: other_regs = 4'd6;
    endcase
  end

  assign info_reg0_next = !(pcfich0 || phich0);
  assign info_reg1_next = !(pcfich1 || phich1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_valid <= 1'b0;
      info_beat <= '0;
      info_reg0 <= 1'b0;
      info_reg1 <= 1'b0;
      info_count <= '0;
      info_pcfich <= 1'b0;
      info_index <= '0;
      info_crs <= '0;
    end else if (front_produce) begin
      info_valid <= 1'b1;
      info_beat <= front_beat;
      info_reg0 <= info_reg0_next;
      info_reg1 <= info_reg1_next;
      info_count <= {3'd0, info_reg0_next} + {3'd0, info_reg1_next} + other_regs;
      info_pcfich <= pcfich_rb;
      info_index <= front_quarter - quotient_50[1:0];
      info_crs <= gold_bits;
    end else if (info_take || state != SWEEP) begin
      info_valid <= 1'b0;
    end
  end

  // Walker fills the plan entry at plan_tail; plans are issued from plan_head
  logic            walking;
  logic [7:0]      walk_mask;
  logic [1:0]      plan_valid;
  logic [1:0]      plan_complete;
  logic [1:0]      plan_estimated;
  logic [1:0][1:0] plan_estimate_count;
  logic [1:0][8:0] plan_items;
  logic [1:0][8:0] plan_beat;
  logic [1:0][3:0] plan_crs;
  logic [1:0][7:0] plan_need;
  logic [1:0][7:0][7:0] plan_quadruplet;
  logic            plan_head;
  logic            plan_tail;

  logic [7:0] present;
  logic       wanted;
  logic       fits_column;
  logic [5:0] row_after;
  logic       skip;
  logic [7:0] walk_slot;
  logic [2:0] walk_index;
  logic       walk_last;
  logic       plan_free;

  // REG slots in time-first order: s0r0 s1r0 s2r0 s1r1 s2r1 s0r1 s1r2 s2r2
  always_comb begin
    case (p_length)
      2'd1: present = {2'b00, info_reg1, 4'b0000, info_reg0};
      2'd2: present = {1'b0, 1'b1, info_reg1, 1'b0, 1'b1, 1'b0, 1'b1, info_reg0};
      default: present = {1'b1, 1'b1, info_reg1, 1'b1, 1'b1, 1'b1, 1'b1, info_reg0};
    endcase
  end

  assign wanted = quadruplet < 10'd144;
  assign row_after = {1'b0, row} + {2'd0, info_count};
  assign fits_column = row_after <= {1'b0, rows};
  assign skip = p_pcfich ? !info_pcfich : ((info_count == 4'd0) || (!wanted && fits_column));
  assign walk_slot = walk_mask & (~walk_mask + 8'd1);
  assign walk_last = walk_mask == walk_slot;
  assign plan_free = !plan_valid[plan_tail];

  always_comb begin
    walk_index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (walk_slot[i]) begin
        walk_index = 3'(i);
      end
    end
  end

  assign info_take = (state == SWEEP) && !failed && info_valid && !walking && (skip || plan_free);

  // Tracker moves by the whole RB on a skip, by one REG per walk cycle
  logic       track_move;
  logic [3:0] track_amount;
  logic [5:0] track_row;

  assign track_move = !p_pcfich && ((info_take && skip) || walking);
  assign track_amount = walking ? 4'd1 : info_count;
  assign track_row = {1'b0, row} + {2'd0, track_amount};

  // Issue: estimate beats of the next plan go ahead of the data beats of the head plan
  logic       estimate_plan;
  logic       estimate_candidate;
  logic       estimate_go;
  logic [8:0] estimate_beat;
  logic [8:0] data_items;
  logic [8:0] item_slot;
  logic [3:0] item_index;
  logic [1:0] data_symbol;
  logic [1:0] data_position;
  logic [2:0] data_walk;
  logic [8:0] data_beat;
  logic       data_last;

  localparam int TAG_COUNT_BITS = $clog2(TAG_DEPTH + 1);
  localparam int BEAT_COUNT_BITS = $clog2(BEAT_DEPTH + 1);
  localparam int ESTIMATE_COUNT_BITS = $clog2(ESTIMATES_IN_FLIGHT + 1);

  logic [TAG_COUNT_BITS-1:0]      tags_reserved;
  logic [BEAT_COUNT_BITS-1:0]     beats_reserved;
  logic [ESTIMATE_COUNT_BITS-1:0] estimates_reserved;

  always_comb begin
    estimate_plan = plan_head;
    estimate_candidate = 1'b0;
    if (plan_valid[plan_head] && plan_complete[plan_head] && !plan_estimated[plan_head]) begin
      estimate_candidate = 1'b1;
    end else if (plan_valid[!plan_head] && plan_complete[!plan_head] && !plan_estimated[!plan_head]) begin
      estimate_plan = !plan_head;
      estimate_candidate = 1'b1;
    end
  end

  assign estimate_go = estimate_candidate
                    && ((plan_estimate_count[estimate_plan] != 2'd0)
                        || (estimates_reserved != ESTIMATE_COUNT_BITS'(ESTIMATES_IN_FLIGHT)));
  assign estimate_beat = plan_beat[estimate_plan] + {7'd0, plan_estimate_count[estimate_plan]};

  assign data_items = plan_items[plan_head];
  assign item_slot = data_items & (~data_items + 9'd1);
  assign data_last = data_items == item_slot;

  always_comb begin
    item_index = 4'd0;
    for (int i = 8; i >= 0; i--) begin
      if (item_slot[i]) begin
        item_index = 4'(i);
      end
    end
  end

  always_comb begin
    case (item_index)
      4'd0: {data_symbol, data_position, data_walk} = {2'd0, 2'd0, 3'd0};
      4'd1: {data_symbol, data_position, data_walk} = {2'd0, 2'd1, 3'd5};
      4'd2: {data_symbol, data_position, data_walk} = {2'd0, 2'd2, 3'd0};
      4'd3: {data_symbol, data_position, data_walk} = {2'd1, 2'd0, 3'd1};
      4'd4: {data_symbol, data_position, data_walk} = {2'd1, 2'd1, 3'd3};
      4'd5: {data_symbol, data_position, data_walk} = {2'd1, 2'd2, 3'd6};
      4'd6: {data_symbol, data_position, data_walk} = {2'd2, 2'd0, 3'd2};
      4'd7: {data_symbol, data_position, data_walk} = {2'd2, 2'd1, 3'd4};
      default: {data_symbol, data_position, data_walk} = {2'd2, 2'd2, 3'd7};
    endcase
  end

  assign data_beat = plan_beat[plan_head] + {7'd0, data_position};

  // The chosen item
  logic       data_ready;
  logic       item_valid;
  logic       item_estimate;
  logic [1:0] item_symbol;
  logic [8:0] item_beat;
  logic [4:0] item_exponent_word;

  assign data_ready = plan_valid[plan_head] && plan_estimated[plan_head] && (data_items != 9'd0);
  assign item_valid = estimate_go || data_ready;
  assign item_estimate = estimate_go;
  assign item_symbol = item_estimate ? 2'd0 : data_symbol;
  assign item_beat = item_estimate ? estimate_beat : data_beat;
  assign item_exponent_word = item_beat[8:4];

  // One exponent word is held by the datapath at a time
  logic       exponent_valid;
  logic [1:0] exponent_symbol;
  logic [4:0] exponent_word;
  logic       exponent_hit;

  assign exponent_hit = exponent_valid && (exponent_symbol == item_symbol)
                     && (exponent_word == item_exponent_word);

  // Credits
  logic request_full;
  logic request_valid;
  logic credit;
  logic item_load;
  logic beat_load;

  assign credit = ({1'b0, tags_reserved} + (TAG_COUNT_BITS+1)'(request_valid) + (TAG_COUNT_BITS+1)'(request_full)
                   < (TAG_COUNT_BITS+1)'(TAG_DEPTH))
               && (!exponent_hit || item_estimate || (beats_reserved != BEAT_COUNT_BITS'(BEAT_DEPTH)));
  assign item_load = (state == SWEEP) && !failed && item_valid && !request_full && credit;
  assign beat_load = item_load && exponent_hit;

  // Tag of the item
  tag_t item_tag;

  always_comb begin
    item_tag = '0;
    item_tag.beat_low = item_beat[3:0];
    if (!exponent_hit) begin
      item_tag.exponent = 1'b1;
    end else if (item_estimate) begin
      item_tag.estimate = 1'b1;
      item_tag.position = plan_estimate_count[estimate_plan];
      item_tag.quadruplet = {4'd0, plan_crs[estimate_plan]};
    end else begin
      item_tag.position = data_position;
      item_tag.first_symbol = data_symbol == 2'd0;
      item_tag.last = data_last;
      if (data_symbol == 2'd0) begin
        item_tag.need = (data_position != 2'd2) && plan_need[plan_head][data_walk];
      end else begin
        item_tag.need = 1'b1;
      end
      item_tag.quadruplet = plan_quadruplet[plan_head][data_walk];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      walk_mask <= '0;
      plan_valid <= '0;
      plan_complete <= '0;
      plan_estimated <= '0;
      plan_estimate_count <= '0;
      plan_items <= '0;
      plan_head <= 1'b0;
      plan_tail <= 1'b0;
      exponent_valid <= 1'b0;
      exponent_symbol <= '0;
      exponent_word <= '0;
    end else if (state != SWEEP || failed) begin
      walking <= 1'b0;
      plan_valid <= '0;
      plan_head <= 1'b0;
      plan_tail <= 1'b0;
      exponent_valid <= 1'b0;
    end else begin
      // Walker
      if (info_take && !skip) begin
        plan_valid[plan_tail] <= 1'b1;
        plan_estimated[plan_tail] <= 1'b0;
        plan_estimate_count[plan_tail] <= 2'd0;
        plan_crs[plan_tail] <= info_crs;
        plan_beat[plan_tail] <= info_beat;
        if (p_pcfich) begin
          plan_complete[plan_tail] <= 1'b1;
          plan_need[plan_tail] <= pcfich_upper ? 8'b0010_0000 : 8'b0000_0001;
          plan_items[plan_tail] <= pcfich_upper ? 9'b0_0000_0110 : 9'b0_0000_0011;
          plan_quadruplet[plan_tail] <= {8{6'd0, info_index}};
          plan_tail <= !plan_tail;
        end else begin
          plan_complete[plan_tail] <= 1'b0;
          plan_need[plan_tail] <= '0;
          walk_mask <= present;
          walking <= 1'b1;
        end
      end
      if (walking) begin
        plan_need[plan_tail][walk_index] <= wanted;
        plan_quadruplet[plan_tail][walk_index] <= quadruplet[7:0];
        walk_mask <= walk_mask & ~walk_slot;
        if (walk_last) begin
          logic [7:0] need;
          need = plan_need[plan_tail];
          need[walk_index] = wanted;
          walking <= 1'b0;
          plan_complete[plan_tail] <= 1'b1;
          plan_items[plan_tail] <= {need[7], need[4], need[2], need[6], need[3], need[1],
                                    need[5], need[0] || need[5], need[0]};
          plan_tail <= !plan_tail;
        end
      end

      // Issue
      if (item_load && !exponent_hit) begin
        exponent_valid <= 1'b1;
        exponent_symbol <= item_symbol;
        exponent_word <= item_exponent_word;
      end
      if (beat_load && item_estimate) begin
        plan_estimate_count[estimate_plan] <= plan_estimate_count[estimate_plan] + 2'd1;
        if (plan_estimate_count[estimate_plan] == 2'd2) begin
          plan_estimated[estimate_plan] <= 1'b1;
        end
      end
      if (beat_load && !item_estimate) begin
        plan_items[plan_head] <= data_items & ~item_slot;
        if (data_last) begin
          plan_valid[plan_head] <= 1'b0;
          plan_head <= !plan_head;
        end
      end
    end
  end

  // Request queue: keeps dm_rd_ready off the issue logic. A failed phase drops the requests
  // not yet taken, so dm_rd_valid can fall without a transfer.
  logic [3:0] item_symbol_number;
  logic [8:0] item_word;
  logic [4+9+$bits(tag_t)-1:0] request_in;
  logic [4+9+$bits(tag_t)-1:0] request_head;
  logic [4+9+$bits(tag_t)-1:0] request_unused;
  logic       request_accept;
  logic       request_empty;

  assign item_symbol_number = (p_half ? 4'd7 : 4'd0) + {2'd0, item_symbol};
  assign item_word = exponent_hit ? item_beat : EXPONENT_WORD_BASE + {4'd0, item_exponent_word};
  assign request_in = {item_symbol_number, item_word, item_tag};
  assign request_accept = request_valid && dm_rd_ready && !failed;

  btr_demap_fifo #(
    .WIDTH         (4 + 9 + $bits(tag_t)),
    .DEPTH         (2),
    .RESET_ENTRIES (1)
  ) u_requests (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (failed),
    .push       (item_load),
    .push_data  (request_in),
    .pop        (request_accept),
    .head       (request_head),
    .next       (request_unused),
    .head_valid (request_valid),
    .next_valid (request_full),
    .empty      (request_empty)
  );

  assign {dm_rd_symbol, dm_rd_word, issued_tag} = request_head;
  assign dm_rd_valid = request_valid && !failed;
  assign dm_rd_carrier = p_carrier;
  assign dm_rd_subframe = p_subframe;
  assign issued = request_accept;

  always_ff @(posedge clk) begin
    if (!rst_n || state == SETUP_IDLE) begin
      tags_reserved <= '0;
      beats_reserved <= '0;
      estimates_reserved <= '0;
    end else begin
      tags_reserved <= tags_reserved + TAG_COUNT_BITS'(request_accept) - TAG_COUNT_BITS'(tag_retire);
      beats_reserved <= beats_reserved + BEAT_COUNT_BITS'(beat_load && !item_estimate)
                      - BEAT_COUNT_BITS'(beat_retire);
      estimates_reserved <= estimates_reserved
                          + ESTIMATE_COUNT_BITS'(beat_load && item_estimate
                                                 && (plan_estimate_count[estimate_plan] == 2'd0))
                          - ESTIMATE_COUNT_BITS'(estimate_retire);
    end
  end

  // Phase control and setup steps
  logic sweep_done;

  assign sweep_done = (front_rb == 7'(RESOURCE_BLOCKS)) && !info_valid && !walking && (plan_valid == 2'b00);
  assign gold_jump = state == SETUP_JUMP;
  assign gold_advance = ((state == SETUP_PCFICH_BITS) || (state == SETUP_ADVANCE) || front_produce
                       || front_step) && !gold_busy;
  assign gold_advance_long = front_skip;
  assign active = state != SETUP_IDLE && state != FINISH;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SETUP_IDLE;
      step <= '0;
      finished <= 1'b0;
      fail <= 1'b0;
      failed <= 1'b0;
      bits_done <= 1'b0;
      p_pcfich <= 1'b0;
      p_carrier <= '0;
      p_subframe <= '0;
      p_half <= 1'b0;
      p_cell <= '0;
      p_two <= 1'b0;
      p_ng <= '0;
      p_length <= 2'd1;
      residue_50 <= '0;
      quotient_50 <= '0;
      residue_196 <= '0;
      residue_6 <= '0;
      residue_quadruplets <= '0;
      multiplier <= '0;
      product <= '0;
      pcfich_bits <= '0;
      column <= '0;
      row <= '0;
      quadruplet <= '0;
      column_remaining <= '0;
      column_search <= 1'b0;
      pcfich_found <= '0;
      front_rb <= '0;
      front_rb25 <= '0;
      front_quarter <= '0;
      front_phich <= '0;
      front_beat <= '0;
    end else begin
      if (active && (cancel || read_error)) begin
        failed <= 1'b1;
      end

      case (state)
        SETUP_IDLE: begin
          if (run && !finished) begin
            state <= SETUP_DIVIDE;
            step <= '0;
            failed <= 1'b0;
            bits_done <= 1'b0;
            p_pcfich <= pcfich;
            p_carrier <= carrier;
            p_subframe <= subframe;
            p_half <= half;
            p_cell <= cell_id;
            p_two <= two_ports;
            p_ng <= phich_ng;
            p_length <= (length == 2'd0) ? 2'd1 : length;
            residue_50 <= cell_id;
            quotient_50 <= '0;
            residue_196 <= cell_id;
            residue_6 <= cell_id;
            residue_quadruplets <= {3'd0, cell_id};
          end
        end

        SETUP_DIVIDE: begin
          if (residue_50 >= subtrahend_50 && step < 3'd4) begin
            residue_50 <= residue_50 - subtrahend_50;
            quotient_50 <= quotient_50 | (4'd8 >> step);
          end
          if (residue_196 >= subtrahend_196) begin
            residue_196 <= residue_196 - subtrahend_196;
          end
          if (residue_6 >= subtrahend_6) begin
            residue_6 <= residue_6 - subtrahend_6;
          end
          if (residue_quadruplets >= subtrahend_quadruplets) begin
            residue_quadruplets <= residue_quadruplets - subtrahend_quadruplets;
          end
          step <= step + 3'd1;
          if (step == 3'd6) begin
            column <= '0;
            column_remaining <= residue_quadruplets[9:0];
            column_search <= !p_pcfich;
            state <= SETUP_MULTIPLY;
            step <= '0;
            product <= '0;
            multiplier <= p_pcfich ? {4'd0, p_subframe + 4'd1}
                                   : 8'({slot_number, 3'b000} - {3'd0, slot_number} + 8'd8);
          end
        end

        SETUP_MULTIPLY: begin
          product <= {product[16:0], 1'b0} + (multiplier[7] ? {8'd0, odd_cell} : 18'd0);
          multiplier <= {multiplier[6:0], 1'b0};
          step <= step + 3'd1;
          if (step == 3'd7) begin
            state <= SETUP_JUMP;
          end
        end

        SETUP_JUMP: begin
          state <= SETUP_JUMP_WAIT;
        end

        SETUP_JUMP_WAIT: begin
          if (!gold_busy) begin
            step <= '0;
            state <= multiply_pcfich ? SETUP_PCFICH_BITS : SETUP_ADVANCE;
          end
        end

        SETUP_PCFICH_BITS: begin
          pcfich_bits <= {gold_bits, pcfich_bits[31:4]};
          step <= step + 3'd1;
          if (step == 3'd7) begin
            bits_done <= 1'b1;
            state <= SETUP_MULTIPLY;
            step <= '0;
            product <= '0;
            multiplier <= 8'({slot_number, 3'b000} - {3'd0, slot_number} + 8'd8);
          end
        end

        SETUP_ADVANCE: begin
          step <= step + 3'd1;
          if (step == 3'd4) begin
            front_rb <= '0;
            pcfich_found <= '0;
            front_rb25 <= '0;
            front_quarter <= '0;
            front_phich <= phich_start;
            front_beat <= '0;
            state <= p_pcfich ? SWEEP : SETUP_COLUMN;
          end
        end

        SETUP_COLUMN: begin
          if (!column_search) begin
            state <= SWEEP;
          end
        end

        SWEEP: begin
          if (failed || sweep_done) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (request_empty && tags_reserved == '0 && datapath_idle) begin
            state <= FINISH;
            finished <= 1'b1;
            fail <= failed;
          end
        end

        FINISH: begin
          if (!run) begin
            finished <= 1'b0;
            state <= SETUP_IDLE;
          end
        end

        default: begin
          state <= SETUP_IDLE;
        end
      endcase

      // Column of the first REG position, searched while the Gold sequence is prepared
      if (column_search) begin
        if (column_remaining >= {5'd0, column_length}) begin
          column_remaining <= column_remaining - {5'd0, column_length};
          column <= column + 5'd1;
        end else begin
          row <= start_row;
          quadruplet <= {start_row, permutation(column)} - {5'd0, dummies};
          column_search <= 1'b0;
        end
      end

      // RB front counters
      if (front_skip) begin
        front_rb <= front_rb + 7'd4;
        front_beat <= front_beat + 9'd12;
        if (front_rb25 >= 5'd21) begin
          front_rb25 <= front_rb25 - 5'd21;
          front_quarter <= front_quarter + 2'd1;
        end else begin
          front_rb25 <= front_rb25 + 5'd4;
        end
      end else if (front_produce || front_step) begin
        front_rb <= front_rb + 7'd1;
        front_beat <= front_beat + 9'd3;
        front_phich <= phich_after;
        if (front_rb25 == 5'd24) begin
          front_rb25 <= '0;
          front_quarter <= front_quarter + 2'd1;
        end else begin
          front_rb25 <= front_rb25 + 5'd1;
        end
      end
      if (front_produce && p_pcfich) begin
        pcfich_found <= pcfich_found + 3'd1;
        if (pcfich_found == 3'd3) begin
          front_rb <= 7'(RESOURCE_BLOCKS);
        end
      end

      // Tracker
      if (state == SWEEP && track_move) begin
        if (track_row == {1'b0, rows}) begin
          column <= column_next;
          row <= {4'd0, null_next};
          quadruplet <= {5'd0, start_next};
        end else begin
          row <= track_row[4:0];
          quadruplet <= quadruplet + {1'b0, track_amount, 5'd0};
        end
      end
    end
  end

endmodule
