// Start detector
// The port-0 CRS of each symbol-0 and symbol-7 beat is tapped from the ingress stream, reduced to
// sign and 7-bit magnitude and multiplied with the carrier's previous CRS, both antennas summed.
// The CRS sequence is removed after the product by a quarter turn, so the carrier's Gold generator,
// started by jump-ahead, runs beside the multipliers. Each carrier accumulates the complex sum, and
// at the end of a good burst |Re| + |Im| goes to a shared sequencer for the power step test.
module btr_detect
  import lundy_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  cfg_t         cfg,
  input  logic         ing_valid,
  input  logic         ing_ready,
  input  logic [1:0]   ing_carrier,
  input  logic [3:0]   ing_subframe,
  input  logic [3:0]   ing_symbol,
  input  logic [8:0]   ing_beat,
  input  logic         ing_first,
  input  logic         ing_last,
  input  logic         ing_good,
  input  logic [191:0] ing_raw,
  input  logic         trk_floor,
  output logic         det_valid,
  output logic [1:0]   det_carrier,
  output logic [3:0]   det_subframe,
  output logic [3:0]   det_symbol,
  output logic         det_step,
  output logic [63:0]  noise_floor
);

  localparam int STAGES = 5;
  localparam int LOW_BITS = 13;
  localparam int HIGH_BITS = 12;
  localparam int METRIC_BITS = LOW_BITS + HIGH_BITS;
  localparam int FLOOR_BITS = METRIC_BITS + 3;

  // Datapath clock
  logic gated_clk;
  logic datapath_enable;

  btr_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (datapath_enable),
    .scan_enable(scan_enable),
    .rst_n      (rst_n),
    .gated_clk  (gated_clk)
  );

  // Residue of the cell identity from bit weights 1, 2, 1, 2, ...
  function automatic logic [1:0] modulo3(input logic [8:0] value);
    logic [3:0] sum;
    sum = 4'(value[0]) + 4'(value[2]) + 4'(value[4]) + 4'(value[6]) + 4'(value[8])
        + {3'(value[1]) + 3'(value[3]) + 3'(value[5]) + 3'(value[7]), 1'b0};
    case (sum)
      4'd0, 4'd3, 4'd6, 4'd9, 4'd12: return 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10, 4'd13: return 2'd1;
      default: return 2'd2;
    endcase
  endfunction

  function automatic logic [2:0] modulo6(input logic [8:0] value);
    logic [1:0] residue;
    residue = modulo3(value);
    return (residue[0] != value[0]) ? 3'(residue) + 3'd3 : 3'(residue);
  endfunction

  // Sign and magnitude min((z + 8) >> 4, 127) from bits 11 to 3, z the ones' complement of a negative value
  function automatic logic [7:0] quantize(input logic [8:0] value);
    logic [7:0] folded;
    logic [7:0] rounded;
    folded = value[7:0] ^ {8{value[8]}};
    rounded = {1'b0, folded[7:1]} + 8'(folded[0]);
    return {value[8], rounded[7] ? 7'h7F : rounded[6:0]};
  endfunction

  // CRS shift per carrier
  logic [2:0] shift_config [CARRIERS];

  logic [8:0] cell_ids [CARRIERS];
  logic [3:0] enables;
  logic [3:0] carrier_unused;
  logic       cfg_unused;

  for (genvar c = 0; c < CARRIERS; c++) begin : g_config
    assign cell_ids[c] = cfg.carrier[c].cell_id;
    assign enables[c] = cfg.carrier[c].enable;
    assign carrier_unused[c] = ^{cfg.carrier[c].two_crs_ports, cfg.carrier[c].phich_ng};
  end

  assign cfg_unused = ^{carrier_unused, cfg.rnti, cfg.max_misses};

  always_ff @(posedge clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      shift_config[c] <= modulo6(cell_ids[c]);
    end
  end

  // Tap of the ingress transfer
  logic        tap;
  logic        data_beat;
  logic [2:0]  next_position [CARRIERS];
  logic [2:0]  position;
  logic [2:0]  position_step;
  logic [23:0] crs_re [2];
  logic [31:0] sample;

  assign tap = ing_valid && ing_ready && (ing_symbol == 4'd0 || ing_symbol == 4'd7);
  assign data_beat = !ing_last || ing_good;

  // CRS RE of the beat: subcarrier 4b + position with (4b + position) mod 6 = shift. The
  // position starts at the shift and steps by 2 mod 6 per beat, so the beat number is not needed.
  logic [8:0] beat_unused;

  assign position = ing_first ? shift_config[ing_carrier] : next_position[ing_carrier];
  assign position_step = (position >= 3'd4) ? position - 3'd4 : position + 3'd2;
  assign beat_unused = ing_beat;

  for (genvar a = 0; a < 2; a++) begin : g_sample
    assign crs_re[a] = ing_raw[96*a + 24*32'(position[1:0]) +: 24];
    assign sample[16*a +: 8] = quantize(crs_re[a][11:3]);
    assign sample[16*a + 8 +: 8] = quantize(crs_re[a][23:15]);
  end

  // Stage 0: tap register
  logic [STAGES:0] stage_valid;
  logic [1:0]      stage_carrier [STAGES + 1];
  logic [3:0]      stage_first;
  logic [STAGES:0] stage_end;
  logic [2:0]      stage_crs;
  logic [2:1]      stage_pair;
  logic [31:0]     stage0_sample;
  logic [4:0]      stage0_slot;
  logic [9:0]      stage0_identity;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
    end else begin
      stage_valid[0] <= tap;
    end
    stage_carrier[0] <= ing_carrier;
    stage_first[0] <= ing_first;
    stage_end[0] <= ing_last && ing_good;
    stage_crs[0] <= data_beat && position < 3'd4;
    stage0_sample <= sample;
    stage0_slot <= {ing_subframe, ing_symbol == 4'd7};
    stage0_identity <= {cell_ids[ing_carrier], 1'b1};
  end

  // CRS position of the next beat, and the tag of a burst that ends well
  logic [3:0] result_subframe [CARRIERS];
  logic       result_slot [CARRIERS];

  always_ff @(posedge gated_clk) begin
    if (tap) begin
      next_position[ing_carrier] <= position_step;
    end
    if (tap && ing_last && ing_good) begin
      result_subframe[ing_carrier] <= ing_subframe;
      result_slot[ing_carrier] <= ing_symbol == 4'd7;
    end
  end

  // Flags follow the beat
  always_ff @(posedge gated_clk) begin
    for (int s = 1; s <= STAGES; s++) begin
      if (!rst_n) begin
        stage_valid[s] <= 1'b0;
      end else begin
        stage_valid[s] <= stage_valid[s-1];
      end
      stage_carrier[s] <= stage_carrier[s-1];
      stage_end[s] <= stage_end[s-1];
    end
    for (int s = 1; s <= 3; s++) begin
      stage_first[s] <= stage_first[s-1];
    end
    for (int s = 1; s <= 2; s++) begin
      stage_crs[s] <= stage_crs[s-1];
    end
    stage_pair[2] <= stage_pair[1];
  end

  // Previous CRS of the carrier, fetched with the tap. The beat in stage 0 is forwarded,
  // because it reaches the carrier's register only at the next edge.
  logic [CARRIERS-1:0][31:0] previous;
  logic                       forward;
  logic [31:0] stage0_previous;

  assign forward = stage_valid[0] && stage_crs[0] && stage_carrier[0] == ing_carrier;

  always_ff @(posedge gated_clk) begin
    stage0_previous <= forward ? stage0_sample : previous[ing_carrier];
  end

  // Stage 1: products with the previous CRS, and the c_init of a first beat
  logic [3:0]  have_previous;
  logic [27:0] stage1_init;
  logic [14:0] slot_product;
  logic [17:0] init_product;
  logic [17:0] pair_i;
  logic [17:0] pair_q;

  btr_detect_product u_product (
    .clk  (gated_clk),
    .left (stage0_previous),
    .right(stage0_sample),
    .sum_i(pair_i),
    .sum_q(pair_q)
  );

  // c_init = 2^10 (7 (ns + 1) + 1) (2 N + 1) + 2 N + 1, the product formed as 8 (ns + 1) (2 N + 1) - ns (2 N + 1)
  assign slot_product = 15'(stage0_identity * stage0_slot);
  assign init_product = {slot_product + 15'(stage0_identity), 3'd0} - 18'(slot_product);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      have_previous <= 4'd0;
    end else if (stage_valid[0] && stage_crs[0]) begin
      have_previous[stage_carrier[0]] <= 1'b1;
    end else if (stage_valid[0] && stage_first[0]) begin
      have_previous[stage_carrier[0]] <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid[0] && stage_crs[0]) begin
      previous[stage_carrier[0]] <= stage0_sample;
    end
    stage_pair[1] <= stage_crs[0] && !stage_first[0] && have_previous[stage_carrier[0]];
    stage1_init <= {init_product, stage0_identity};
  end

  // Stage 2: sequence bits of the CRS. The x2 part runs per carrier from its jump-ahead start, and
  // the x1 part, common to all cells, is a table over the CRS number.
  logic [7:0]  crs_index [CARRIERS];
  logic [7:0]  index_now;
  logic [1:0]  x1_bits;
  logic [30:0] x2_start;
  logic [30:0] x2 [CARRIERS];
  logic [30:0] x2_now;
  logic [30:0] x2_next;
  logic [1:0]  bits_now;

  assign index_now = stage_first[1] ? 8'd0 : crs_index[stage_carrier[1]];

  btr_detect_jump u_jump (
    .c_init   (stage1_init),
    .crs_index(index_now),
    .x1_bits  (x1_bits),
    .x2_state (x2_start)
  );

  assign x2_now = stage_first[1] ? x2_start : x2[stage_carrier[1]];
  assign x2_next = {x2_now[4] ^ x2_now[3] ^ x2_now[2] ^ x2_now[1], x2_now[3] ^ x2_now[2] ^ x2_now[1] ^ x2_now[0],
                    x2_now[30:2]};

  always_ff @(posedge gated_clk) begin
    if (stage_valid[1] && (stage_crs[1] || stage_first[1])) begin
      crs_index[stage_carrier[1]] <= stage_crs[1] ? index_now + 8'd1 : index_now;
      x2[stage_carrier[1]] <= stage_crs[1] ? x2_next : x2_now;
    end
  end

  assign bits_now = x1_bits ^ x2_now[1:0];

  // Turn of the pair from the sequence bits of the carrier's previous CRS, forwarded from stage 2
  logic [1:0] previous_bits [CARRIERS];
  logic [1:0] stage2_bits;
  logic [1:0] bits_before;
  logic       quarter;
  logic       negate_i;
  logic       negate_q;
  logic       stage2_quarter;
  logic       stage2_negate_i;
  logic       stage2_negate_q;

  assign bits_before = (stage_valid[2] && stage_crs[2] && stage_carrier[2] == stage_carrier[1])
                     ? stage2_bits : previous_bits[stage_carrier[1]];

  btr_detect_descramble u_descramble (
    .previous_bits(bits_before),
    .bits         (bits_now),
    .quarter      (quarter),
    .negate_i     (negate_i),
    .negate_q     (negate_q)
  );

  always_ff @(posedge gated_clk) begin
    if (stage_valid[2] && stage_crs[2]) begin
      previous_bits[stage_carrier[2]] <= stage2_bits;
    end
    stage2_bits <= bits_now;
    stage2_quarter <= quarter;
    stage2_negate_i <= stage_pair[1] && negate_i;
    stage2_negate_q <= stage_pair[1] && negate_q;
  end

  // Stage 3: descrambled pair into the low halves of the carrier's sums, a negation completed by the carry
  logic [17:0]         addend_i;
  logic [17:0]         addend_q;
  logic [LOW_BITS-1:0] low_i [CARRIERS];
  logic [LOW_BITS-1:0] low_q [CARRIERS];
  logic [LOW_BITS-1:0] low_base_i;
  logic [LOW_BITS-1:0] low_base_q;
  logic [LOW_BITS:0]   low_sum_i;
  logic [LOW_BITS:0]   low_sum_q;
  logic                stage3_carry_i;
  logic                stage3_carry_q;
  logic [4:0]          stage3_high_i;
  logic [4:0]          stage3_high_q;

  assign addend_i = stage_pair[2] ? (stage2_quarter ? pair_q : pair_i) ^ {18{stage2_negate_i}} : 18'd0;
  assign addend_q = stage_pair[2] ? (stage2_quarter ? pair_i : pair_q) ^ {18{stage2_negate_q}} : 18'd0;

  assign low_base_i = stage_first[2] ? '0 : low_i[stage_carrier[2]];
  assign low_base_q = stage_first[2] ? '0 : low_q[stage_carrier[2]];
  assign low_sum_i = {1'b0, low_base_i} + {1'b0, addend_i[LOW_BITS-1:0]} + (LOW_BITS+1)'(stage2_negate_i);
  assign low_sum_q = {1'b0, low_base_q} + {1'b0, addend_q[LOW_BITS-1:0]} + (LOW_BITS+1)'(stage2_negate_q);

  always_ff @(posedge gated_clk) begin
    if (stage_valid[2]) begin
      low_i[stage_carrier[2]] <= low_sum_i[LOW_BITS-1:0];
      low_q[stage_carrier[2]] <= low_sum_q[LOW_BITS-1:0];
    end
    stage3_carry_i <= low_sum_i[LOW_BITS];
    stage3_carry_q <= low_sum_q[LOW_BITS];
    stage3_high_i <= addend_i[17:LOW_BITS];
    stage3_high_q <= addend_q[17:LOW_BITS];
  end

  // Stage 4: high halves
  logic [HIGH_BITS-1:0] high_i [CARRIERS];
  logic [HIGH_BITS-1:0] high_q [CARRIERS];
  logic [HIGH_BITS-1:0] high_base_i;
  logic [HIGH_BITS-1:0] high_base_q;
  logic [HIGH_BITS-1:0] high_sum_i;
  logic [HIGH_BITS-1:0] high_sum_q;

  assign high_base_i = stage_first[3] ? '0 : high_i[stage_carrier[3]];
  assign high_base_q = stage_first[3] ? '0 : high_q[stage_carrier[3]];
  assign high_sum_i = high_base_i + {{7{stage3_high_i[4]}}, stage3_high_i} + HIGH_BITS'(stage3_carry_i);
  assign high_sum_q = high_base_q + {{7{stage3_high_q[4]}}, stage3_high_q} + HIGH_BITS'(stage3_carry_q);

  always_ff @(posedge gated_clk) begin
    if (stage_valid[3]) begin
      high_i[stage_carrier[3]] <= high_sum_i;
      high_q[stage_carrier[3]] <= high_sum_q;
    end
  end

  // Final sums of a good burst ride with its last beat, since the next burst may start at once
  logic [LOW_BITS-1:0]  stage3_low_i;
  logic [LOW_BITS-1:0]  stage3_low_q;
  logic [LOW_BITS-1:0]  stage4_low_i;
  logic [LOW_BITS-1:0]  stage4_low_q;
  logic [HIGH_BITS-1:0] stage4_high_i;
  logic [HIGH_BITS-1:0] stage4_high_q;

  always_ff @(posedge gated_clk) begin
    if (stage_valid[2] && stage_end[2]) begin
      stage3_low_i <= low_sum_i[LOW_BITS-1:0];
      stage3_low_q <= low_sum_q[LOW_BITS-1:0];
    end
    if (stage_valid[3] && stage_end[3]) begin
      stage4_low_i <= stage3_low_i;
      stage4_low_q <= stage3_low_q;
      stage4_high_i <= high_sum_i;
      stage4_high_q <= high_sum_q;
    end
  end

  // Stages 5 and 6: metric |Re| + |Im| as (Re ^ s) + s + (Im ^ t) + t, low half first
  logic [METRIC_BITS-1:0] held [CARRIERS];
  logic                   sign_i;
  logic                   sign_q;
  logic [LOW_BITS+1:0]    metric_low;
  logic [HIGH_BITS-1:0]   stage5_high_i;
  logic [HIGH_BITS-1:0]   stage5_high_q;
  logic [1:0]             stage5_carry;
  logic [HIGH_BITS-1:0]   metric_high;

  assign sign_i = stage4_high_i[HIGH_BITS-1];
  assign sign_q = stage4_high_q[HIGH_BITS-1];
  assign metric_low = {2'd0, stage4_low_i ^ {LOW_BITS{sign_i}}} + {2'd0, stage4_low_q ^ {LOW_BITS{sign_q}}}
                    + (LOW_BITS+2)'(sign_i) + (LOW_BITS+2)'(sign_q);
  assign metric_high = stage5_high_i + stage5_high_q + HIGH_BITS'(stage5_carry);

  always_ff @(posedge gated_clk) begin
    if (stage_valid[4] && stage_end[4]) begin
      held[stage_carrier[4]][LOW_BITS-1:0] <= metric_low[LOW_BITS-1:0];
      stage5_high_i <= stage4_high_i ^ {HIGH_BITS{sign_i}};
      stage5_high_q <= stage4_high_q ^ {HIGH_BITS{sign_q}};
      stage5_carry <= metric_low[LOW_BITS+1:LOW_BITS];
    end
    if (stage_valid[5] && stage_end[5]) begin
      held[stage_carrier[5]][METRIC_BITS-1:LOW_BITS] <= metric_high;
    end
  end

  // Result pending per carrier
  logic [3:0] pending;
  logic       running;
  logic       done;
  logic [1:0] done_carrier;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pending <= 4'd0;
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (stage_valid[5] && stage_end[5] && stage_carrier[5] == 2'(c)) begin
          pending[c] <= 1'b1;
        end else if (done && done_carrier == 2'(c)) begin
          pending[c] <= 1'b0;
        end
      end
    end
  end

  // Start decision and floor
  logic [99:0]  held_packed;
  logic [111:0] floors;
  logic [2:0]   warm_up [CARRIERS];
  logic [3:0]   initialised;
  logic [3:0]   settled;
  logic         result_valid;
  logic         result_step;

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      held_packed[METRIC_BITS*c +: METRIC_BITS] = held[c];
      noise_floor[16*c +: 16] = floors[FLOOR_BITS*c + FLOOR_BITS - 16 +: 16];
      initialised[c] = warm_up[c] != 3'd0;
      settled[c] = warm_up[c][2];
    end
  end

  btr_detect_result u_result (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .pending     (pending),
    .metrics     (held_packed),
    .initialised (initialised),
    .settled     (settled),
    .enables     (enables),
    .floor_update(trk_floor),
    .threshold   (cfg.threshold),
    .noise_shift (cfg.noise_shift),
    .running     (running),
    .done        (done),
    .done_carrier(done_carrier),
    .result_valid(result_valid),
    .result_step (result_step),
    .floors      (floors)
  );

  // Gate opens for a tapped beat and stays open until every result is out
  assign datapath_enable = tap || stage_valid != '0 || pending != 4'd0 || running;

  // Ungated state: results since reset or enable (up to four), and the result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        warm_up[c] <= 3'd0;
      end
      det_valid <= 1'b0;
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (!enables[c]) begin
          warm_up[c] <= 3'd0;
        end else if (result_valid && done_carrier == 2'(c) && !warm_up[c][2]) begin
          warm_up[c] <= warm_up[c] + 3'd1;
        end
      end
      det_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      det_carrier <= done_carrier;
      det_subframe <= result_subframe[done_carrier];
      det_symbol <= result_slot[done_carrier] ? 4'd7 : 4'd0;
      det_step <= result_step;
    end
  end

endmodule
