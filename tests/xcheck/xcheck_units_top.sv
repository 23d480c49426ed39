// The register-file units wired as in lundy_btr, for the reset check before the whole top elaborates
module xcheck_units_top (
  input  logic         re_valid,
  output logic         re_ready,
  input  logic [191:0] re_data,
  input  logic [1:0]   re_carrier,
  input  logic [3:0]   re_symbol,
  input  logic         re_first,
  input  logic         re_last,
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [1:0]   rd_req_carrier,
  input  logic [3:0]   rd_req_subframe,
  input  logic [3:0]   rd_req_symbol,
  input  logic [8:0]   rd_req_word,
  output logic         rd_rsp_valid,
  output logic [127:0] rd_rsp_data,
  output logic         rd_rsp_error,
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [31:0]  desc_data,
  input  logic         frame_sf_start,
  input  logic [3:0]   frame_sf_num,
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
  input  logic         hclk,
  input  logic         pll_ref_clk,
  output logic         core_clk_out,
  input  logic         core_rst_n,
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import lundy_pkg::*;

  // Clocks and core reset, wired as in lundy_btr
  logic pll_clk;
  logic pll_lock;
  logic pll_reset;
  logic core_clk;
  logic bus_clk;
  logic rst_n;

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

  btr_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .reset_in_n (core_rst_n),
    .lock       (pll_lock),
    .test_mode  (test_mode),
    .rst_n      (rst_n)
  );

  // Register file and its core side
  cfg_t        cfg;
  logic        cfg_valid;
  logic        cfg_req;
  logic        cfg_ack;
  logic        need_config;
  cfg_t        held_cfg;
  logic        snapshot_req;
  logic        snapshot_ack;
  logic [5:0]  status_index;
  logic [31:0] status_rdata;

  btr_ahb_regs u_ahb_regs (
    .hclk         (bus_clk),
    .hresetn      (ahb_hresetn),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hburst       (ahb_hburst),
    .hprot        (ahb_hprot),
    .hmastlock    (ahb_hmastlock),
    .hwdata       (ahb_hwdata),
    .hready       (ahb_hready),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp),
    .hrdata       (ahb_hrdata),
    .pll_reset    (pll_reset),
    .pll_lock     (pll_lock),
    .core_rst_n   (rst_n),
    .cfg_req      (cfg_req),
    .cfg_ack      (cfg_ack),
    .need_config  (need_config),
    .held_cfg     (held_cfg),
    .snapshot_req (snapshot_req),
    .snapshot_ack (snapshot_ack),
    .status_index (status_index),
    .status_rdata (status_rdata)
  );

  btr_cfg_cdc u_cfg_cdc (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .cfg              (cfg),
    .cfg_valid        (cfg_valid),
    .cfg_load         (),
    .cfg_load_enables (),
    .sf_start         (frame_sf_start),
    .cfg_req          (cfg_req),
    .cfg_ack          (cfg_ack),
    .need_config      (need_config),
    .held_cfg         (held_cfg),
    .snapshot_req     (snapshot_req),
    .snapshot_ack     (snapshot_ack),
    .status_index     (status_index),
    .status_rdata     (status_rdata),
    .ev_start         (4'd0),
    .ev_end           (4'd0),
    .ev_abort         (4'd0),
    .ev_burst_error   (4'd0),
    .ev_decode        (1'b0),
    .ev_desc_drop     (1'b0),
    .noise_floor      (64'd0),
    .round_done       (1'b0),
    .round_cycles     (16'd0),
    .round_candidates (8'd0)
  );

  // The other units are left out: the port handshakes follow cfg_valid, the rest is idle
  logic unused_inputs;

  assign re_ready = cfg_valid;
  assign rd_req_ready = cfg_valid;
  assign rd_rsp_valid = 1'b0;
  assign rd_rsp_data = '0;
  assign rd_rsp_error = 1'b0;
  assign desc_valid = 1'b0;
  assign desc_data = '0;
  assign scan_out = '0;
  assign unused_inputs = ^{cfg, re_valid, re_data, re_carrier, re_symbol, re_first, re_last, rd_req_valid,
                           rd_req_carrier, rd_req_subframe, rd_req_symbol, rd_req_word, desc_ready, frame_sf_num,
                           scan_en, scan_in};

endmodule
