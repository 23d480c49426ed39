// Per-RB channel estimate from the CRS of the first control symbol
//
// The four CRS of an RB sit at every third subcarrier from cell_id mod 3 and alternate
// between ports 0 and 1. Each is decompressed, descrambled and summed into its port's
// accumulator as its beat passes, and after the third beat all components in use share one
// right shift to ESTIMATE_BITS. In the PCFICH phase the RB's channel amplitude is also
// measured, and its mean log over the four PCFICH RBs sets the soft-bit scale of the PDCCH
// phase.
module btr_demap_estimate
  import btr_demap_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         flush,
  input  logic [1:0]   data_shift,
  input  logic         port_swap,
  input  logic         two_ports,
  input  logic         pcfich,

  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [5:0]   beat_exponents,
  input  logic [1:0]   beat_position,
  input  logic [3:0]   beat_crs,

  input  logic         pop,
  output estimate_t    estimate,
  output logic         estimate_valid,
  output logic [5:0]   reference,
  output logic         idle
);

  // CRS k (0..3) of the RB: beat and RE of subcarrier data_shift + 3k
  logic [1:0] first_k;
  logic [1:0] first_re;
  logic       second_valid;
  logic       second_upper;
  logic [1:0] second_re;

  always_comb begin
    second_valid = 1'b0;
    second_upper = 1'b0;
    second_re = 2'd0;
    case ({data_shift, beat_position})
      4'b00_00: begin
        first_k = 2'd0;
        first_re = 2'd0;
        second_valid = 1'b1;
        second_upper = 1'b0;
        second_re = 2'd3;
      end
      4'b00_01: begin
        first_k = 2'd2;
        first_re = 2'd2;
      end
      4'b00_10: begin
        first_k = 2'd3;
        first_re = 2'd1;
      end
      4'b01_00: begin
        first_k = 2'd0;
        first_re = 2'd1;
      end
      4'b01_01: begin
        first_k = 2'd1;
        first_re = 2'd0;
        second_valid = 1'b1;
        second_upper = 1'b1;
        second_re = 2'd3;
      end
      4'b01_10: begin
        first_k = 2'd3;
        first_re = 2'd2;
      end
      4'b10_00: begin
        first_k = 2'd0;
        first_re = 2'd2;
      end
      4'b10_01: begin
        first_k = 2'd1;
        first_re = 2'd1;
      end
      default: begin
        first_k = 2'd2;
        first_re = 2'd0;
        second_valid = 1'b1;
        second_upper = 1'b1;
        second_re = 2'd3;
      end
    endcase
  end

  // Port registers: the CRS RE of each port in this beat, for both antennas
  logic                  lane_final;
  logic [1:0]            port_valid;
  logic [1:0]            port_start;
  logic [1:0][1:0]       port_signs;
  logic [1:0][1:0][8:0]  port_plus;
  logic [1:0][1:0][8:0]  port_minus;
  logic [5:0]            lane_exponents;

  logic       first_port;
  logic [1:0] first_signs;
  logic [1:0] second_signs;

  assign first_port = first_k[0] ^ port_swap;
  assign first_signs = first_k[1] ? beat_crs[3:2] : beat_crs[1:0];
  assign second_signs = second_upper ? beat_crs[3:2] : beat_crs[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      lane_final <= 1'b0;
      port_valid <= '0;
    end else begin
      lane_final <= beat_valid && (beat_position == 2'd2);
      port_valid[first_port] <= beat_valid;
      port_valid[!first_port] <= beat_valid && second_valid;
    end
  end

  // The two CRS of one beat always belong to different ports
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      lane_exponents <= beat_exponents;
      port_start[first_port] <= !first_k[1];
      port_signs[first_port] <= first_signs;
      port_start[!first_port] <= !second_upper;
      port_signs[!first_port] <= second_signs;
      for (int a = 0; a < 2; a++) begin
        logic [15:0] first_value;
        logic [15:0] second_value;
        first_value = beat_data[16*(4*a + 32'(first_re)) +: 16];
        second_value = beat_data[16*(4*a + 32'(second_re)) +: 16];
        port_plus[first_port][a] <= 9'($signed(first_value[7:0])) + 9'($signed(first_value[15:8]));
        port_minus[first_port][a] <= 9'($signed(first_value[7:0])) - 9'($signed(first_value[15:8]));
        port_plus[!first_port][a] <= 9'($signed(second_value[7:0])) + 9'($signed(second_value[15:8]));
        port_minus[!first_port][a] <= 9'($signed(second_value[7:0])) - 9'($signed(second_value[15:8]));
      end
    end
  end

  // Descramble by (I + jQ)(sI - j sQ), s = 1 - 2c: with equal signs the terms are
  // sI (I + Q) and -sI (I - Q), otherwise sI (I - Q) and sI (I + Q). I + Q and I - Q are
  // formed on the mantissas as the beat arrives, the sign goes into the accumulator's add
  // or subtract, and the exponent shift comes in between.
  // The first CRS of a port (k = 0 or 1) starts its sum, so no clear is needed between RBs.
  logic [1:0][1:0][1:0][14:0] channel;
  logic                       channel_valid;

  // One adder for both signs: the subtract's carry-in rides on an extra low bit
  function automatic logic [14:0] add_subtract(input logic [14:0] base, input logic [14:0] term,
                                               input logic subtract);
    return 15'(({base, 1'b1} + {term ^ {15{subtract}}, subtract}) >> 1);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      channel_valid <= 1'b0;
    end else begin
      channel_valid <= lane_final;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (port_valid[port]) begin
        for (int a = 0; a < 2; a++) begin
          logic signed [8:0]  plus;
          logic signed [8:0]  minus;
          logic               same;
          logic signed [14:0] term_i;
          logic signed [14:0] term_q;
          logic signed [14:0] base_i;
          logic signed [14:0] base_q;
          plus = $signed(port_plus[port][a]);
          minus = $signed(port_minus[port][a]);
          same = port_signs[port][0] == port_signs[port][1];
          term_i = 15'(same ? plus : minus) <<< lane_exponents[3*a +: 3];
          term_q = 15'(same ? minus : plus) <<< lane_exponents[3*a +: 3];
          base_i = port_start[port] ? 15'sd0 : $signed(channel[a][port][0]);
          base_q = port_start[port] ? 15'sd0 : $signed(channel[a][port][1]);
          channel[a][port][0] <= add_subtract(base_i, term_i, port_signs[port][0]);
          channel[a][port][1] <= add_subtract(base_q, term_q, same != port_signs[port][0]);
        end
      end
    end
  end

  // Common shift from the largest magnitude in use
  logic [13:0] magnitude;
  logic [3:0]  shift;

  always_comb begin
    magnitude = '0;
    for (int a = 0; a < 2; a++) begin
      for (int port = 0; port < 2; port++) begin
        for (int part = 0; part < 2; part++) begin
          if (port == 0 || two_ports) begin
            magnitude = magnitude | (channel[a][port][part][13:0] ^ {14{channel[a][port][part][14]}});
          end
        end
      end
    end
    shift = '0;
    for (int bit_index = 5; bit_index < 14; bit_index++) begin
      if (magnitude[bit_index]) begin
        shift = 4'(bit_index - 4);
      end
    end
  end

  // Normalised estimate
  estimate_t normalised;

  always_comb begin
    normalised.shift = shift;
    for (int a = 0; a < 2; a++) begin
      for (int port = 0; port < 2; port++) begin
        for (int part = 0; part < 2; part++) begin
          normalised.g[a][port][part] = ESTIMATE_BITS'($signed(channel[a][port][part]) >>> shift);
        end
      end
    end
  end

  logic       queue_next_unused;
  estimate_t  queue_next_value_unused;
  logic       queue_empty_unused;

  btr_demap_fifo #(
    .WIDTH ($bits(estimate_t)),
    .DEPTH (ESTIMATES_IN_FLIGHT)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (flush),
    .push       (channel_valid),
    .push_data  (normalised),
    .pop        (pop),
    .head       (estimate),
    .next       (queue_next_value_unused),
    .head_valid (estimate_valid),
    .next_valid (queue_next_unused),
    .empty      (queue_empty_unused)
  );

  // Channel amplitude of the PCFICH RBs in three stages: latch, per-component amplitude
  // max(|I|, |Q|) + min(|I|, |Q|) / 2, then twice the log2 of the sum with one fraction bit
  logic [1:0][1:0][1:0][ESTIMATE_BITS-1:0] power_g;
  logic [3:0]      power_shift;
  logic            power_valid;
  logic [1:0][1:0][5:0] amplitude;
  logic [3:0]      amplitude_shift;
  logic            amplitude_valid;
  logic [5:0]      log_value;
  logic            log_valid;
  logic [7:0]      log_sum;

  function automatic logic [5:0] magnitude_of(input logic [ESTIMATE_BITS-1:0] value);
    return value[ESTIMATE_BITS-1] ? 6'(-$signed(value)) : 6'(value);
  endfunction

  always_ff @(posedge clk) begin
    if (channel_valid && pcfich) begin
      power_g <= normalised.g;
      power_shift <= shift;
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      for (int port = 0; port < 2; port++) begin
        logic [5:0] magnitude_i;
        logic [5:0] magnitude_q;
        magnitude_i = magnitude_of(power_g[a][port][0]);
        magnitude_q = magnitude_of(power_g[a][port][1]);
        if (port == 1 && !two_ports) begin
          amplitude[a][port] <= '0;
        end else if (magnitude_i >= magnitude_q) begin
          amplitude[a][port] <= magnitude_i + (magnitude_q >> 1);
        end else begin
          amplitude[a][port] <= magnitude_q + (magnitude_i >> 1);
        end
      end
    end
    amplitude_shift <= power_shift;
  end

  logic [7:0] amplitude_sum;
  logic [3:0] amplitude_length;
  logic       amplitude_fraction;

  assign amplitude_sum = {2'd0, amplitude[0][0]} + {2'd0, amplitude[0][1]}
                       + {2'd0, amplitude[1][0]} + {2'd0, amplitude[1][1]};

  always_comb begin
    amplitude_length = '0;
    amplitude_fraction = 1'b0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (amplitude_sum[bit_index]) begin
        amplitude_length = 4'(bit_index + 1);
        amplitude_fraction = (bit_index > 0) ? amplitude_sum[bit_index - 1] : 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    log_value <= 6'({amplitude_shift, 1'b0} + {amplitude_length, 1'b0} + 6'(amplitude_fraction)
                    - 6'(two_ports));
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start || flush) begin
      power_valid <= 1'b0;
      amplitude_valid <= 1'b0;
      log_valid <= 1'b0;
    end else begin
      power_valid <= channel_valid && pcfich;
      amplitude_valid <= power_valid;
      log_valid <= amplitude_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      log_sum <= '0;
    end else if (log_valid) begin
      log_sum <= log_sum + {2'd0, log_value};
    end
  end

  assign reference = 6'((log_sum + 8'd2) >> 2);
  assign idle = (port_valid == 2'b00) && !lane_final && !channel_valid && !power_valid && !amplitude_valid
             && !log_valid;

endmodule
