// Lundy-BTR: LTE-LAA downlink burst tracker
module lundy_btr
  import lundy_pkg::*;
(
  // RE ingress
  input  logic         re_valid,
  output logic         re_ready,
  input  logic [191:0] re_data,
  input  logic [1:0]   re_carrier,
  input  logic [3:0]   re_symbol,
  input  logic         re_first,
  input  logic         re_last,

  // Read port
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [1:0]   rd_req_carrier,
  input  logic [3:0]   rd_req_subframe,
  input  logic [3:0]   rd_req_symbol,
  input  logic [8:0]   rd_req_word,
  output logic         rd_rsp_valid,
  output logic [127:0] rd_rsp_data,
  output logic         rd_rsp_error,

  // Descriptors
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [31:0]  desc_data,

  // Frame strobes
  input  logic         frame_sf_start,
  input  logic [3:0]   frame_sf_num,

  // AHB-Lite
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // Clocks and resets
  input  logic         hclk,
  input  logic         pll_ref_clk,
  output logic         core_clk_out,
  input  logic         core_rst_n,

  // Test
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Clocks
  logic pll_clk;
  logic pll_lock;
  logic pll_reset;
  logic core_clk;
  logic bus_clk;

  lundy_pll u_pll (
    .ref_clk (pll_ref_clk),
    .reset   (pll_reset),
    .div_ref (PLL_DIV_REF),
    .div_fb  (PLL_DIV_FB),
    .clk_out (pll_clk),
    .lock    (pll_lock)
  );

  btr_clock_mux u_core_clock_mux (
    .clk0    (pll_clk),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  btr_clock_mux u_hclk_mux (
    .clk0    (hclk),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (bus_clk)
  );

  assign core_clk_out = core_clk;

  // Resets
  logic rst_n;

  btr_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .lock        (pll_lock),
    .test_mode   (test_mode),
    .rst_n       (rst_n)
  );

  // Scan ports are stitched in the flow
  assign scan_out = '0;

  // Configuration and status
  cfg_t        cfg;
  logic        cfg_valid;
  logic        cfg_load;
  logic [3:0]  cfg_load_enables;
  logic [3:0]  ev_start;
  logic [3:0]  ev_end;
  logic [3:0]  ev_abort;
  logic [3:0]  ev_burst_error;
  logic        ev_decode;
  logic        ev_desc_drop;
  logic [63:0] noise_floor;
  logic        round_done;
  logic [15:0] round_cycles;
  logic [7:0]  round_candidates;
  logic        sf_start;
  logic [3:0]  sf_num;

  // Handshake wires between the register file and the core side
  logic        cfg_req;
  logic        cfg_ack;
  logic        need_config;
  logic        snapshot_req;
  logic        snapshot_ack;
  cfg_t        held_cfg;
  logic [31:0] status_rdata;
  logic [5:0]  status_index;
  logic        snapshot_valid;

  btr_ahb_regs u_ahb_regs (
    .hclk           (bus_clk),
    .hresetn        (ahb_hresetn),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hburst         (ahb_hburst),
    .hprot          (ahb_hprot),
    .hmastlock      (ahb_hmastlock),
    .hwdata         (ahb_hwdata),
    .hready         (ahb_hready),
    .hreadyout      (ahb_hreadyout),
    .hresp          (ahb_hresp),
    .hrdata         (ahb_hrdata),
    .pll_reset      (pll_reset),
    .pll_lock       (pll_lock),
    .core_rst_n     (rst_n),
    .core_port_rst_n (core_rst_n),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .need_config    (need_config),
    .held_cfg       (held_cfg),
    .snapshot_req   (snapshot_req),
    .snapshot_ack   (snapshot_ack),
    .status_index   (status_index),
    .status_rdata   (status_rdata),
    .snapshot_valid (snapshot_valid)
  );

  btr_cfg_cdc u_cfg_cdc (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .cfg              (cfg),
    .cfg_valid        (cfg_valid),
    .cfg_load         (cfg_load),
    .cfg_load_enables (cfg_load_enables),
    .sf_start         (sf_start),
    .cfg_req          (cfg_req),
    .cfg_ack          (cfg_ack),
    .need_config      (need_config),
    .held_cfg         (held_cfg),
    .snapshot_req     (snapshot_req),
    .snapshot_ack     (snapshot_ack),
    .status_index     (status_index),
    .status_rdata     (status_rdata),
    .snapshot_valid   (snapshot_valid),
    .ev_start         (ev_start),
    .ev_end           (ev_end),
    .ev_abort         (ev_abort),
    .ev_burst_error   (ev_burst_error),
    .ev_decode        (ev_decode),
    .ev_desc_drop     (ev_desc_drop),
    .noise_floor      (noise_floor),
    .round_done       (round_done),
    .round_cycles     (round_cycles),
    .round_candidates (round_candidates)
  );

  // RE ingress
  logic         ing_valid;
  logic         ing_ready;
  logic [1:0]   ing_carrier;
  logic [3:0]   ing_subframe;
  logic [3:0]   ing_symbol;
  logic [8:0]   ing_beat;
  logic         ing_first;
  logic         ing_last;
  logic         ing_good;
  logic         ing_write;
  logic [127:0] ing_data;
  logic [5:0]   ing_exp;
  logic [191:0] ing_raw;
  logic         claim_valid;
  logic [1:0]   claim_carrier;
  logic [3:0]   claim_subframe;
  logic [3:0]   claim_symbol;

  btr_ingress u_ingress (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .cfg            (cfg),
    .cfg_valid      (cfg_valid),
    .cfg_load       (cfg_load),
    .cfg_load_enables (cfg_load_enables),
    .re_valid       (re_valid),
    .re_ready       (re_ready),
    .re_data        (re_data),
    .re_carrier     (re_carrier),
    .re_symbol      (re_symbol),
    .re_first       (re_first),
    .re_last        (re_last),
    .frame_sf_start (frame_sf_start),
    .frame_sf_num   (frame_sf_num),
    .ing_valid      (ing_valid),
    .ing_ready      (ing_ready),
    .ing_carrier    (ing_carrier),
    .ing_subframe   (ing_subframe),
    .ing_symbol     (ing_symbol),
    .ing_beat       (ing_beat),
    .ing_first      (ing_first),
    .ing_last       (ing_last),
    .ing_good       (ing_good),
    .ing_write      (ing_write),
    .ing_data       (ing_data),
    .ing_exp        (ing_exp),
    .ing_raw        (ing_raw),
    .claim_valid    (claim_valid),
    .claim_carrier  (claim_carrier),
    .claim_subframe (claim_subframe),
    .claim_symbol   (claim_symbol),
    .sf_start       (sf_start),
    .sf_num         (sf_num),
    .burst_error    (ev_burst_error)
  );

  // Symbol ring and read port
  logic         dm_rd_valid;
  logic         dm_rd_ready;
  logic [1:0]   dm_rd_carrier;
  logic [3:0]   dm_rd_subframe;
  logic [3:0]   dm_rd_symbol;
  logic [8:0]   dm_rd_word;
  logic         dm_rsp_valid;
  logic [127:0] dm_rsp_data;
  logic         dm_rsp_error;
  logic         slot_done_valid;
  logic [1:0]   slot_done_carrier;
  logic [3:0]   slot_done_subframe;
  logic [3:0]   slot_done_symbol;

  btr_ring u_ring (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_enable        (scan_en),
    .ing_valid          (ing_valid),
    .ing_ready          (ing_ready),
    .ing_carrier        (ing_carrier),
    .ing_subframe       (ing_subframe),
    .ing_symbol         (ing_symbol),
    .ing_beat           (ing_beat),
    .ing_first          (ing_first),
    .ing_last           (ing_last),
    .ing_good           (ing_good),
    .ing_write          (ing_write),
    .ing_data           (ing_data),
    .ing_exp            (ing_exp),
    .claim_valid        (claim_valid),
    .claim_carrier      (claim_carrier),
    .claim_subframe     (claim_subframe),
    .claim_symbol       (claim_symbol),
    .rd_req_valid       (rd_req_valid),
    .rd_req_ready       (rd_req_ready),
    .rd_req_carrier     (rd_req_carrier),
    .rd_req_subframe    (rd_req_subframe),
    .rd_req_symbol      (rd_req_symbol),
    .rd_req_word        (rd_req_word),
    .rd_rsp_valid       (rd_rsp_valid),
    .rd_rsp_data        (rd_rsp_data),
    .rd_rsp_error       (rd_rsp_error),
    .dm_rd_valid        (dm_rd_valid),
    .dm_rd_ready        (dm_rd_ready),
    .dm_rd_carrier      (dm_rd_carrier),
    .dm_rd_subframe     (dm_rd_subframe),
    .dm_rd_symbol       (dm_rd_symbol),
    .dm_rd_word         (dm_rd_word),
    .dm_rsp_valid       (dm_rsp_valid),
    .dm_rsp_data        (dm_rsp_data),
    .dm_rsp_error       (dm_rsp_error),
    .slot_done_valid    (slot_done_valid),
    .slot_done_carrier  (slot_done_carrier),
    .slot_done_subframe (slot_done_subframe),
    .slot_done_symbol   (slot_done_symbol)
  );

  // Start detector
  logic       det_valid;
  logic [1:0] det_carrier;
  logic [3:0] det_subframe;
  logic [3:0] det_symbol;
  logic       det_step;
  logic       trk_floor;

  btr_detect u_detect (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_enable  (scan_en),
    .cfg          (cfg),
    .ing_valid    (ing_valid),
    .ing_ready    (ing_ready),
    .ing_carrier  (ing_carrier),
    .ing_subframe (ing_subframe),
    .ing_symbol   (ing_symbol),
    .ing_beat     (ing_beat),
    .ing_first    (ing_first),
    .ing_last     (ing_last),
    .ing_good     (ing_good),
    .ing_raw      (ing_raw),
    .trk_floor    (trk_floor),
    .det_valid    (det_valid),
    .det_carrier  (det_carrier),
    .det_subframe (det_subframe),
    .det_symbol   (det_symbol),
    .det_step     (det_step),
    .noise_floor  (noise_floor)
  );

  // Burst tracker
  logic        job_valid;
  logic        job_ready;
  logic [1:0]  job_carrier;
  logic [3:0]  job_subframe;
  logic [3:0]  job_symbol;
  logic        close_valid;
  logic [3:0]  close_subframe;
  logic        close_half;
  logic [3:0]  close_mask;
  logic        res_valid;
  logic [1:0]  res_carrier;
  logic [3:0]  res_subframe;
  logic        res_half;
  logic        res_found;
  logic [14:0] res_payload;

  btr_tracker u_tracker (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .cfg            (cfg),
    .det_valid      (det_valid),
    .det_carrier    (det_carrier),
    .det_subframe   (det_subframe),
    .det_symbol     (det_symbol),
    .det_step       (det_step),
    .sf_start       (sf_start),
    .sf_num         (sf_num),
    .trk_floor      (trk_floor),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_carrier    (job_carrier),
    .job_subframe   (job_subframe),
    .job_symbol     (job_symbol),
    .close_valid    (close_valid),
    .close_subframe (close_subframe),
    .close_half     (close_half),
    .close_mask     (close_mask),
    .res_valid      (res_valid),
    .res_carrier    (res_carrier),
    .res_subframe   (res_subframe),
    .res_half       (res_half),
    .res_found      (res_found),
    .res_payload    (res_payload),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .ev_start       (ev_start),
    .ev_end         (ev_end),
    .ev_abort       (ev_abort),
    .ev_decode      (ev_decode),
    .ev_desc_drop   (ev_desc_drop)
  );

  // Control demapper
  logic [3:0]  sb_free;
  logic        sb_wr_valid;
  logic [1:0]  sb_wr_carrier;
  logic [7:0]  sb_wr_addr;
  logic [31:0] sb_wr_data;
  logic        dm_done_valid;
  logic [1:0]  dm_done_carrier;
  logic [3:0]  dm_done_subframe;
  logic        dm_done_half;
  logic        dm_done_ok;
  logic [4:0]  dm_done_cces;

  btr_demap u_demap (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_enable        (scan_en),
    .cfg                (cfg),
    .job_valid          (job_valid),
    .job_ready          (job_ready),
    .job_carrier        (job_carrier),
    .job_subframe       (job_subframe),
    .job_symbol         (job_symbol),
    .slot_done_valid    (slot_done_valid),
    .slot_done_carrier  (slot_done_carrier),
    .slot_done_subframe (slot_done_subframe),
    .slot_done_symbol   (slot_done_symbol),
    .claim_valid        (claim_valid),
    .claim_carrier      (claim_carrier),
    .claim_subframe     (claim_subframe),
    .claim_symbol       (claim_symbol),
    .sf_start           (sf_start),
    .sf_num             (sf_num),
    .sb_free            (sb_free),
    .dm_rd_valid        (dm_rd_valid),
    .dm_rd_ready        (dm_rd_ready),
    .dm_rd_carrier      (dm_rd_carrier),
    .dm_rd_subframe     (dm_rd_subframe),
    .dm_rd_symbol       (dm_rd_symbol),
    .dm_rd_word         (dm_rd_word),
    .dm_rsp_valid       (dm_rsp_valid),
    .dm_rsp_data        (dm_rsp_data),
    .dm_rsp_error       (dm_rsp_error),
    .sb_wr_valid        (sb_wr_valid),
    .sb_wr_carrier      (sb_wr_carrier),
    .sb_wr_addr         (sb_wr_addr),
    .sb_wr_data         (sb_wr_data),
    .dm_done_valid      (dm_done_valid),
    .dm_done_carrier    (dm_done_carrier),
    .dm_done_subframe   (dm_done_subframe),
    .dm_done_half       (dm_done_half),
    .dm_done_ok         (dm_done_ok),
    .dm_done_cces       (dm_done_cces)
  );

  // Blind decoder
  btr_blind u_blind (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_enable      (scan_en),
    .cfg              (cfg),
    .sb_wr_valid      (sb_wr_valid),
    .sb_wr_carrier    (sb_wr_carrier),
    .sb_wr_addr       (sb_wr_addr),
    .sb_wr_data       (sb_wr_data),
    .sb_free          (sb_free),
    .dm_done_valid    (dm_done_valid),
    .dm_done_carrier  (dm_done_carrier),
    .dm_done_subframe (dm_done_subframe),
    .dm_done_half     (dm_done_half),
    .dm_done_ok       (dm_done_ok),
    .dm_done_cces     (dm_done_cces),
    .close_valid      (close_valid),
    .close_subframe   (close_subframe),
    .close_half       (close_half),
    .close_mask       (close_mask),
    .res_valid        (res_valid),
    .res_carrier      (res_carrier),
    .res_subframe     (res_subframe),
    .res_half         (res_half),
    .res_found        (res_found),
    .res_payload      (res_payload),
    .round_done       (round_done),
    .round_cycles     (round_cycles),
    .round_candidates (round_candidates)
  );

endmodule
