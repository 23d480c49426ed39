// Unit testbench of the blind decoder against vectors from the reference model
module blind_tb #(
  parameter int ACS_UNITS = lundy_pkg::ACS_UNITS
);

  import lundy_pkg::*;

  localparam int MAX_WORDS = 1 << 20;
  localparam int GROUP_TIMEOUT = 40000;

  localparam int FLAG_CLOSE_FIRST = 9;
  localparam int FLAG_MEASURE = 10;
  localparam int FLAG_GROUP_WITH_NEXT = 11;
  localparam int FLAG_RESET_DURING = 12;
  localparam int CARRIER_PRESENT = 20;
  localparam int CARRIER_STALE_FIRST = 21;
  localparam int SUM_WORDS = 18;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  cfg_t        cfg;
  logic        sb_wr_valid = 1'b0;
  logic [1:0]  sb_wr_carrier = '0;
  logic [7:0]  sb_wr_addr = '0;
  logic [31:0] sb_wr_data = '0;
  logic        dm_done_valid = 1'b0;
  logic [1:0]  dm_done_carrier = '0;
  logic [3:0]  dm_done_subframe = '0;
  logic        dm_done_half = 1'b0;
  logic        dm_done_ok = 1'b0;
  logic [4:0]  dm_done_cces = '0;
  logic        close_valid = 1'b0;
  logic [3:0]  close_subframe = '0;
  logic        close_half = 1'b0;
  logic [3:0]  close_mask = '0;
  logic [3:0]  sb_free;
  logic        res_valid;
  logic [1:0]  res_carrier;
  logic [3:0]  res_subframe;
  logic        res_half;
  logic        res_found;
  logic [14:0] res_payload;
  logic        round_done;
  logic [15:0] round_cycles;
  logic [7:0]  round_candidates;

  always #0.5 clk = !clk;

  btr_blind #(
    .ACS_UNITS (ACS_UNITS)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_enable      (1'b0),
    .cfg              (cfg),
    .sb_wr_valid      (sb_wr_valid),
    .sb_wr_carrier    (sb_wr_carrier),
    .sb_wr_addr       (sb_wr_addr),
    .sb_wr_data       (sb_wr_data),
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
    .sb_free          (sb_free),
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

  // Vectors
  logic [31:0] vectors [MAX_WORDS];
  int          pointer = 0;

  function automatic logic [31:0] take();
    take = vectors[pointer];
    pointer++;
  endfunction

  typedef struct {
    logic [31:0] flags;
    logic [15:0] rnti;
    logic [31:0] carrier_word [4];
    logic [31:0] soft_words [4][144];
    logic [15:0] expected [4];
  } case_t;

  typedef struct {
    logic [3:0] subframe;
    logic       half;
    logic [3:0] mask;
    logic [3:0] out;
  } round_close_t;

  // Checking state
  logic [15:0] expected_result [int];
  logic [31:0] expected_verdict [2][$];
  logic [557:0] expected_sums [2][$];
  logic [5:0]   expected_best [2][$];
  longint      cycle = 0;
  int          errors = 0;
  int          results_checked = 0;
  int          results_found = 0;
  int          verdicts_checked = 0;
  int          sums_checked = 0;
  int          searches_checked = 0;
  int          carriers_failed = 0;
  longint      dispatch_cycle [$];
  round_close_t round_closes [$];
  int          expected_candidates [$];
  longint      last_round_cycles = 0;
  int          rounds_checked = 0;
  int          rounds_ended = 0;
  int          resets_checked = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Results
  always @(posedge clk) begin
    if (rst_n && res_valid) begin
      int key;
      key = {res_subframe, res_half, res_carrier};
      if (!expected_result.exists(key)) begin
        $display("BENCH FAIL unexpected result carrier %0d subframe %0d half %0d", res_carrier, res_subframe, res_half);
        errors++;
      end else begin
        if ({res_found, res_payload} != expected_result[key][15:0]
            || (!res_found && res_payload != '0)) begin
          $display("BENCH FAIL result carrier %0d subframe %0d half %0d: found %0d payload %04h, model %0d %04h",
                   res_carrier, res_subframe, res_half, res_found, res_payload,
                   expected_result[key][15], expected_result[key][14:0]);
          errors++;
        end
        results_checked++;
        if (res_found) begin
          results_found++;
        end
        expected_result.delete(key);
      end
    end
  end

  // Candidate verdicts: decoded bits and CRC verdict of every candidate, in engine order
  for (genvar engine = 0; engine < 2; engine++) begin : g_verdict
    always @(posedge clk) begin
      if (rst_n && dut.verdict_valid[engine]) begin
        if (expected_verdict[engine].size() == 0) begin
          $display("BENCH FAIL engine %0d: verdict without a candidate in the model", engine);
          errors++;
        end else begin
          logic [31:0] model;
          model = expected_verdict[engine].pop_front();
          if ({dut.verdict_pass[engine], dut.verdict_bits[engine]} != model) begin
            $display("BENCH FAIL engine %0d verdict: pass %0d bits %08h, model %0d %08h", engine,
                     dut.verdict_pass[engine], dut.verdict_bits[engine], model[31], model[30:0]);
            errors++;
          end
          verdicts_checked++;
        end
      end
    end
  end

  // Descrambled, de-rate-matched soft sums of every candidate as they enter the trellis
  task automatic check_sums(input int engine, input logic [557:0] sums);
    if (expected_sums[engine].size() == 0) begin
      $display("BENCH FAIL engine %0d: soft sums without a candidate in the model", engine);
      errors++;
    end else begin
      logic [557:0] model;
      model = expected_sums[engine].pop_front();
      if (sums != model) begin
        $display("BENCH FAIL engine %0d soft sums differ from the model", engine);
        errors++;
      end
      sums_checked++;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && dut.u_engine_0.transfer) begin
      check_sums(0, dut.u_engine_0.sums);
    end
    if (rst_n && dut.u_engine_1.transfer) begin
      check_sums(1, dut.u_engine_1.sums);
    end
  end

  // State the traceback of every candidate starts from, after the last pass
  for (genvar engine = 0; engine < 2; engine++) begin : g_search
    logic       search_done;
    logic [5:0] best_state;

    if (engine == 0) begin : g_engine_0
      assign search_done = dut.u_engine_0.search_done;
      assign best_state = dut.u_engine_0.best_state;
    end else begin : g_engine_1
      assign search_done = dut.u_engine_1.search_done;
      assign best_state = dut.u_engine_1.best_state;
    end

    always @(posedge clk) begin
      if (rst_n && search_done) begin
        if (expected_best[engine].size() == 0) begin
          $display("BENCH FAIL engine %0d: best-state search without a candidate in the model", engine);
          errors++;
        end else begin
          logic [5:0] model;
          model = expected_best[engine].pop_front();
          if (best_state != model) begin
            $display("BENCH FAIL engine %0d best state %0d, model %0d", engine, best_state, model);
            errors++;
          end
          searches_checked++;
        end
      end
    end
  end

  // Round figures against the bench's own count, from the dispatch edge to the last result
  always @(posedge clk) begin
    if (rst_n && dut.u_scheduler.dispatch) begin
      dispatch_cycle.push_back(cycle);
    end
    if (rst_n && round_done) begin
      longint measured;
      int     candidates;
      if (dispatch_cycle.size() == 0 || expected_candidates.size() == 0) begin
        $display("BENCH FAIL round_done without a dispatched close");
        errors++;
      end else begin
        measured = cycle - dispatch_cycle.pop_front();
        candidates = expected_candidates.pop_front();
        if (longint'(round_cycles) != measured || int'(round_candidates) != candidates) begin
          $display("BENCH FAIL round: %0d cycles %0d candidates, bench %0d cycles %0d candidates",
                   round_cycles, round_candidates, measured, candidates);
          errors++;
        end
        last_round_cycles = measured;
        rounds_checked++;
      end
    end
  end

  // A round runs to its last result: at round_done every carrier of the close has its result, the last
  // one at this edge
  always @(negedge clk) begin
    logic completed_now;
    completed_now = 1'b0;
    if (rst_n && res_valid) begin
      for (int k = 0; k < round_closes.size(); k++) begin
        if (round_closes[k].subframe == res_subframe && round_closes[k].half == res_half
            && round_closes[k].mask[res_carrier] && !round_closes[k].out[res_carrier]) begin
          round_closes[k].out[res_carrier] = 1'b1;
          completed_now = (k == 0) && (round_closes[k].out == round_closes[k].mask);
          break;
        end
      end
    end
    if (rst_n && round_done && round_closes.size() != 0) begin
      round_close_t head;
      head = round_closes.pop_front();
      if (head.out != head.mask) begin
        $display("BENCH FAIL round of subframe %0d half %0d ended with results of carriers %b of %b",
                 head.subframe, head.half, head.out, head.mask);
        errors++;
      end else if (head.mask != '0 && !completed_now) begin
        $display("BENCH FAIL round of subframe %0d half %0d ended after its last result", head.subframe, head.half);
        errors++;
      end
      rounds_ended++;
    end
  end

  // Reading a case
  task automatic read_case(output case_t item);
    int count;
    item.flags = take();
    item.rnti = take();
    for (int carrier = 0; carrier < 4; carrier++) begin
      item.carrier_word[carrier] = take();
    end
    for (int carrier = 0; carrier < 4; carrier++) begin
      if (item.carrier_word[carrier][CARRIER_PRESENT]) begin
        for (int word = 0; word < 144; word++) begin
          item.soft_words[carrier][word] = take();
        end
      end
    end
    for (int carrier = 0; carrier < 4; carrier++) begin
      item.expected[carrier] = take();
    end
    for (int engine = 0; engine < 2; engine++) begin
      count = take();
      for (int k = 0; k < count; k++) begin
        logic [SUM_WORDS*32-1:0] sums;
        expected_verdict[engine].push_back(take());
        for (int word = 0; word < SUM_WORDS; word++) begin
          sums[32 * word +: 32] = take();
        end
        expected_sums[engine].push_back(sums[557:0]);
        expected_best[engine].push_back(6'(take()));
      end
    end
  endtask

  task automatic apply_config(input case_t item);
    cfg.rnti = item.rnti;
    for (int carrier = 0; carrier < 4; carrier++) begin
      if (item.carrier_word[carrier][CARRIER_PRESENT]) begin
        cfg.carrier[carrier].cell_id = item.carrier_word[carrier][8:0];
        cfg.carrier[carrier].enable = 1'b1;
      end
    end
  endtask

  task automatic send_close(input case_t item);
    int candidates;
    candidates = 0;
    for (int carrier = 0; carrier < 4; carrier++) begin
      logic [31:0] word;
      word = item.carrier_word[carrier];
      if (item.flags[carrier] && word[14]) begin
        candidates += int'(word[13:9] >= 4) + 2 * int'(word[13:9] >= 8) + int'(word[13:9] >= 12)
                    + 2 * int'(word[13:9] >= 16);
      end
    end
    expected_candidates.push_back(candidates);
    round_closes.push_back('{subframe: item.flags[7:4], half: item.flags[8], mask: item.flags[3:0], out: '0});
    @(negedge clk);
    close_valid = 1'b1;
    close_mask = item.flags[3:0];
    close_subframe = item.flags[7:4];
    close_half = item.flags[8];
    @(negedge clk);
    close_valid = 1'b0;
    for (int carrier = 0; carrier < 4; carrier++) begin
      if (item.flags[carrier]) begin
        expected_result[{item.flags[7:4], item.flags[8], 2'(carrier)}] = item.expected[carrier];
      end
    end
  endtask

  task automatic send_done(input int carrier, input logic [3:0] subframe, input logic half, input logic ok,
                           input logic [4:0] cces);
    @(negedge clk);
    dm_done_valid = 1'b1;
    dm_done_carrier = 2'(carrier);
    dm_done_subframe = subframe;
    dm_done_half = half;
    dm_done_ok = ok;
    dm_done_cces = cces;
    @(negedge clk);
    dm_done_valid = 1'b0;
  endtask

  task automatic wait_free(input int carrier, input logic level);
    int waited;
    waited = 0;
    while (sb_free[carrier] != level) begin
      @(negedge clk);
      waited++;
      if (waited > GROUP_TIMEOUT) begin
        $display("BENCH FAIL time-out waiting for sb_free[%0d] = %0d", carrier, level);
        $finish;
      end
    end
  endtask

  task automatic fill_carrier(input case_t item, input int carrier);
    logic [31:0] word;
    word = item.carrier_word[carrier];
    if (word[CARRIER_STALE_FIRST]) begin
      // A done for another subframe: released without a result while this close waits
      send_done(carrier, 4'((word[18:15] + 1) % 10), word[19], 1'b1, 5'd16);
      wait_free(carrier, 1'b0);
      wait_free(carrier, 1'b1);
    end
    wait_free(carrier, 1'b1);
    for (int address = 0; address < 144; address++) begin
      @(negedge clk);
      if (!sb_free[carrier]) begin
        $display("BENCH FAIL sb_free[%0d] fell while the buffer was written", carrier);
        errors++;
      end
      sb_wr_valid = 1'b1;
      sb_wr_carrier = 2'(carrier);
      sb_wr_addr = 8'(address);
      sb_wr_data = item.soft_words[carrier][address];
    end
    @(negedge clk);
    sb_wr_valid = 1'b0;
    send_done(carrier, word[18:15], word[19], word[14], word[13:9]);
  endtask

  task automatic fill_case(input case_t item);
    for (int carrier = 0; carrier < 4; carrier++) begin
      if (item.carrier_word[carrier][CARRIER_PRESENT]) begin
        fill_carrier(item, carrier);
      end
    end
  endtask

  task automatic wait_results();
    int waited;
    waited = 0;
    while (expected_result.size() != 0 || expected_verdict[0].size() != 0 || expected_verdict[1].size() != 0
           || expected_sums[0].size() != 0 || expected_sums[1].size() != 0 || expected_candidates.size() != 0
           || expected_best[0].size() != 0 || expected_best[1].size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > GROUP_TIMEOUT) begin
        $display("BENCH FAIL time-out: %0d results, %0d + %0d verdicts and %0d rounds outstanding",
                 expected_result.size(), expected_verdict[0].size(), expected_verdict[1].size(),
                 expected_candidates.size());
        $finish;
      end
    end
    repeat (4) @(negedge clk);
  endtask

  // Reset in the middle of a round: nothing is reported after it, every buffer is free again
  task automatic cut_by_reset(input case_t item);
    fill_case(item);
    send_close(item);
    repeat (600) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    expected_result.delete();
    expected_verdict[0].delete();
    expected_verdict[1].delete();
    expected_sums[0].delete();
    expected_sums[1].delete();
    expected_candidates.delete();
    dispatch_cycle.delete();
    round_closes.delete();
    expected_best[0].delete();
    expected_best[1].delete();
    rst_n = 1'b1;
    for (int k = 0; k < 2000; k++) begin
      @(negedge clk);
      if (res_valid || round_done || sb_free != 4'hF || dut.engine_busy != '0) begin
        $display("BENCH FAIL activity or a held buffer after reset");
        errors++;
        break;
      end
    end
    resets_checked++;
  endtask

  initial begin
    string  path;
    int     cases;
    int     measured;
    case_t  first;
    case_t  second;

    cfg = CFG_RESET;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("BENCH FAIL no +vectors=FILE");
      $finish;
    end
    for (int k = 0; k < MAX_WORDS; k++) begin
      vectors[k] = 32'hDEAD_BEEF;
    end
    $readmemh(path, vectors);
    cases = take();
    if (cases <= 0 || cases > 100000) begin
      $display("BENCH FAIL vector file %s unreadable", path);
      $finish;
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    measured = 0;
    for (int index = 0; index < cases; index++) begin
      read_case(first);
      if (first.flags[FLAG_GROUP_WITH_NEXT]) begin
        // Two closes queued, the second one's buffers done first
        read_case(second);
        index++;
        apply_config(first);
        apply_config(second);
        send_close(first);
        send_close(second);
        fill_case(second);
        fill_case(first);
        wait_results();
        continue;
      end

      apply_config(first);
      if (first.flags[FLAG_RESET_DURING]) begin
        cut_by_reset(first);
        continue;
      end
      if (first.flags[FLAG_CLOSE_FIRST]) begin
        send_close(first);
        fill_case(first);
      end else begin
        fill_case(first);
        send_close(first);
      end
      wait_results();
      if (first.flags[FLAG_MEASURE]) begin
        $display("blind_cycles %0d (first dispatch to last result, mask %h, ACS_UNITS %0d, round_candidates %0d)",
                 last_round_cycles, first.flags[3:0], ACS_UNITS, round_candidates);
        if (ACS_UNITS == 64 && last_round_cycles > 2000) begin
          $display("BENCH FAIL 24 candidates took more than 2000 cycles");
          errors++;
        end
        measured++;
      end
    end

    $display("cases %0d, results %0d (%0d found), candidate soft sums %0d, candidate verdicts %0d, best states %0d, rounds %0d (%0d ended at their last result), resets %0d, errors %0d, cycles %0d",
             cases, results_checked, results_found, sums_checked, verdicts_checked, searches_checked, rounds_checked,
             rounds_ended, resets_checked, errors, cycle);
    if (errors == 0 && measured > 1 && resets_checked > 0 && results_checked > 0 && verdicts_checked > 0
        && sums_checked >= verdicts_checked && searches_checked >= verdicts_checked && rounds_ended == rounds_checked) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
