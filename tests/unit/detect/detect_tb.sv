// Detector unit bench: model vectors against btr_detect, result for result
`timescale 1ns/1ps
module detect_tb;
  import lundy_pkg::*;

  localparam int MAX_ITEMS = 100000;
  localparam int MAX_RESULTS = 400;
  localparam int LATENCY_LIMIT = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_enable = 1'b0;
  cfg_t cfg;
  logic ing_valid = 1'b0;
  logic ing_ready = 1'b0;
  logic [1:0] ing_carrier = '0;
  logic [3:0] ing_subframe = '0;
  logic [3:0] ing_symbol = '0;
  logic [8:0] ing_beat = '0;
  logic ing_first = 1'b0;
  logic ing_last = 1'b0;
  logic ing_good = 1'b0;
  logic [191:0] ing_raw = '0;
  logic [3:0] tracker_busy = '0;
  logic taken_idle = 1'b0;
  logic trk_floor = 1'b0;
  logic det_valid;
  logic [1:0] det_carrier;
  logic [3:0] det_subframe;
  logic [3:0] det_symbol;
  logic det_step;
  logic [63:0] noise_floor;

  btr_detect dut (.*);

  always #0.5 clk = ~clk;

  // Tracker's floor decision through its input and decision registers: an idle carrier without a start
  always @(posedge clk) begin
    taken_idle <= det_valid === 1'b1 && !tracker_busy[det_carrier] && !det_step;
    trk_floor <= taken_idle;
  end

  logic [223:0] items [MAX_ITEMS];
  logic [68:0] results [MAX_RESULTS];
  int floor_due [4];
  logic [27:0] floor_want [4];
  logic [31:0] header [16];
  string case_dir;
  int item_count;
  int result_count [4];
  int result_base [4];
  int result_index [4];
  int item;
  int failures;
  int cycle;
  int gap;
  int starts;
  int open_cycles;
  int last_end [4];
  int worst_latency;
  int best_latency = 1000000;
  int valid_percent;
  int ready_percent;

  task automatic fail(string text);
    failures++;
    if (failures < 10) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    end
  endtask

  initial begin
    int seed;
    int total;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("BENCH FAIL no +case");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("valid=%d", valid_percent)) begin
      valid_percent = 90;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 85;
    end
    $readmemh({case_dir, "/header.hex"}, header);
    item_count = header[0];
    total = 0;
    for (int c = 0; c < 4; c++) begin
      result_count[c] = header[1 + c];
      result_base[c] = total;
      total += result_count[c];
      last_end[c] = -1;
      floor_due[c] = -1;
    end
    if (item_count == 0 || item_count > MAX_ITEMS || total > MAX_RESULTS) begin
      $display("BENCH FAIL vectors missing or too large in %s", case_dir);
      $finish;
    end
    $readmemh({case_dir, "/items.hex"}, items, 0, item_count - 1);
    if (total > 0) begin
      $readmemh({case_dir, "/results.hex"}, results, 0, total - 1);
    end
    cfg = CFG_RESET;
    for (int c = 0; c < 4; c++) begin
      cfg.carrier[c].enable = 1'b1;
      cfg.carrier[c].cell_id = 9'(header[5 + c]);
    end
    cfg.threshold = 8'(header[9]);
    cfg.noise_shift = 3'(header[10]);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  end

  // Result check
  task automatic check_result();
    int c;
    logic [68:0] want;
    c = int'(det_carrier);
    if (result_index[c] >= result_count[c]) begin
      fail($sformatf("carrier %0d: result beyond the model's list", c));
      return;
    end
    want = results[result_base[c] + result_index[c]];
    if (det_subframe !== want[3:0] || det_symbol !== want[7:4] || det_step !== want[8]) begin
      fail($sformatf("carrier %0d result %0d: subframe %0d symbol %0d step %b, model %0d %0d %b", c,
                     result_index[c], det_subframe, det_symbol, det_step, want[3:0], want[7:4], want[8]));
    end
    if (dut.held[c] !== want[68:44]) begin
      fail($sformatf("carrier %0d result %0d: metric %h, model %h", c, result_index[c], dut.held[c], want[68:44]));
    end
    floor_due[c] = cycle + 3;
    floor_want[c] = want[43:16];
    if (last_end[c] < 0 || cycle - last_end[c] > LATENCY_LIMIT) begin
      fail($sformatf("carrier %0d result %0d: %0d cycles after its burst", c, result_index[c], cycle - last_end[c]));
    end
    if (cycle - last_end[c] > worst_latency) begin
      worst_latency = cycle - last_end[c];
    end
    if (cycle - last_end[c] < best_latency) begin
      best_latency = cycle - last_end[c];
    end
    starts += int'(det_step && !tracker_busy[c]);
    if (int'(det_step && !tracker_busy[c]) != int'(want[9])) begin
      fail($sformatf("carrier %0d result %0d: start %b, model %b", c, result_index[c], det_step && !tracker_busy[c],
                     want[9]));
    end
    result_index[c]++;
  endtask

  // The floor is written once the tracker's decision is back
  task automatic check_floor(int c);
    if (dut.u_result.floor[c] !== floor_want[c] || noise_floor[16*c +: 16] !== floor_want[c][27:12]) begin
      fail($sformatf("carrier %0d result %0d: floor %h, model %h", c, result_index[c] - 1, dut.u_result.floor[c],
                     floor_want[c]));
    end
  endtask

  // Drive and check at the falling edge
  always @(negedge clk) begin
    logic [223:0] it;
    cycle++;
    if (dut.datapath_enable) begin
      open_cycles++;
    end
    if (det_valid === 1'b1) begin
      check_result();
    end
    for (int c = 0; c < 4; c++) begin
      if (floor_due[c] == cycle) begin
        check_floor(c);
      end
    end

    ing_ready = ($urandom_range(99) < ready_percent);
    ing_valid = 1'b0;
    ing_raw = {6{$urandom()}};
    ing_carrier = 2'($urandom_range(3));
    ing_subframe = 4'($urandom_range(9));
    ing_symbol = 4'($urandom_range(1)) * 4'd7;
    ing_beat = 9'($urandom_range(299));
    ing_first = $urandom_range(1);
    ing_last = $urandom_range(1);
    ing_good = $urandom_range(1);

    if (rst_n && item < item_count) begin
      it = items[item];
      if (it[193:192] == 2'd1) begin
        if (gap == 0) begin
          gap = int'(it[223:194]);
        end
        gap--;
        if (gap == 0) begin
          item++;
        end
      end else if (it[193:192] == 2'd2) begin
        for (int c = 0; c < 4; c++) begin
          cfg.carrier[c].enable = it[194 + c];
          cfg.carrier[c].cell_id = it[9*c +: 9];
        end
        item++;
      end else if ($urandom_range(99) < valid_percent) begin
        ing_valid = 1'b1;
        ing_raw = it[191:0];
        ing_carrier = it[195:194];
        ing_subframe = it[199:196];
        ing_symbol = it[203:200];
        ing_beat = it[212:204];
        ing_first = it[213];
        ing_last = it[214];
        ing_good = it[215];
        if (ing_ready) begin
          if (it[214] && it[215]) begin
            tracker_busy[it[195:194]] = it[216];
            if (it[203:200] == 4'd0 || it[203:200] == 4'd7) begin
              last_end[it[195:194]] = cycle;
            end
          end
          item++;
        end
      end
    end
  end

  // End of the run
  initial begin
    wait (item == item_count && item_count != 0);
    repeat (600) @(negedge clk);
    for (int c = 0; c < 4; c++) begin
      if (result_index[c] != result_count[c]) begin
        fail($sformatf("carrier %0d: %0d of %0d results", c, result_index[c], result_count[c]));
      end
    end
    if (dut.datapath_enable !== 1'b0) begin
      fail("datapath clock still enabled when idle");
    end
    $display("items %0d results %0d %0d %0d %0d starts %0d latency %0d to %0d clock open %0d of %0d cycles",
             item_count, result_index[0], result_index[1], result_index[2], result_index[3], starts,
             best_latency, worst_latency, open_cycles, cycle);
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
    $display("BENCH FAIL watchdog at item %0d", item);
    $finish;
  end

endmodule
