// RE ingress
// Every port is registered, and the burst checks, subframe tagging and the ring claim are
// decided on the port register, so a claim comes one cycle after its port cycle. Beats that
// go to the ring wait in a three-entry queue whose fill level drives re_ready from a flop.
// The compression exponent is found before the queue and the mantissas after it.
module btr_ingress
  import lundy_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  cfg_t         cfg,
  input  logic         cfg_valid,
  input  logic         cfg_load,
  input  logic [3:0]   cfg_load_enables,
  input  logic         re_valid,
  output logic         re_ready,
  input  logic [191:0] re_data,
  input  logic [1:0]   re_carrier,
  input  logic [3:0]   re_symbol,
  input  logic         re_first,
  input  logic         re_last,
  input  logic         frame_sf_start,
  input  logic [3:0]   frame_sf_num,
  output logic         ing_valid,
  input  logic         ing_ready,
  output logic [1:0]   ing_carrier,
  output logic [3:0]   ing_subframe,
  output logic [3:0]   ing_symbol,
  output logic [8:0]   ing_beat,
  output logic         ing_first,
  output logic         ing_last,
  output logic         ing_good,
  output logic         ing_write,
  output logic [127:0] ing_data,
  output logic [5:0]   ing_exp,
  output logic [191:0] ing_raw,
  output logic         claim_valid,
  output logic [1:0]   claim_carrier,
  output logic [3:0]   claim_subframe,
  output logic [3:0]   claim_symbol,
  output logic         sf_start,
  output logic [3:0]   sf_num,
  output logic [3:0]   burst_error
);

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_WRITE,
    MODE_DROP,
    MODE_DISCARD
  } mode_t;

  typedef struct packed {
    logic [191:0] raw;
    logic [5:0]   exponents;
    logic [1:0]   carrier;
    logic [3:0]   subframe;
    logic [3:0]   symbol;
    logic [8:0]   beat;
    logic         first;
    logic         last;
    logic         good;
    logic         write;
    logic         own;
    logic         abort_before;
    logic [3:0]   old_subframe;
    logic [3:0]   old_symbol;
  } entry_t;

  localparam int DEPTH = 3;
  localparam logic [8:0] LAST_BEAT = 9'(BEATS_PER_SYMBOL - 1);

  // Port registers
  logic         port_valid;
  logic         port_ready;
  logic [191:0] port_data;
  logic [1:0]   port_carrier;
  logic [3:0]   port_symbol;
  logic         port_first;
  logic         port_last;
  logic         port_sf_start;
  logic [3:0]   port_sf_num;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
      port_sf_start <= 1'b0;
    end else begin
      port_valid <= re_valid;
      port_ready <= re_ready;
      port_sf_start <= frame_sf_start;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= re_data;
    port_carrier <= re_carrier;
    port_symbol <= re_symbol;
    port_first <= re_first;
    port_last <= re_last;
    port_sf_num <= frame_sf_num;
  end

  // Frame strobe for the core units
  assign sf_start = port_sf_start;
  assign sf_num = port_sf_num;

  // Per-carrier burst state
  mode_t      mode [CARRIERS];
  logic [8:0] count [CARRIERS];
  logic [3:0] tag_subframe [CARRIERS];
  logic [3:0] tag_symbol [CARRIERS];
  logic [3:0] latched [CARRIERS];
  logic       have_symbol0 [CARRIERS];
  logic [1:0] error_pending [CARRIERS];
  logic [3:0] subframe;
  logic       have_strobe;

  // Burst checks on the port register
  logic       accept;
  logic [1:0] carrier;
  logic       enabled;
  logic       strobe_seen;
  logic [3:0] subframe_now;
  mode_t      mode_old;
  logic       symbol_bad;
  logic       subframe_known;
  logic       interrupt;
  logic       start_reject;
  logic       stray;
  logic       stray_error;
  logic       start_ok;
  mode_t      mode_mid;
  logic [8:0] index;
  logic       at_end;
  logic       in_write;
  logic       own_data;
  logic       length_error;
  mode_t      mode_new;
  logic [1:0] errors_now;
  logic       latch_now;
  logic [3:0] beat_subframe;
  logic [3:0] beat_symbol;

  assign accept = port_valid && port_ready;
  assign carrier = port_carrier;
  // A copy of the carrier enables, loaded in the same cycle as the configuration register, so that
  // it can sit beside the claim logic: the claim feeds the ring's slot lookup in the same cycle.
  logic [3:0] enables;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        enables[c] <= CFG_RESET.carrier[c].enable;
      end
    end else if (cfg_load) begin
      enables <= cfg_load_enables;
    end
  end

  assign enabled = enables[carrier];
  assign strobe_seen = port_sf_start || have_strobe;
  assign subframe_now = port_sf_start ? port_sf_num : subframe;
  assign mode_old = mode[carrier];
  assign symbol_bad = port_symbol > 4'(SYMBOLS_PER_SUBFRAME - 1);
  assign subframe_known = (port_symbol == 4'd0) ? strobe_seen : have_symbol0[carrier];
  assign interrupt = port_first && mode_old == MODE_WRITE;
  assign start_ok = enabled && !symbol_bad && subframe_known;
  assign start_reject = port_first && enabled && !start_ok;
  assign stray = !port_first && mode_old == MODE_IDLE;
  assign stray_error = stray && enabled;
  assign latch_now = port_first && port_symbol == 4'd0 && strobe_seen;

  always_comb begin
    if (port_first) begin
      if (!enabled) begin
        mode_mid = MODE_DROP;
      end else if (start_ok) begin
        mode_mid = MODE_WRITE;
      end else begin
        mode_mid = MODE_DISCARD;
      end
    end else if (stray && enabled) begin
      mode_mid = MODE_DISCARD;
    end else if (stray) begin
      mode_mid = MODE_DROP;
    end else begin
      mode_mid = mode_old;
    end
  end

  assign index = port_first ? 9'd0 : count[carrier] + 9'd1;
  assign at_end = index == LAST_BEAT;
  assign in_write = mode_mid == MODE_WRITE;
  assign own_data = in_write && (port_last == at_end);
  assign length_error = in_write && (port_last != at_end);

  always_comb begin
    if (port_last) begin
      mode_new = MODE_IDLE;
    end else if (in_write && at_end) begin
      mode_new = MODE_DISCARD;
    end else begin
      mode_new = mode_mid;
    end
  end

  assign errors_now = 2'(interrupt) + 2'(start_reject) + 2'(stray_error) + 2'(length_error);
  assign beat_subframe = port_first ? (latch_now ? subframe_now : latched[carrier]) : tag_subframe[carrier];
  assign beat_symbol = port_first ? port_symbol : tag_symbol[carrier];

  // Claim one cycle after the port cycle
  assign claim_valid = accept && port_first && start_ok;
  assign claim_carrier = carrier;
  assign claim_subframe = beat_subframe;
  assign claim_symbol = port_symbol;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      subframe <= 4'd0;
      have_strobe <= 1'b0;
    end else if (port_sf_start) begin
      subframe <= port_sf_num;
      have_strobe <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        mode[c] <= MODE_IDLE;
        count[c] <= 9'd0;
        tag_subframe[c] <= 4'd0;
        tag_symbol[c] <= 4'd0;
        latched[c] <= 4'd0;
        have_symbol0[c] <= 1'b0;
      end
    end else if (accept) begin
      mode[carrier] <= mode_new;
      count[carrier] <= index;
      tag_subframe[carrier] <= beat_subframe;
      tag_symbol[carrier] <= beat_symbol;
      if (latch_now) begin
        latched[carrier] <= subframe_now;
        have_symbol0[carrier] <= 1'b1;
      end
    end
  end

  // Error pulses, one per rejected burst
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        error_pending[c] <= 2'd0;
        burst_error[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        logic [1:0] total;
        total = error_pending[c] + ((accept && carrier == 2'(c)) ? errors_now : 2'd0);
        burst_error[c] <= total != 2'd0;
        error_pending[c] <= (total != 2'd0) ? total - 2'd1 : 2'd0;
      end
    end
  end

  // Block exponents before the queue
  logic [2:0] exponent0;
  logic [2:0] exponent1;

  btr_ingress_exponent u_exponent0 (
    .values  (port_data[95:0]),
    .exponent(exponent0)
  );

  btr_ingress_exponent u_exponent1 (
    .values  (port_data[191:96]),
    .exponent(exponent1)
  );

  // Queue towards the ring
  entry_t     queue [DEPTH];
  entry_t     entry;
  entry_t     head;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [1:0] fill;
  logic [1:0] fill_next;
  logic       push;
  logic       pop;
  logic       nonempty;
  logic       load;
  logic       marker_sent;
  logic       send_marker;

  always_comb begin
    entry.raw = port_data;
    entry.exponents = {exponent1, exponent0};
    entry.carrier = carrier;
    entry.subframe = beat_subframe;
    entry.symbol = beat_symbol;
    entry.beat = index;
    entry.first = index == 9'd0;
    entry.last = port_last || at_end;
    entry.good = port_last && at_end;
    entry.write = own_data;
    entry.own = in_write;
    entry.abort_before = interrupt;
    entry.old_subframe = tag_subframe[carrier];
    entry.old_symbol = tag_symbol[carrier];
  end

  assign push = accept && (interrupt || in_write);
  assign head = queue[read_pointer];
  assign nonempty = fill != 2'd0;
  assign load = !ing_valid || ing_ready;
  assign send_marker = head.abort_before && !marker_sent;
  assign pop = load && nonempty && !(send_marker && head.own);
  assign fill_next = fill + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      fill <= 2'd0;
      re_ready <= 1'b0;
      marker_sent <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'(DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      fill <= fill_next;
      re_ready <= cfg_valid && fill_next <= 2'(DEPTH - 2);
      if (load && nonempty) begin
        marker_sent <= send_marker && head.own;
      end
    end
  end

  // Mantissas after the queue
  logic [63:0] mantissas0;
  logic [63:0] mantissas1;

  btr_ingress_mantissa u_mantissa0 (
    .values   (head.raw[95:0]),
    .exponent (head.exponents[2:0]),
    .mantissas(mantissas0)
  );

  btr_ingress_mantissa u_mantissa1 (
    .values   (head.raw[191:96]),
    .exponent (head.exponents[5:3]),
    .mantissas(mantissas1)
  );

  // Ring transfer register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_valid <= 1'b0;
    end else if (load) begin
      ing_valid <= nonempty;
    end
  end

  always_ff @(posedge clk) begin
    if (load && nonempty) begin
      ing_carrier <= head.carrier;
      ing_data <= {mantissas1, mantissas0};
      ing_exp <= head.exponents;
      ing_raw <= head.raw;
      if (send_marker) begin
        ing_subframe <= head.old_subframe;
        ing_symbol <= head.old_symbol;
        ing_beat <= 9'd0;
        ing_first <= 1'b0;
        ing_last <= 1'b1;
        ing_good <= 1'b0;
        ing_write <= 1'b0;
      end else begin
        ing_subframe <= head.subframe;
        ing_symbol <= head.symbol;
        ing_beat <= head.beat;
        ing_first <= head.first;
        ing_last <= head.last;
        ing_good <= head.good;
        ing_write <= head.write;
      end
    end
  end

endmodule
