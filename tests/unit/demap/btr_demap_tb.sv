// Unit bench of the control demapper against model vectors
`timescale 1ns/1ps
module btr_demap_tb;
  import lundy_pkg::*;

  localparam int WORDS = 319;
  localparam int SYMBOLS = 3;
  localparam int ROUND_LIMIT = 80000;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic         rst_n;
  cfg_t         cfg;
  logic         job_valid;
  logic         job_ready;
  logic [1:0]   job_carrier;
  logic [3:0]   job_subframe;
  logic [3:0]   job_symbol;
  logic         slot_done_valid;
  logic [1:0]   slot_done_carrier;
  logic [3:0]   slot_done_subframe;
  logic [3:0]   slot_done_symbol;
  logic         sf_start;
  logic [3:0]   sf_num;
  logic [3:0]   sb_free;
  logic         dm_rd_valid;
  logic         dm_rd_ready;
  logic [1:0]   dm_rd_carrier;
  logic [3:0]   dm_rd_subframe;
  logic [3:0]   dm_rd_symbol;
  logic [8:0]   dm_rd_word;
  logic         dm_rsp_valid;
  logic [127:0] dm_rsp_data;
  logic         dm_rsp_error;
  logic         sb_wr_valid;
  logic [1:0]   sb_wr_carrier;
  logic [7:0]   sb_wr_addr;
  logic [31:0]  sb_wr_data;
  logic         dm_done_valid;
  logic [1:0]   dm_done_carrier;
  logic [3:0]   dm_done_subframe;
  logic         dm_done_half;
  logic         dm_done_ok;
  logic [4:0]   dm_done_cces;

  btr_demap dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_enable        (1'b0),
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
    .claim_valid        (1'b0),
    .claim_carrier      (2'd0),
    .claim_subframe     (4'd0),
    .claim_symbol       (4'd0),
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

  // Vectors of the current round
  string        vector_dir;
  logic [127:0] ring [4*SYMBOLS*WORDS];
  logic [32:0]  expect_soft [4*144];

  int   has_job [4];
  int   job_l0 [4];
  int   job_cell [4];
  int   job_two [4];
  int   job_ng [4];
  int   job_arrive [4];
  int   job_error_read [4];
  int   job_ok [4];
  int   job_length [4];
  int   job_cces [4];
  int   job_early [4];
  int   subframe;

  // Progress of the current round
  int   readable [4][SYMBOLS];
  int   reads [4];
  int   written [4][144];
  int   done_seen [4];
  int   strobe_sent;
  longint now;
  longint ready_time [4];
  longint late_delay [4];
  longint late_start [4];
  int     strobe_before_done [4];
  longint pdcch_grant [4];
  longint done_time [4];
  int   errors;
  int   stall_mode;
  int   swap_order;
  int   verbose;

  // Results
  longint engine_issue_cycles;
  longint stall_empty;
  longint stall_estimate;
  longint stall_next;
  longint stall_setup;
  longint pdcch_phase_cycles;
  int   jobs_checked;
  int   words_checked;
  int   jobs_ok;
  int   jobs_failed;
  int   jobs_cut_running;
  longint worst_l3_single;
  longint worst_any;

  task automatic fail(input string message);
    errors++;
    $display("ERROR t=%0d: %s", now, message);
  endtask

  always @(posedge clk) begin
    now <= now + 1;
    if (dut.grant_any && dut.job_state[dut.grant_carrier] == 3'd2) begin
      pdcch_grant[dut.grant_carrier] <= now;
    end
    if (dut.run && !dut.run_pcfich) begin
      pdcch_phase_cycles <= pdcch_phase_cycles + 1;
      if (dut.u_datapath.u_engine.issue) begin
        engine_issue_cycles <= engine_issue_cycles + 1;
      end else if (dut.u_datapath.u_sequencer.state != 4'd8 && dut.u_datapath.u_sequencer.state != 4'd9) begin
        stall_setup <= stall_setup + 1;
      end else if (!dut.u_datapath.u_engine.head_valid) begin
        stall_empty <= stall_empty + 1;
      end else if (!dut.u_datapath.u_engine.estimate_valid) begin
        stall_estimate <= stall_estimate + 1;
      end else if (!dut.u_datapath.u_engine.drop) begin
        stall_next <= stall_next + 1;
      end
    end
  end

  // Ring stand-in: random ready, in-order responses after 2..10 cycles
  typedef struct {
    longint       due;
    logic [127:0] data;
    logic         error;
  } response_t;

  response_t responses [$];
  longint    last_due;

  always @(negedge clk) begin
    if (!rst_n) begin
      dm_rd_ready = 1'b0;
      dm_rsp_valid = 1'b0;
      dm_rsp_data = '0;
      dm_rsp_error = 1'b0;
      responses.delete();
      last_due = 0;
    end else begin
      response_t item;

      // Ready with stalls, seen by the DUT at the next rising edge
      case (stall_mode)
        0: dm_rd_ready = 1'b1;
        1: dm_rd_ready = $urandom_range(0, 99) < 60;
        default: dm_rd_ready = ($urandom_range(0, 99) < 85) && ((now % 64) > 12);
      endcase

      // Request accepted at the next rising edge
      if (dm_rd_valid && dm_rd_ready) begin
        int c;
        int offset;
        int bad;
        c = int'(dm_rd_carrier);
        offset = int'(dm_rd_symbol) - job_l0[c];
        bad = 0;
        if (has_job[c] == 0 || done_seen[c] != 0) begin
          fail($sformatf("read for carrier %0d without a job", c));
        end
        if (int'(dm_rd_subframe) != subframe) begin
          fail($sformatf("read of subframe %0d, expected %0d", dm_rd_subframe, subframe));
        end
        if (offset < 0 || offset >= SYMBOLS) begin
          fail($sformatf("read of symbol %0d outside the control region", dm_rd_symbol));
          offset = 0;
          bad = 1;
        end else if (job_ok[c] != 0 && offset >= job_length[c]) begin
          fail($sformatf("read of symbol %0d beyond L=%0d", dm_rd_symbol, job_length[c]));
        end
        if (int'(dm_rd_word) >= WORDS) begin
          fail($sformatf("read of word %0d", dm_rd_word));
          bad = 1;
        end
        if (readable[c][offset] == 0) begin
          bad = 1;
        end
        if (reads[c] == job_error_read[c]) begin
          bad = 1;
        end
        reads[c]++;
        item.due = now + 2 + longint'($urandom_range(0, 8));
        if (item.due <= last_due) begin
          item.due = last_due + 1;
        end
        last_due = item.due;
        item.error = bad != 0;
        item.data = bad != 0 ? '0 : ring[(c*SYMBOLS + offset)*WORDS + int'(dm_rd_word)];
        responses.push_back(item);
      end

      // Response in order, no backpressure
      if (responses.size() > 0 && responses[0].due <= now) begin
        item = responses.pop_front();
        dm_rsp_valid = 1'b1;
        dm_rsp_data = item.data;
        dm_rsp_error = item.error;
      end else begin
        dm_rsp_valid = 1'b0;
        dm_rsp_data = '0;
        dm_rsp_error = 1'b0;
      end
    end
  end

  // Soft-buffer writes and results, sampled between edges
  always @(negedge clk) begin
    if (rst_n && sb_wr_valid) begin
      int c;
      int q;
      c = int'(sb_wr_carrier);
      q = int'(sb_wr_addr);
      if (!sb_free[c]) begin
        fail($sformatf("soft-buffer write to carrier %0d while not free", c));
      end
      if (has_job[c] == 0 || done_seen[c] != 0) begin
        fail($sformatf("soft-buffer write to carrier %0d without a job", c));
      end else if (q >= 144) begin
        fail($sformatf("soft-buffer write to %0d", q));
      end else if (job_ok[c] != 0) begin
        if (!expect_soft[c*144 + q][32]) begin
          fail($sformatf("carrier %0d quadruplet %0d written, not expected", c, q));
        end else if (expect_soft[c*144 + q][31:0] != sb_wr_data) begin
          fail($sformatf("carrier %0d quadruplet %0d: %08x, expected %08x", c, q, sb_wr_data,
                         expect_soft[c*144 + q][31:0]));
        end
        if (written[c][q] != 0) begin
          fail($sformatf("carrier %0d quadruplet %0d written twice", c, q));
        end
        written[c][q] = 1;
        words_checked++;
      end
    end

    if (rst_n && dm_done_valid) begin
      int c;
      c = int'(dm_done_carrier);
      if (verbose != 0) begin
        $display("t=%0d done carrier %0d subframe %0d half %0d ok %0d cces %0d", now, c, dm_done_subframe,
                 dm_done_half, dm_done_ok, dm_done_cces);
      end
      if (has_job[c] == 0 || done_seen[c] != 0) begin
        fail($sformatf("result for carrier %0d without a job", c));
      end else begin
        done_seen[c] = 1;
        done_time[c] = now;
        jobs_checked++;
        if (int'(dm_done_subframe) != subframe || dm_done_half != (job_l0[c] == 7)) begin
          fail($sformatf("carrier %0d result for subframe %0d half %0d", c, dm_done_subframe, dm_done_half));
        end
        if (job_early[c] == 2 && strobe_sent != 0) begin
          strobe_before_done[c] = 1;
          jobs_cut_running++;
          if (dm_done_ok) begin
            fail($sformatf("carrier %0d ok after the strobe", c));
          end
        end else if (int'(dm_done_ok) != job_ok[c]) begin
          fail($sformatf("carrier %0d ok %0d, expected %0d", c, dm_done_ok, job_ok[c]));
        end
        if (job_early[c] == 0 && strobe_sent == 0) begin
          fail($sformatf("carrier %0d finished before its symbols arrived", c));
        end
        if (dm_done_ok) begin
          int count;
          count = 0;
          jobs_ok++;
          if (int'(dm_done_cces) != job_cces[c]) begin
            fail($sformatf("carrier %0d cces %0d, expected %0d", c, dm_done_cces, job_cces[c]));
          end
          if (int'(dut.job_length[c]) != job_length[c]) begin
            fail($sformatf("carrier %0d L %0d, expected %0d", c, dut.job_length[c], job_length[c]));
          end
          for (int q = 0; q < 144; q++) begin
            if (expect_soft[c*144 + q][32] && written[c][q] == 0) begin
              count++;
            end
          end
          if (count != 0) begin
            fail($sformatf("carrier %0d: %0d quadruplets not written", c, count));
          end
        end else begin
          jobs_failed++;
        end
      end
    end
  end

  // Events of one round
  task automatic run_round(input int round_index);
    longint start;
    longint job_time [4];
    longint slot_time [4][SYMBOLS];
    longint free_time [4];
    int     issued [4];
    int     slots_sent [4];
    int     pending_early;
    int     all_done;
    int     single;
    string  name;

    name = $sformatf("%s/ring_%0d.hex", vector_dir, round_index);
    $readmemh(name, ring);
    name = $sformatf("%s/soft_%0d.hex", vector_dir, round_index);
    $readmemh(name, expect_soft);

    start = now;
    strobe_sent = 0;
    single = 0;
    for (int c = 0; c < 4; c++) begin
      reads[c] = 0;
      done_seen[c] = 0;
      issued[c] = 0;
      slots_sent[c] = 0;
      for (int q = 0; q < 144; q++) begin
        written[c][q] = 0;
      end
      for (int t = 0; t < SYMBOLS; t++) begin
        readable[c][t] = 0;
      end
      ready_time[c] = start;
      late_delay[c] = longint'($urandom_range(0, 900));
      late_start[c] = 0;
      strobe_before_done[c] = 0;
      job_time[c] = start + longint'($urandom_range(0, 300));
      slot_time[c][0] = start + longint'($urandom_range(0, 400));
      slot_time[c][1] = slot_time[c][0] + longint'($urandom_range(20, 700));
      slot_time[c][2] = slot_time[c][1] + longint'($urandom_range(20, 700));
      free_time[c] = ($urandom_range(0, 99) < 30) ? start + longint'($urandom_range(0, 1500)) : start;
      if (has_job[c] != 0) begin
        single++;
        cfg.carrier[c].cell_id = 9'(job_cell[c]);
        cfg.carrier[c].two_crs_ports = job_two[c] != 0;
        cfg.carrier[c].phich_ng = 2'(job_ng[c]);
        cfg.carrier[c].enable = 1'b1;
      end
    end

    forever begin
      @(negedge clk);
      job_valid = 1'b0;
      slot_done_valid = 1'b0;
      sf_start = 1'b0;

      // Free buffers; a buffer is taken by the decoder at its result
      for (int c = 0; c < 4; c++) begin
        sb_free[c] = (now >= free_time[c]) && (done_seen[c] == 0);
      end

      // Jobs, one per cycle, held until accepted
      begin
        int chosen;
        chosen = -1;
        for (int c = 0; c < 4; c++) begin
          if (chosen < 0 && has_job[c] != 0 && issued[c] == 0 && now >= job_time[c]) begin
            chosen = c;
          end
        end
        if (chosen >= 0) begin
          job_valid = 1'b1;
          job_carrier = 2'(chosen);
          job_subframe = 4'(subframe);
          job_symbol = 4'(job_l0[chosen]);
          #0.1;
          if (job_ready) begin
            issued[chosen] = 1;
            if (verbose != 0) begin
              $display("t=%0d job carrier %0d subframe %0d symbol %0d", now, chosen, subframe, job_l0[chosen]);
            end
          end
        end
      end

      // Slot events, one per cycle. With +swap=1 the control symbols come as l0, l0 + 2, l0 + 1,
      // and a job given only symbol l0 also gets l0 + 2, so that l0 + 1 never comes.
      begin
        int sent;
        sent = 0;
        for (int c = 0; c < 4; c++) begin
          int t;
          int events;
          int offset;
          t = slots_sent[c];
          events = job_arrive[c];
          offset = t;
          if (swap_order != 0) begin
            if (job_arrive[c] == 1) begin
              events = 2;
            end
            if (t == 1) begin
              offset = 2;
            end else if (t == 2) begin
              offset = 1;
            end
          end
          if (sent == 0 && has_job[c] != 0 && t < events && now >= slot_time[c][t]) begin
            int complete;
            slot_done_valid = 1'b1;
            slot_done_carrier = 2'(c);
            slot_done_subframe = 4'(subframe);
            slot_done_symbol = 4'(job_l0[c] + offset);
            readable[c][offset] = 1;
            slots_sent[c] = t + 1;
            complete = 1;
            for (int u = 0; u < job_length[c]; u++) begin
              if (readable[c][u] == 0) begin
                complete = 0;
              end
            end
            if (complete != 0 && offset < job_length[c]) begin
              ready_time[c] = now;
            end
            sent = 1;
          end
        end
      end

      // End of round: every job that can finish has finished, then the strobe. A late job
      // holds the strobe back until its PDCCH phase has run for a random time.
      pending_early = 0;
      all_done = 1;
      for (int c = 0; c < 4; c++) begin
        if (has_job[c] != 0 && done_seen[c] == 0) begin
          all_done = 0;
          if (job_early[c] == 1) begin
            pending_early = 1;
          end else if (job_early[c] == 2) begin
            if (dut.run && !dut.run_pcfich && int'(dut.run_carrier) == c && late_start[c] == 0) begin
              late_start[c] = now;
            end
            if (late_start[c] == 0 || now - late_start[c] < late_delay[c]) begin
              pending_early = 1;
            end
          end
        end
      end
      if (strobe_sent == 0 && pending_early == 0) begin
        if (verbose != 0) begin
          $display("t=%0d strobe %0d", now, (subframe + 1) % 10);
        end
        sf_start = 1'b1;
        sf_num = 4'((subframe + 1) % 10);
        strobe_sent = 1;
      end else if (strobe_sent != 0 && all_done != 0) begin
        break;
      end
      if (now - start > ROUND_LIMIT) begin
        fail($sformatf("round %0d timed out", round_index));
        break;
      end
    end

    // Latency from the last control symbol readable (and buffer free) to the result
    for (int c = 0; c < 4; c++) begin
      if (has_job[c] != 0 && job_ok[c] != 0 && strobe_before_done[c] == 0) begin
        longint from;
        longint latency;
        from = ready_time[c];
        if (free_time[c] > from) begin
          from = free_time[c];
        end
        if (job_time[c] > from) begin
          from = job_time[c];
        end
        latency = done_time[c] - from;
        if (latency > worst_any) begin
          worst_any = latency;
        end
        if (single == 1 && job_length[c] == 3 && latency > worst_l3_single) begin
          worst_l3_single = latency;
        end
        if (verbose != 0 && single == 1) begin
          $display("latency carrier %0d L %0d ports %0d ng %0d: %0d, PDCCH phase %0d", c, job_length[c],
                   job_two[c] + 1, job_ng[c], latency, done_time[c] - pdcch_grant[c]);
        end
      end
    end

    // Let a cancelled phase drain before the ring changes
    @(negedge clk);
    job_valid = 1'b0;
    slot_done_valid = 1'b0;
    sf_start = 1'b0;
    repeat (100) @(negedge clk);
    if (responses.size() != 0 || dm_rd_valid) begin
      fail("ring traffic after the round");
    end
  endtask

  initial begin
    int fd;
    int rounds;
    int code;
    int seed;
    string header;

    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "build/demap/vectors";
    end
    if (!$value$plusargs("verbose=%d", verbose)) begin
      verbose = 0;
    end
    if (!$value$plusargs("stall=%d", stall_mode)) begin
      stall_mode = 1;
    end
    if (!$value$plusargs("swap=%d", swap_order)) begin
      swap_order = 0;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    errors = 0;
    now = 0;
    engine_issue_cycles = 0;
    stall_empty = 0;
    stall_estimate = 0;
    stall_next = 0;
    stall_setup = 0;
    pdcch_phase_cycles = 0;
    jobs_checked = 0;
    words_checked = 0;
    jobs_ok = 0;
    jobs_failed = 0;
    jobs_cut_running = 0;
    worst_l3_single = 0;
    worst_any = 0;
    cfg = CFG_RESET;
    rst_n = 1'b0;
    job_valid = 1'b0;
    job_carrier = '0;
    job_subframe = '0;
    job_symbol = '0;
    slot_done_valid = 1'b0;
    slot_done_carrier = '0;
    slot_done_subframe = '0;
    slot_done_symbol = '0;
    sf_start = 1'b0;
    sf_num = '0;
    sb_free = 4'hF;
    for (int c = 0; c < 4; c++) begin
      has_job[c] = 0;
      done_seen[c] = 0;
    end

    fd = $fopen({vector_dir, "/rounds.txt"}, "r");
    if (fd == 0) begin
      $display("BENCH FAIL: no vectors in %s", vector_dir);
      $finish;
    end
    code = $fgets(header, fd);
    code = $fscanf(fd, "%d\n", rounds);
    if (code != 1) begin
      $display("BENCH FAIL: unreadable vector list");
      $finish;
    end

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    for (int r = 0; r < rounds; r++) begin
      int index;
      int jobs;
      code = $fscanf(fd, "%d %d %d\n", index, subframe, jobs);
      if (code != 3) begin
        $display("BENCH FAIL: unreadable round %0d", r);
        $finish;
      end
      for (int c = 0; c < 4; c++) begin
        has_job[c] = 0;
        job_error_read[c] = 999;
      end
      for (int j = 0; j < jobs; j++) begin
        int c;
        int l0;
        int cell_number;
        int two;
        int ng;
        int arrive;
        int error_read;
        int ok;
        int length;
        int cces;
        int early;
        code = $fscanf(fd, "%d %d %d %d %d %d %d %d %d %d %d\n", c, l0, cell_number, two, ng, arrive,
                       error_read, ok, length, cces, early);
        if (code != 11) begin
          $display("BENCH FAIL: unreadable job in round %0d", r);
          $finish;
        end
        has_job[c] = 1;
        job_l0[c] = l0;
        job_cell[c] = cell_number;
        job_two[c] = two;
        job_ng[c] = ng;
        job_arrive[c] = arrive;
        job_error_read[c] = error_read;
        job_ok[c] = ok;
        job_length[c] = length;
        job_cces[c] = cces;
        job_early[c] = early;
      end
      run_round(index);
    end
    $fclose(fd);

    $display("jobs %0d (ok %0d, failed %0d, cut off while running %0d), soft words %0d", jobs_checked, jobs_ok,
             jobs_failed, jobs_cut_running, words_checked);
    $display("engine busy in %0d of %0d PDCCH phase cycles", engine_issue_cycles, pdcch_phase_cycles);
    $display("engine idle: setup or finish %0d, no beat %0d, no estimate %0d, no next beat %0d",
             stall_setup, stall_empty, stall_estimate, stall_next);
    $display("FIGURE demap_worst_cycles_l3_single %0d", worst_l3_single);
    $display("FIGURE demap_worst_cycles_any %0d", worst_any);
    if (errors == 0 && jobs_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
