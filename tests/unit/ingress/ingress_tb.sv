// Ingress unit bench: model vectors against btr_ingress, beat for beat
`timescale 1ns/1ps
module ingress_tb;
  import lundy_pkg::*;

  localparam int MAX_ITEMS = 60000;
  localparam int MAX_TRANSFERS = 60000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  cfg_t cfg;
  logic cfg_valid = 1'b0;
  logic cfg_load = 1'b1;
  logic [3:0] cfg_load_enables;

  // Enable copy follows the configuration every cycle
  for (genvar c = 0; c < 4; c++) begin : g_load_enable
    assign cfg_load_enables[c] = cfg.carrier[c].enable;
  end
  logic re_valid = 1'b0;
  logic re_ready;
  logic [191:0] re_data = '0;
  logic [1:0] re_carrier = '0;
  logic [3:0] re_symbol = '0;
  logic re_first = 1'b0;
  logic re_last = 1'b0;
  logic frame_sf_start = 1'b0;
  logic [3:0] frame_sf_num = '0;
  logic ing_valid;
  logic ing_ready = 1'b0;
  logic [1:0] ing_carrier;
  logic [3:0] ing_subframe;
  logic [3:0] ing_symbol;
  logic [8:0] ing_beat;
  logic ing_first;
  logic ing_last;
  logic ing_good;
  logic ing_write;
  logic [127:0] ing_data;
  logic [5:0] ing_exp;
  logic [191:0] ing_raw;
  logic claim_valid;
  logic [1:0] claim_carrier;
  logic [3:0] claim_subframe;
  logic [3:0] claim_symbol;
  logic sf_start;
  logic [3:0] sf_num;
  logic [3:0] burst_error;

  btr_ingress dut (.*);

  always #0.5 clk = ~clk;

  logic [207:0] items [MAX_ITEMS];
  logic [351:0] transfers [MAX_TRANSFERS];
  logic [31:0] header [8];
  string case_dir;
  int item_count;
  int transfer_count;
  int ready_percent;
  int idle_percent;
  int item;
  int transfer;
  int errors_seen [4];
  int failures;
  int cycle;
  int claims;
  logic expect_claim;
  logic [1:0] expect_claim_carrier;
  logic expect_strobe;
  logic [3:0] expect_strobe_num;
  logic [7:0] claim_tags [4][$];

  task automatic fail(string text);
    failures++;
    if (failures < 10) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    end
  endtask

  task automatic check_transfer();
    logic [351:0] want;
    logic [22:0] control;
    logic [22:0] got;
    if (transfer >= transfer_count) begin
      fail("transfer beyond the model's list");
      return;
    end
    want = transfers[transfer];
    control = want[348:326];
    got = {ing_write, ing_good, ing_last, ing_first, ing_beat, ing_symbol, ing_subframe, ing_carrier};
    if (got !== control) begin
      fail($sformatf("transfer %0d control %h, model %h", transfer, got, control));
    end
    if (ing_write && {ing_exp, ing_data, ing_raw} !== want[325:0]) begin
      fail($sformatf("transfer %0d data differs from the model", transfer));
    end
    // Every claim meets one first transfer, which carries the claim's tag
    if (ing_first) begin
      if (claim_tags[ing_carrier].size() == 0) begin
        fail($sformatf("transfer %0d is a first transfer without a claim", transfer));
      end else if (claim_tags[ing_carrier].pop_front() !== {ing_subframe, ing_symbol}) begin
        fail($sformatf("transfer %0d tag %h/%h differs from its claim's", transfer, ing_subframe, ing_symbol));
      end
    end
    transfer++;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("BENCH FAIL no +case");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("idle=%d", idle_percent)) begin
      idle_percent = 10;
    end
    $readmemh({case_dir, "/header.hex"}, header);
    item_count = header[0];
    transfer_count = header[1];
    ready_percent = header[3];
    if (item_count == 0 || item_count > MAX_ITEMS || transfer_count > MAX_TRANSFERS) begin
      $display("BENCH FAIL vectors missing or too large in %s", case_dir);
      $finish;
    end
    $readmemh({case_dir, "/items.hex"}, items, 0, item_count - 1);
    if (transfer_count > 0) begin
      $readmemh({case_dir, "/transfers.hex"}, transfers, 0, transfer_count - 1);
    end
    cfg = CFG_RESET;
    for (int c = 0; c < 4; c++) begin
      cfg.carrier[c].enable = header[2][c];
    end
  end

  // Reset, then a few cycles without configuration
  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    if (re_ready !== 1'b0) begin
      fail("re_ready before cfg_valid");
    end
    cfg_valid = 1'b1;
  end

  // Drive and check at the falling edge
  always @(negedge clk) begin
    cycle++;

    // Claim and strobe one cycle after their port cycle
    if (claim_valid !== expect_claim || (expect_claim && claim_carrier !== expect_claim_carrier)) begin
      fail($sformatf("claim %b/%0d, expected %b/%0d", claim_valid, claim_carrier, expect_claim, expect_claim_carrier));
    end
    if (claim_valid) begin
      claims++;
      claim_tags[claim_carrier].push_back({claim_subframe, claim_symbol});
    end
    if (sf_start !== expect_strobe || (expect_strobe && sf_num !== expect_strobe_num)) begin
      fail("registered strobe");
    end
    for (int c = 0; c < 4; c++) begin
      if (burst_error[c] === 1'b1) begin
        errors_seen[c]++;
      end
    end
    expect_claim = 1'b0;
    expect_strobe = 1'b0;

    // Ring side
    ing_ready = ($urandom_range(99) < ready_percent);
    if (ing_valid && ing_ready) begin
      check_transfer();
    end

    // Port side
    re_valid = 1'b0;
    frame_sf_start = 1'b0;
    re_data = {6{$urandom()}};
    re_first = $urandom_range(1);
    re_last = $urandom_range(1);
    re_carrier = 2'($urandom_range(3));
    re_symbol = 4'($urandom_range(15));
    frame_sf_num = 4'($urandom_range(15));
    if (cfg_valid && item < item_count && $urandom_range(99) >= idle_percent) begin
      logic [207:0] it;
      it = items[item];
      if (it[192]) begin
        re_valid = 1'b1;
        re_data = it[191:0];
        re_first = it[193];
        re_last = it[194];
        re_carrier = it[196:195];
        re_symbol = it[200:197];
        if (re_ready) begin
          frame_sf_start = it[201];
          frame_sf_num = it[205:202];
          expect_claim = it[206];
          expect_claim_carrier = it[196:195];
          expect_strobe = it[201];
          expect_strobe_num = it[205:202];
          item++;
        end
      end else begin
        frame_sf_start = it[201];
        frame_sf_num = it[205:202];
        expect_strobe = it[201];
        expect_strobe_num = it[205:202];
        item++;
      end
    end
  end

  // End of the run
  initial begin
    wait (item == item_count && item_count != 0);
    repeat (200) @(negedge clk);
    if (transfer != transfer_count) begin
      fail($sformatf("%0d of %0d transfers seen", transfer, transfer_count));
    end
    for (int c = 0; c < 4; c++) begin
      if (errors_seen[c] != int'(header[4 + c])) begin
        fail($sformatf("carrier %0d: %0d burst errors, model %0d", c, errors_seen[c], header[4 + c]));
      end
    end
    $display("items %0d transfers %0d claims %0d errors %0d %0d %0d %0d cycles %0d", item_count, transfer,
             claims, errors_seen[0], errors_seen[1], errors_seen[2], errors_seen[3], cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2000000);
    $display("BENCH FAIL watchdog at item %0d transfer %0d", item, transfer);
    $finish;
  end

endmodule
