// Combiner: REG data REs to soft bits
//
// Beats wait in a small FIFO. A REG of a later control symbol is one beat; a first-symbol
// REG spans the head beat and the next, with its four data REs around the CRS positions.
// Each cycle multiplies one RE of both antennas by the conjugate estimate of one port. With
// one port that is the MRC output of the RE (four cycles per REG). With two ports an SFBC
// output takes two cycles, port 0 on its own RE and port 1 on the pair's other RE, and the
// second term is conjugated and added or subtracted (eight cycles per REG). Products are
// summed, shifted and rounded to 4-bit soft bits, then written to the soft buffer, or in the
// PCFICH phase descrambled and correlated with the CFI codewords.
module btr_demap_engine
  import btr_demap_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        flush,
  input  logic        two_ports,
  input  logic        pcfich,
  input  logic [1:0]  data_shift,
  input  logic [5:0]  reference,
  input  logic [31:0] pcfich_bits,
  input  logic [1:0]  carrier,

  input  logic        beat_push,
  input  beat_t       beat,
  input  estimate_t   estimate,
  input  logic        estimate_valid,

  output logic        beat_retire,
  output logic        estimate_retire,

  output logic        sb_wr_valid,
  output logic [1:0]  sb_wr_carrier,
  output logic [7:0]  sb_wr_addr,
  output logic [31:0] sb_wr_data,

  output logic [2:0]  cfi,
  output logic        idle
);

  // Beat FIFO
  beat_t head;
  beat_t next;
  logic [127:0] next_data;
  logic [5:0]   next_exponents;
  logic [$bits(beat_t)-135:0] next_fields_unused;
  logic  head_valid;
  logic  next_valid;
  logic  beats_empty;
  logic  pop;

  btr_demap_fifo #(
    .WIDTH ($bits(beat_t)),
    .DEPTH (BEAT_DEPTH)
  ) u_beats (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (flush),
    .push       (beat_push),
    .push_data  (beat),
    .pop        (pop),
    .head       (head),
    .next       (next),
    .head_valid (head_valid),
    .next_valid (next_valid),
    .empty      (beats_empty)
  );

  assign {next_data, next_exponents, next_fields_unused} = next;

  // REG sequencing
  logic       busy;
  logic [2:0] cycle;
  logic       ready;
  logic       drop;
  logic       begin_reg;
  logic       issue;
  logic [2:0] issue_cycle;
  logic       last_cycle;

  assign ready = head_valid && estimate_valid && !flush;
  assign drop = head.first_symbol && ((head.position == 2'd2) || !head.need);
  assign begin_reg = !busy && ready && !drop && (!head.first_symbol || next_valid);
  assign issue = busy || begin_reg;
  assign issue_cycle = busy ? cycle : 3'd0;
  assign last_cycle = two_ports ? (issue_cycle == 3'd7) : (issue_cycle == 3'd3);
  assign pop = (!busy && ready && drop) || (issue && last_cycle);
  assign beat_retire = pop;
  assign estimate_retire = pop && head.last;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      busy <= 1'b0;
      cycle <= '0;
    end else if (issue) begin
      busy <= !last_cycle;
      cycle <= issue_cycle + 3'd1;
    end
  end

  // Data positions of a first-symbol REG, around the CRS at data_shift and data_shift + 3
  logic [3:0][2:0] data_position;

  always_comb begin
    case (data_shift)
      2'd0: data_position = {3'd5, 3'd4, 3'd2, 3'd1};
      2'd1: data_position = {3'd5, 3'd3, 3'd2, 3'd0};
      default: data_position = {3'd4, 3'd3, 3'd1, 3'd0};
    endcase
  end

  // RE and port of this cycle; window of head beat (0..3) and next beat (4..7)
  logic [1:0] symbol;
  logic       second_term;
  logic [1:0] re_index;
  logic [2:0] window;

  assign symbol = two_ports ? issue_cycle[2:1] : issue_cycle[1:0];
  assign second_term = two_ports && issue_cycle[0];
  assign re_index = symbol ^ {1'b0, second_term};

  always_comb begin
    if (head.first_symbol) begin
      window = ((head.position == 2'd1) ? 3'd2 : 3'd0) + data_position[re_index];
    end else begin
      window = {1'b0, re_index};
    end
  end

  // Soft-bit shift less one, clamped to 0..31
  logic signed [7:0] shift_raw;
  logic [4:0]        shift_step;

  assign shift_raw = pcfich ? $signed({4'd0, estimate.shift}) + 8'(PCFICH_SCALE - 1)
                            : $signed({2'd0, reference}) + 8'(PDCCH_SCALE - 1) - $signed({4'd0, estimate.shift});
  assign shift_step = (shift_raw < 0) ? 5'd0 : (shift_raw > 8'sd31) ? 5'd31 : shift_raw[4:0];

  // Multiplier operands per antenna
  logic                    op_valid;
  logic                    op_two;
  logic                    op_second;
  logic [1:0]              op_symbol;
  logic                    op_last;
  logic [7:0]              op_quadruplet;
  logic [4:0]              op_step;
  logic [1:0][15:0]        op_y;
  logic [1:0][2:0]         op_e;
  logic [1:0][1:0][ESTIMATE_BITS-1:0] op_g;

  logic [127:0] window_data;
  logic [5:0]   window_exponents;

  assign window_data = window[2] ? next_data : head.data;
  assign window_exponents = window[2] ? next_exponents : head.exponents;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      op_two <= two_ports;
      op_second <= second_term;
      op_symbol <= symbol;
      op_last <= last_cycle;
      op_quadruplet <= head.quadruplet;
      op_step <= shift_step;
      for (int a = 0; a < 2; a++) begin
        op_y[a] <= window_data[16*(4*a + 32'(window[1:0])) +: 16];
        op_e[a] <= window_exponents[3*a +: 3];
        op_g[a] <= estimate.g[a][second_term ? 1 : 0];
      end
    end
  end

  // Products conj(g) * m
  logic                 product_valid;
  logic                 product_two;
  logic                 product_second;
  logic [1:0]           product_symbol;
  logic                 product_last;
  logic [7:0]           product_quadruplet;
  logic [4:0]           product_step;
  logic [1:0][2:0]      product_e;
  logic [1:0][1:0][14:0] product;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      product_two <= op_two;
      product_second <= op_second;
      product_symbol <= op_symbol;
      product_last <= op_last;
      product_quadruplet <= op_quadruplet;
      product_step <= op_step;
      product_e <= op_e;
      for (int a = 0; a < 2; a++) begin
        logic signed [14:0] g_i;
        logic signed [14:0] g_q;
        logic signed [14:0] y_i;
        logic signed [14:0] y_q;
        g_i = 15'($signed(op_g[a][0]));
        g_q = 15'($signed(op_g[a][1]));
        y_i = 15'($signed(op_y[a][7:0]));
        y_q = 15'($signed(op_y[a][15:8]));
        product[a][0] <= g_i * y_i + g_q * y_q;
        product[a][1] <= g_i * y_q - g_q * y_i;
      end
    end
  end

  // Exponent shift and antenna sum. MRC passes the sum on; SFBC holds the port-0 term and
  // adds the conjugate of the port-1 term, with a minus for the odd symbol of the pair.
  function automatic logic [20:0] add_subtract(input logic [20:0] base, input logic [20:0] term,
                                               input logic subtract);
    return 21'(({base, 1'b1} + {term ^ {21{subtract}}, subtract}) >> 1);
  endfunction

  logic             combined_valid;
  logic [1:0]       combined_symbol;
  logic             combined_last;
  logic [7:0]       combined_quadruplet;
  logic [4:0]       combined_step;
  logic [1:0][19:0] first_term;
  logic [1:0][20:0] combined;
  logic [1:0][19:0] antenna_sum;

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      logic signed [19:0] term0;
      logic signed [19:0] term1;
      term0 = 20'($signed(product[0][part])) <<< product_e[0];
      term1 = 20'($signed(product[1][part])) <<< product_e[1];
      antenna_sum[part] = term0 + term1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      combined_valid <= 1'b0;
    end else begin
      combined_valid <= product_valid && (!product_two || product_second);
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      combined_symbol <= product_symbol;
      combined_last <= product_last;
      combined_quadruplet <= product_quadruplet;
      combined_step <= product_step;
      if (product_two && !product_second) begin
        first_term <= antenna_sum;
      end else begin
        combined[0] <= add_subtract(product_two ? 21'($signed(first_term[0])) : 21'd0,
                                    21'($signed(antenna_sum[0])), product_two && product_symbol[0]);
        combined[1] <= add_subtract(product_two ? 21'($signed(first_term[1])) : 21'd0,
                                    21'($signed(antenna_sum[1])), product_two && !product_symbol[0]);
      end
    end
  end

  // Shift and saturate to -16..15
  logic            coarse_valid;
  logic [1:0]      coarse_symbol;
  logic            coarse_last;
  logic [7:0]      coarse_quadruplet;
  logic [1:0][4:0] coarse;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      coarse_valid <= 1'b0;
    end else begin
      coarse_valid <= combined_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (combined_valid) begin
      coarse_symbol <= combined_symbol;
      coarse_last <= combined_last;
      coarse_quadruplet <= combined_quadruplet;
      for (int part = 0; part < 2; part++) begin
        logic signed [20:0] shifted;
        shifted = $signed(combined[part]) >>> combined_step;
        if (shifted > 21'sd15) begin
          coarse[part] <= 5'd15;
        end else if (shifted < -21'sd16) begin
          coarse[part] <= 5'h10;
        end else begin
          coarse[part] <= shifted[4:0];
        end
      end
    end
  end

  // Round half up to -7..7 and collect the REG's eight soft bits
  logic [1:0][3:0] soft_bits;
  logic [7:0][3:0] word;
  logic [7:0][3:0] word_merged;

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      logic signed [5:0] rounded;
      rounded = ($signed({coarse[part][4], coarse[part]}) + 6'sd1) >>> 1;
      if (rounded > 6'sd7) begin
        soft_bits[part] = 4'd7;
      end else if (rounded < -6'sd7) begin
        soft_bits[part] = 4'h9;
      end else begin
        soft_bits[part] = rounded[3:0];
      end
    end
  end

  always_comb begin
    word_merged = word;
    word_merged[{coarse_symbol, 1'b0}] = soft_bits[0];
    word_merged[{coarse_symbol, 1'b1}] = soft_bits[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      word <= '0;
    end else if (coarse_valid) begin
      word <= coarse_last ? '0 : word_merged;
    end
  end

  // Soft-buffer write
  logic word_done;

  assign word_done = coarse_valid && coarse_last;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      sb_wr_valid <= 1'b0;
      sb_wr_carrier <= '0;
      sb_wr_addr <= '0;
      sb_wr_data <= '0;
    end else begin
      sb_wr_valid <= word_done && !pcfich;
      if (word_done && !pcfich) begin
        sb_wr_carrier <= carrier;
        sb_wr_addr <= coarse_quadruplet;
        sb_wr_data <= word_merged;
      end
    end
  end

  // PCFICH: descramble and sum soft bits by codeword position mod 3
  logic [7:0]           scrambling;
  logic [7:0][4:0]      descrambled;
  logic                 partial_valid;
  logic [2:0][5:0]      partial;
  logic [1:0]           partial_rotation;
  logic [2:0][9:0]      sums;

  assign scrambling = pcfich_bits[8*coarse_quadruplet[1:0] +: 8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [4:0] value;
      value = {word_merged[j][3], word_merged[j]};
      descrambled[j] = scrambling[j] ? 5'(-$signed(value)) : value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= word_done && pcfich;
    end
  end

  always_ff @(posedge clk) begin
    if (word_done && pcfich) begin
      partial[0] <= 6'($signed(descrambled[0])) + 6'($signed(descrambled[3])) + 6'($signed(descrambled[6]));
      partial[1] <= 6'($signed(descrambled[1])) + 6'($signed(descrambled[4])) + 6'($signed(descrambled[7]));
      partial[2] <= 6'($signed(descrambled[2])) + 6'($signed(descrambled[5]));
      case (coarse_quadruplet[1:0])
        2'd1: partial_rotation <= 2'd2;
        2'd2: partial_rotation <= 2'd1;
        default: partial_rotation <= 2'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      sums <= '0;
    end else if (partial_valid) begin
      for (int k = 0; k < 3; k++) begin
        logic [1:0] source;
        case (partial_rotation)
          2'd1: source = (k == 0) ? 2'd2 : 2'(k - 1);
          2'd2: source = (k == 2) ? 2'd0 : 2'(k + 1);
          default: source = 2'(k);
        endcase
        sums[k] <= sums[k] + 10'($signed(partial[source]));
      end
    end
  end

  // CFI decision: 2 S(cfi-1) - T for CFI 1..3 against T for CFI 4, ties to the lower CFI.
  // Two stages, best sum and total first.
  logic [1:0] best;
  logic [1:0] best_index;
  logic [9:0] best_sum;
  logic [9:0] total;

  always_comb begin
    best = 2'd0;
    if ($signed(sums[1]) > $signed(sums[0])) begin
      best = 2'd1;
    end
    if ($signed(sums[2]) > $signed(sums[best])) begin
      best = 2'd2;
    end
  end

  // The decision trails the last sum by two cycles
  logic [1:0] decision_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_pending <= '0;
    end else begin
      decision_pending <= {decision_pending[0], partial_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_index <= '0;
      best_sum <= '0;
      total <= '0;
      cfi <= 3'd4;
    end else begin
      best_index <= best;
      best_sum <= sums[best];
      total <= sums[0] + sums[1] + sums[2];
      cfi <= ($signed(total) > $signed(best_sum)) ? 3'd4 : {1'b0, best_index} + 3'd1;
    end
  end

  assign idle = !busy && beats_empty && !op_valid && !product_valid && !combined_valid
             && !coarse_valid && !sb_wr_valid && !partial_valid && (decision_pending == 2'b00);

endmodule
