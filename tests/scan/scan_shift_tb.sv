// Shift through every scan chain of the gate netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int WINDOW = 256;

  // Stimulus and ports
  logic        test_clk;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  initial begin
    test_clk = 1'b0;
    forever #5 test_clk = ~test_clk;
  end

  lundy_btr u_dut (
    .test_clk        (test_clk),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .core_rst_n      (1'b1),
    .ahb_hresetn     (1'b1),
    .hclk            (1'b0),
    .pll_ref_clk     (1'b0),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (12'd0),
    .ahb_htrans      (2'd0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd0),
    .ahb_hburst      (3'd0),
    .ahb_hprot       (4'd0),
    .ahb_hmastlock   (1'b0),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (),
    .ahb_hresp       (),
    .ahb_hrdata      (),
    .re_valid        (1'b0),
    .re_first        (1'b0),
    .re_last         (1'b0),
    .re_carrier      (2'd0),
    .re_symbol       (4'd0),
    .re_data         (192'd0),
    .re_ready        (),
    .rd_req_valid    (1'b0),
    .rd_req_carrier  (2'd0),
    .rd_req_subframe (4'd0),
    .rd_req_symbol   (4'd0),
    .rd_req_word     (9'd0),
    .rd_req_ready    (),
    .rd_rsp_valid    (),
    .rd_rsp_data     (),
    .rd_rsp_error    (),
    .desc_valid      (),
    .desc_ready      (1'b1),
    .desc_data       (),
    .frame_sf_start  (1'b0),
    .frame_sf_num    (4'd0),
    .core_clk_out    ()
  );

  // Chain table from the database trace, bits sent and seen
  int          length [CHAINS];
  bit          inverting [CHAINS];
  bit          listed [CHAINS];
  int          extra;
  int          seed;
  bit   [15:0] random_chains;
  int          cycles;
  int          longest;
  bit   [15:0] sent [];
  logic [15:0] seen [];

  task automatic read_table(input string path);
    int    file;
    int    index;
    int    flops;
    int    polarity;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot open %s", path);
      $finish;
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line.substr(0, 0) == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %d %d", index, flops, polarity) != 3 || index < 0 || index >= CHAINS || flops < 1) begin
        $display("SCAN SHIFT FAIL: unreadable line in %s: %s", path, line);
        $finish;
      end
      length[index] = flops;
      inverting[index] = polarity[0];
      listed[index] = 1'b1;
    end
    $fclose(file);
  endtask

  // Delay and polarity at which the last WINDOW bits out match, for the report of a failing chain
  task automatic find_delay(input int chain, output int delay, output bit polarity);
    int          candidate;
    int          same;
    int          opposite;
    logic [15:0] observed;
    bit   [15:0] source;
    delay = 0;
    polarity = 1'b0;
    for (candidate = 1; candidate <= cycles - WINDOW; candidate++) begin
      same = 0;
      opposite = 0;
      for (int cycle = cycles - WINDOW; cycle < cycles; cycle++) begin
        observed = seen[cycle];
        source = sent[cycle - candidate];
        if (observed[chain] === source[chain]) begin
          same++;
        end
        if (observed[chain] === ~source[chain]) begin
          opposite++;
        end
      end
      if (same == WINDOW || opposite == WINDOW) begin
        delay = candidate;
        polarity = opposite == WINDOW;
        return;
      end
    end
  endtask

  initial begin
    string path;
    int    failed;
    int    checked;
    int    unknown;
    int    wrong;
    int    first_wrong;
    int    delay;
    bit    polarity;
    bit    expected;
    string shift;
    logic [15:0] observed;
    bit   [15:0] source;

    // Settings
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN SHIFT FAIL: no +chains table");
      $finish;
    end
    if (!$value$plusargs("extra=%d", extra)) begin
      extra = 512;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    // Chains left out of +random are held low, so that their flops stay quiet
    if (!$value$plusargs("random=%h", random_chains)) begin
      random_chains = '1;
    end
    read_table(path);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (listed[chain] && length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + extra;
    sent = new[cycles];
    seen = new[cycles];

    // Shift: sample scan_out and drive scan_in 1 ns ahead of each rising edge
    scan_in = '0;
    #4;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      seen[cycle] = scan_out;
      sent[cycle] = $random(seed) & random_chains;
      scan_in = sent[cycle];
      #10;
    end

    // Every chain must return its input exactly its length later, at one polarity
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) begin
        $display("chain %0d: missing from the trace, FAIL", chain);
        failed++;
        continue;
      end
      checked = 0;
      unknown = 0;
      wrong = 0;
      first_wrong = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        observed = seen[cycle];
        source = sent[cycle - length[chain]];
        expected = source[chain] ^ inverting[chain];
        checked++;
        if ($isunknown(observed[chain])) begin
          unknown++;
        end else if (observed[chain] !== expected) begin
          wrong++;
        end
        if (observed[chain] !== expected && first_wrong < 0) begin
          first_wrong = cycle - length[chain];
        end
      end
      if (unknown == 0 && wrong == 0) begin
        $display("chain %0d: %0d flops, %0s, %0d %0s bits checked, pass", chain, length[chain],
                 inverting[chain] ? "inverting" : "not inverting", checked, random_chains[chain] ? "random" : "constant");
      end else begin
        failed++;
        delay = 0;
        shift = "input held low";
        if (random_chains[chain]) begin
          find_delay(chain, delay, polarity);
          shift = "no constant delay";
        end
        if (delay) begin
          shift = $sformatf("shifts in %0d cycles, %0s", delay, polarity ? "inverting" : "not inverting");
        end
        $display("chain %0d: %0d flops, %0s, %0d %0s bits checked, %0d unknown, %0d wrong from bit %0d (%0s), FAIL",
                 chain, length[chain], inverting[chain] ? "inverting" : "not inverting", checked,
                 random_chains[chain] ? "random" : "constant", unknown, wrong, first_wrong, shift);
      end
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
