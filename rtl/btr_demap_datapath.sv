// Demapper datapath on the gated clock
module btr_demap_datapath
  import btr_demap_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Phase request
  input  logic         run,
  input  logic         cancel,
  input  logic         pcfich,
  input  logic [1:0]   carrier,
  input  logic [3:0]   subframe,
  input  logic         half,
  input  logic [8:0]   cell_id,
  input  logic         two_ports,
  input  logic [1:0]   phich_ng,
  input  logic [1:0]   length,
  input  logic [5:0]   reference,
  output logic         active,
  output logic         finished,
  output logic         fail,
  output logic         few_cces,
  output logic [2:0]   cfi,
  output logic [5:0]   measured_reference,

  // Ring read port
  output logic         dm_rd_valid,
  input  logic         dm_rd_ready,
  output logic [1:0]   dm_rd_carrier,
  output logic [3:0]   dm_rd_subframe,
  output logic [3:0]   dm_rd_symbol,
  output logic [8:0]   dm_rd_word,
  input  logic         dm_rsp_valid,
  input  logic [127:0] dm_rsp_data,
  input  logic         dm_rsp_error,

  // Soft buffer write
  output logic         sb_wr_valid,
  output logic [1:0]   sb_wr_carrier,
  output logic [7:0]   sb_wr_addr,
  output logic [31:0]  sb_wr_data
);

  logic        start;
  logic        flush;
  logic        phase_pcfich;
  logic        phase_two_ports;
  logic [1:0]  phase_carrier;
  logic [1:0]  data_shift;
  logic        port_swap;
  logic [31:0] pcfich_bits;

  tag_t        issued_tag;
  logic        issued;
  logic        tag_retire;
  logic        beat_retire;
  logic        estimate_retire;
  logic        read_error;
  logic        response_idle;
  logic        estimate_idle;
  logic        engine_idle;

  logic         beat_push;
  beat_t        beat;
  logic         estimate_beat;
  logic [127:0] estimate_data;
  logic [5:0]   estimate_exponents;
  logic [1:0]   estimate_position;
  logic [3:0]   estimate_crs;
  estimate_t    estimate;
  logic         estimate_valid;

  assign start = run && !active && !finished;

  btr_demap_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .run             (run),
    .cancel          (cancel),
    .pcfich          (pcfich),
    .carrier         (carrier),
    .subframe        (subframe),
    .half            (half),
    .cell_id         (cell_id),
    .two_ports       (two_ports),
    .phich_ng        (phich_ng),
    .length          (length),
    .active          (active),
    .finished        (finished),
    .fail            (fail),
    .few_cces        (few_cces),
    .phase_pcfich    (phase_pcfich),
    .phase_two_ports (phase_two_ports),
    .phase_carrier   (phase_carrier),
    .data_shift      (data_shift),
    .port_swap       (port_swap),
    .pcfich_bits     (pcfich_bits),
    .flush           (flush),
    .dm_rd_valid     (dm_rd_valid),
    .dm_rd_ready     (dm_rd_ready),
    .dm_rd_carrier   (dm_rd_carrier),
    .dm_rd_subframe  (dm_rd_subframe),
    .dm_rd_symbol    (dm_rd_symbol),
    .dm_rd_word      (dm_rd_word),
    .issued_tag      (issued_tag),
    .issued          (issued),
    .tag_retire      (tag_retire),
    .beat_retire     (beat_retire),
    .estimate_retire (estimate_retire),
    .read_error      (read_error),
    .datapath_idle   (response_idle && estimate_idle && engine_idle)
  );

  btr_demap_response u_response (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (start),
    .flush              (flush),
    .issued             (issued),
    .issued_tag         (issued_tag),
    .dm_rsp_valid       (dm_rsp_valid),
    .dm_rsp_data        (dm_rsp_data),
    .dm_rsp_error       (dm_rsp_error),
    .tag_retire         (tag_retire),
    .read_error         (read_error),
    .beat_push          (beat_push),
    .beat               (beat),
    .estimate_beat      (estimate_beat),
    .estimate_data      (estimate_data),
    .estimate_exponents (estimate_exponents),
    .estimate_position  (estimate_position),
    .estimate_crs       (estimate_crs),
    .idle               (response_idle)
  );

  btr_demap_estimate u_estimate (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .flush          (flush),
    .data_shift     (data_shift),
    .port_swap      (port_swap),
    .two_ports      (phase_two_ports),
    .pcfich         (phase_pcfich),
    .beat_valid     (estimate_beat),
    .beat_data      (estimate_data),
    .beat_exponents (estimate_exponents),
    .beat_position  (estimate_position),
    .beat_crs       (estimate_crs),
    .pop            (estimate_retire),
    .estimate       (estimate),
    .estimate_valid (estimate_valid),
    .reference      (measured_reference),
    .idle           (estimate_idle)
  );

  btr_demap_engine u_engine (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .flush           (flush),
    .two_ports       (phase_two_ports),
    .pcfich          (phase_pcfich),
    .data_shift      (data_shift),
    .reference       (reference),
    .pcfich_bits     (pcfich_bits),
    .carrier         (phase_carrier),
    .beat_push       (beat_push),
    .beat            (beat),
    .estimate        (estimate),
    .estimate_valid  (estimate_valid),
    .beat_retire     (beat_retire),
    .estimate_retire (estimate_retire),
    .sb_wr_valid     (sb_wr_valid),
    .sb_wr_carrier   (sb_wr_carrier),
    .sb_wr_addr      (sb_wr_addr),
    .sb_wr_data      (sb_wr_data),
    .cfi             (cfi),
    .idle            (engine_idle)
  );

endmodule
