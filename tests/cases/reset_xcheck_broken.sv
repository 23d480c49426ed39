// Negative case for the reset check: re_ready comes from a flop that no reset reaches
module reset_xcheck_broken (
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

  logic ready_q;
  logic unused_inputs;

  assign core_clk_out = hclk;

  // The fault: no reset term
  always_ff @(posedge hclk) begin
    ready_q <= ready_q | re_valid;
  end

  assign re_ready = ready_q;
  assign rd_req_ready = core_rst_n;
  assign rd_rsp_valid = 1'b0;
  assign rd_rsp_data = '0;
  assign rd_rsp_error = 1'b0;
  assign desc_valid = 1'b0;
  assign desc_data = '0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;
  assign ahb_hrdata = '0;
  assign scan_out = '0;
  assign unused_inputs = ^{re_data, re_carrier, re_symbol, re_first, re_last, rd_req_valid, rd_req_carrier,
                           rd_req_subframe, rd_req_symbol, rd_req_word, desc_ready, frame_sf_start, frame_sf_num,
                           ahb_hresetn, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hburst, ahb_hprot,
                           ahb_hmastlock, ahb_hwdata, ahb_hready, pll_ref_clk, test_clk, test_mode, scan_en, scan_in};

endmodule
