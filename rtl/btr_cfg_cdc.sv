// Core side of the configuration and status crossings.
// A configuration captured from the held copy waits in a pending register for the next subframe
// strobe, except the first capture after a core reset, which is used at once and makes cfg_valid
// rise. Event pulses feed saturating counters, and a snapshot request copies them, the noise floors
// and the last blind-decoder round into a held snapshot that the register file reads by word index.
// The held words change only at a capture. A core reset clears only snapshot_valid, which the
// register file synchronizes and reads as 0 until the next capture.
module btr_cfg_cdc
  import lundy_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Active configuration
  output cfg_t        cfg,
  output logic        cfg_valid,
  output logic        cfg_load,
  output logic [3:0]  cfg_load_enables,
  input  logic        sf_start,

  // Register file side
  input  logic        cfg_req,
  output logic        cfg_ack,
  output logic        need_config,
  input  cfg_t        held_cfg,
  input  logic        snapshot_req,
  output logic        snapshot_ack,
  input  logic [5:0]  status_index,
  output logic [31:0] status_rdata,
  output logic        snapshot_valid,

  // Events and measurements
  input  logic [3:0]  ev_start,
  input  logic [3:0]  ev_end,
  input  logic [3:0]  ev_abort,
  input  logic [3:0]  ev_burst_error,
  input  logic        ev_decode,
  input  logic        ev_desc_drop,
  input  logic [63:0] noise_floor,
  input  logic        round_done,
  input  logic [15:0] round_cycles,
  input  logic [7:0]  round_candidates
);

  // Counter order follows the register map: four per carrier, then DESC_DROPS and DECODES
  localparam int COUNTERS = 4 * CARRIERS + 2;
  localparam int COUNTER_DESC_DROPS = 4 * CARRIERS;
  localparam int COUNTER_DECODES = 4 * CARRIERS + 1;

  // Configuration capture
  logic cfg_capture;
  logic need_q;
  logic pending_valid_q;
  logic pending_immediate_q;
  logic take_pending;
  cfg_t pending_cfg_q;

  btr_handshake_receive u_cfg_receive (
    .clk     (clk),
    .rst_n   (rst_n),
    .req     (cfg_req),
    .capture (cfg_capture),
    .ack     (cfg_ack)
  );

  always_ff @(posedge clk) begin
    if (cfg_capture) begin
      pending_cfg_q <= held_cfg;
    end
  end

  assign take_pending = pending_valid_q & (pending_immediate_q | sf_start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need_q <= 1'b1;
      pending_valid_q <= 1'b0;
      pending_immediate_q <= 1'b0;
    end else if (cfg_capture) begin
      need_q <= 1'b0;
      pending_valid_q <= 1'b1;
      pending_immediate_q <= need_q;
    end else if (take_pending) begin
      pending_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg <= CFG_RESET;
      cfg_valid <= 1'b0;
    end else if (take_pending) begin
      cfg <= pending_cfg_q;
      cfg_valid <= 1'b1;
    end
  end

  assign need_config = need_q;

  // Load strobe and next carrier enables, for copies of the enables kept beside their users
  assign cfg_load = take_pending;

  for (genvar c = 0; c < CARRIERS; c++) begin : g_load_enable
    assign cfg_load_enables[c] = pending_cfg_q.carrier[c].enable;
  end

  // Event counters
  logic [COUNTERS-1:0]       event_pulse;
  logic [COUNTERS-1:0][15:0] count_q;

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      event_pulse[4 * c] = ev_start[c];
      event_pulse[4 * c + 1] = ev_end[c];
      event_pulse[4 * c + 2] = ev_abort[c];
      event_pulse[4 * c + 3] = ev_burst_error[c];
    end
    event_pulse[COUNTER_DESC_DROPS] = ev_desc_drop;
    event_pulse[COUNTER_DECODES] = ev_decode;
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q[i] <= '0;
      end else if (event_pulse[i] & ~&count_q[i]) begin
        count_q[i] <= count_q[i] + 16'd1;
      end
    end
  end

  // Last round with a dispatched candidate
  logic [15:0] round_cycles_q;
  logic [7:0]  round_candidates_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_cycles_q <= '0;
      round_candidates_q <= '0;
    end else if (round_done & (round_candidates != 8'd0)) begin
      round_cycles_q <= round_cycles;
      round_candidates_q <= round_candidates;
    end
  end

  // Held snapshot
  logic                      snapshot_capture;
  logic [COUNTERS-1:0][15:0] snapshot_count_q;
  logic [CARRIERS-1:0][15:0] snapshot_noise_q;
  logic [15:0]               snapshot_cycles_q;
  logic [7:0]                snapshot_candidates_q;

  btr_handshake_receive u_snapshot_receive (
    .clk     (clk),
    .rst_n   (rst_n),
    .req     (snapshot_req),
    .capture (snapshot_capture),
    .ack     (snapshot_ack)
  );

  logic                      snapshot_valid_q;

  always_ff @(posedge clk) begin
    if (snapshot_capture) begin
      snapshot_count_q <= count_q;
      snapshot_noise_q <= noise_floor;
      snapshot_cycles_q <= round_cycles_q;
      snapshot_candidates_q <= round_candidates_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_valid_q <= 1'b0;
    end else if (snapshot_capture) begin
      snapshot_valid_q <= 1'b1;
    end
  end

  assign snapshot_valid = snapshot_valid_q;

  // Snapshot words by register index, 0x040 to 0x098
  always_comb begin
    status_rdata = '0;
    if (status_index[5:4] == 2'b01) begin
      status_rdata = {16'd0, snapshot_count_q[status_index[3:0]]};
    end else if (status_index[5:3] == 3'b100) begin
      case (status_index[2:0])
        3'd0, 3'd1, 3'd2, 3'd3: status_rdata = {16'd0, snapshot_noise_q[status_index[1:0]]};
        3'd4: status_rdata = {16'd0, snapshot_count_q[COUNTER_DESC_DROPS]};
        3'd5: status_rdata = {16'd0, snapshot_count_q[COUNTER_DECODES]};
        3'd6: status_rdata = {8'd0, snapshot_candidates_q, snapshot_cycles_q};
        default: status_rdata = '0;
      endcase
    end
  end

endmodule
