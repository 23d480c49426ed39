// Four-state reset check of the block ports: no control output is unknown once reset has acted
`timescale 1ns/1ps

`ifndef XCHECK_TOP
`define XCHECK_TOP lundy_btr
`endif

module reset_xcheck_tb;

  // Port inputs, all known from time 0 except what reset must clear inside
  logic         re_valid = 1'b0;
  logic [191:0] re_data = '0;
  logic [1:0]   re_carrier = '0;
  logic [3:0]   re_symbol = '0;
  logic         re_first = 1'b0;
  logic         re_last = 1'b0;
  logic         rd_req_valid = 1'b0;
  logic [1:0]   rd_req_carrier = '0;
  logic [3:0]   rd_req_subframe = '0;
  logic [3:0]   rd_req_symbol = '0;
  logic [8:0]   rd_req_word = '0;
  logic         desc_ready = 1'b1;
  logic         frame_sf_start = 1'b0;
  logic [3:0]   frame_sf_num = '0;
  logic         ahb_hresetn = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic         ahb_hmastlock = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic         hclk = 1'b0;
  logic         pll_ref_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         test_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;

  // Port outputs
  logic         re_ready;
  logic         rd_req_ready;
  logic         rd_rsp_valid;
  logic [127:0] rd_rsp_data;
  logic         rd_rsp_error;
  logic         desc_valid;
  logic [31:0]  desc_data;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         core_clk_out;
  logic [15:0]  scan_out;
  logic         ahb_hready;

  assign ahb_hready = ahb_hreadyout;

  always #1.25 hclk = ~hclk;
  always #26.0415 pll_ref_clk = ~pll_ref_clk;
  always #5 test_clk = ~test_clk;

  `XCHECK_TOP dut (
    .re_valid        (re_valid),
    .re_ready        (re_ready),
    .re_data         (re_data),
    .re_carrier      (re_carrier),
    .re_symbol       (re_symbol),
    .re_first        (re_first),
    .re_last         (re_last),
    .rd_req_valid    (rd_req_valid),
    .rd_req_ready    (rd_req_ready),
    .rd_req_carrier  (rd_req_carrier),
    .rd_req_subframe (rd_req_subframe),
    .rd_req_symbol   (rd_req_symbol),
    .rd_req_word     (rd_req_word),
    .rd_rsp_valid    (rd_rsp_valid),
    .rd_rsp_data     (rd_rsp_data),
    .rd_rsp_error    (rd_rsp_error),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .frame_sf_start  (frame_sf_start),
    .frame_sf_num    (frame_sf_num),
    .ahb_hresetn     (ahb_hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hmastlock   (ahb_hmastlock),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .hclk            (hclk),
    .pll_ref_clk     (pll_ref_clk),
    .core_clk_out    (core_clk_out),
    .core_rst_n      (core_rst_n),
    .test_clk        (test_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Checks start once reset has had time to act: a few hclk edges for the bus outputs,
  // and 20 ns of running core clock after lock for the core outputs
  int  failures = 0;
  bit  bus_check = 1'b0;
  bit  core_check = 1'b0;
  int  core_edges = 0;

  bit  reported [8];

  task automatic check(int id, string name, logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      failures++;
      if (!reported[id]) begin
        reported[id] = 1'b1;
        $display("XCHECK FAIL %s is %b at %0.1f ns", name, value, $realtime);
      end
    end
  endtask

  initial begin
    #10;
    bus_check = 1'b1;
  end

  always @(posedge core_clk_out) begin
    core_edges++;
  end

  initial begin
    wait (core_edges > 0);
    #20;
    core_check = 1'b1;
  end

  always #0.5 begin
    if (bus_check) begin
      check(0, "ahb_hreadyout", ahb_hreadyout);
      check(1, "ahb_hresp", ahb_hresp);
    end
    if (core_check) begin
      check(2, "core_clk_out", core_clk_out);
      check(3, "re_ready", re_ready);
      check(4, "rd_req_ready", rd_req_ready);
      check(5, "rd_rsp_valid", rd_rsp_valid);
      check(6, "rd_rsp_error", rd_rsp_error);
      check(7, "desc_valid", desc_valid);
    end
  end

  // One AHB transfer after both resets end
  task automatic ahb_read(logic [11:0] address);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge hclk);
    end
  endtask

  // Reset sequence, hclk domain first unless +order=core_first
  string order;

  initial begin
    if (!$value$plusargs("order=%s", order)) begin
      order = "hclk_first";
    end
    #1000;
    @(negedge hclk);
    if (order == "core_first") begin
      core_rst_n = 1'b1;
    end else begin
      ahb_hresetn = 1'b1;
    end
    #200;
    @(negedge hclk);
    if (order == "core_first") begin
      ahb_hresetn = 1'b1;
    end else begin
      core_rst_n = 1'b1;
    end
    #100;
    ahb_read(12'h000);
    ahb_read(12'h00C);
    #2000;
    if (core_edges < 100) begin
      failures++;
      $display("XCHECK FAIL core_clk_out gave %0d rising edges", core_edges);
    end
    if (failures == 0) begin
      $display("XCHECK PASS order=%s", order);
    end else begin
      $display("XCHECK FAIL order=%s, %0d unknown samples", order, failures);
    end
    $finish;
  end

endmodule
