// Unit testbench of btr_tracker, replaying cases written by make_cases.py
`timescale 1ns/1ps

typedef struct {
  int    cycle;
  string kind;
  int    value [6];
} event_t;

module tracker_tb;
  import lundy_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  cfg_t        cfg;
  logic        det_valid = 1'b0;
  logic [1:0]  det_carrier = '0;
  logic [3:0]  det_subframe = '0;
  logic [3:0]  det_symbol = '0;
  logic        det_step = 1'b0;
  logic        sf_start = 1'b0;
  logic [3:0]  sf_num = '0;
  logic        trk_floor;
  logic        job_valid;
  logic        job_ready = 1'b1;
  logic [1:0]  job_carrier;
  logic [3:0]  job_subframe;
  logic [3:0]  job_symbol;
  logic        close_valid;
  logic [3:0]  close_subframe;
  logic        close_half;
  logic [3:0]  close_mask;
  logic        res_valid = 1'b0;
  logic [1:0]  res_carrier = '0;
  logic [3:0]  res_subframe = '0;
  logic        res_half = 1'b0;
  logic        res_found = 1'b0;
  logic [14:0] res_payload = '0;
  logic        desc_valid;
  logic        desc_ready = 1'b1;
  logic [31:0] desc_data;
  logic [3:0]  ev_start;
  logic [3:0]  ev_end;
  logic [3:0]  ev_abort;
  logic        ev_decode;
  logic        ev_desc_drop;

  btr_tracker dut (
    .clk            (clk),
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

  int          errors = 0;
  int          case_errors;
  string       case_name;
  event_t      events [$];
  logic [31:0] expected_desc [$];
  int          expected_job [$];
  int          expected_close [$];
  int          expected_drops;
  int          expected_counts [13];
  logic [31:0] got_desc [$];
  int          got_job [$];
  int          got_close [$];
  int          got_drops;
  int          got_counts [13];
  int          desc_mode = 1;
  int          job_mode = 1;
  bit          hold_desc;
  logic [31:0] hold_desc_data;
  bit          hold_job;
  int          hold_job_value;
  int          cycle;
  int          case_total = 0;
  bit          floor_checked;

  task automatic fail(string message);
    errors++;
    case_errors++;
    $display("ERROR %s cycle %0d: %s", case_name, cycle, message);
  endtask

  // Monitor
  always @(posedge clk) begin
    if (rst_n) begin
      if (hold_desc && (!desc_valid || desc_data !== hold_desc_data)) begin
        fail("desc_data changed while waiting for desc_ready");
      end
      if (hold_job && (!job_valid || {job_carrier, job_subframe, job_symbol} != 10'(hold_job_value))) begin
        fail("job changed while waiting for job_ready");
      end
      hold_desc = desc_valid && !desc_ready;
      hold_desc_data = desc_data;
      hold_job = job_valid && !job_ready;
      hold_job_value = int'({job_carrier, job_subframe, job_symbol});
      if (desc_valid && desc_ready) begin
        got_desc.push_back(desc_data);
      end
      if (job_valid && job_ready) begin
        got_job.push_back(int'({job_carrier, job_subframe, job_symbol}));
      end
      if (close_valid) begin
        got_close.push_back(int'({close_subframe, close_half, close_mask}));
      end
      for (int carrier = 0; carrier < 4; carrier++) begin
        got_counts[carrier] += int'(ev_start[carrier]);
        got_counts[4 + carrier] += int'(ev_end[carrier]);
        got_counts[8 + carrier] += int'(ev_abort[carrier]);
      end
      got_counts[12] += int'(ev_decode);
      got_drops += int'(ev_desc_drop);
    end
  end

  // Ready patterns
  always @(negedge clk) begin
    desc_ready = desc_mode == 2 ? 1'($urandom_range(1)) : 1'(desc_mode);
    job_ready = job_mode == 2 ? 1'($urandom_range(1)) : 1'(job_mode);
  end

  task automatic apply(event_t item);
    case (item.kind)
      "cfg": begin
        cfg.max_misses = 4'(item.value[0]);
        for (int carrier = 0; carrier < 4; carrier++) begin
          cfg.carrier[carrier].enable = 1'(item.value[1] >> carrier);
        end
      end
      "ready": begin
        desc_mode = item.value[0];
        job_mode = item.value[1];
      end
      "strobe": begin
        sf_start = 1'b1;
        sf_num = 4'(item.value[0]);
      end
      "det": begin
        det_valid = 1'b1;
        det_carrier = 2'(item.value[0]);
        det_subframe = 4'(item.value[1]);
        det_symbol = 4'(item.value[2]);
        det_step = 1'(item.value[3]);
      end
      "res": begin
        res_valid = 1'b1;
        res_carrier = 2'(item.value[0]);
        res_subframe = 4'(item.value[1]);
        res_half = 1'(item.value[2]);
        res_found = 1'(item.value[3]);
        res_payload = 15'(item.value[4]);
      end
      "floor": begin
        floor_checked = 1'b1;
        if (trk_floor !== 1'(item.value[0])) begin
          fail($sformatf("trk_floor %b, expected %b", trk_floor, 1'(item.value[0])));
        end
      end
      default: begin
      end
    endcase
  endtask

  task automatic run_case();
    int last;
    case_errors = 0;
    got_desc.delete();
    got_job.delete();
    got_close.delete();
    got_drops = 0;
    for (int index = 0; index < 13; index++) begin
      got_counts[index] = 0;
    end
    cfg = CFG_RESET;
    desc_mode = 1;
    job_mode = 1;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    hold_desc = 0;
    hold_job = 0;
    last = events[events.size() - 1].cycle;
    for (cycle = 0; cycle <= last; cycle++) begin
      @(negedge clk);
      det_valid = 1'b0;
      res_valid = 1'b0;
      sf_start = 1'b0;
      floor_checked = 1'b0;
      while (events.size() > 0 && events[0].cycle == cycle) begin
        apply(events.pop_front());
      end
      if (!floor_checked && trk_floor !== 1'b0) begin
        fail("trk_floor without a detection two cycles before");
      end
    end

    if (got_desc.size() != expected_desc.size()) begin
      fail($sformatf("%0d descriptors, expected %0d", got_desc.size(), expected_desc.size()));
    end
    for (int index = 0; index < got_desc.size() && index < expected_desc.size(); index++) begin
      if (got_desc[index] !== expected_desc[index]) begin
        fail($sformatf("descriptor %0d is %h, expected %h", index, got_desc[index], expected_desc[index]));
      end
    end
    if (got_job != expected_job) begin
      fail($sformatf("%0d jobs, expected %0d, or a job differs", got_job.size(), expected_job.size()));
    end
    if (got_close != expected_close) begin
      fail($sformatf("%0d closes, expected %0d, or a close differs", got_close.size(), expected_close.size()));
      foreach (got_close[index]) $display("  got close %03h", got_close[index]);
      foreach (expected_close[index]) $display("  expected close %03h", expected_close[index]);
    end
    if (got_drops != expected_drops) begin
      fail($sformatf("%0d drop events, expected %0d", got_drops, expected_drops));
    end
    if (got_counts != expected_counts) begin
      fail("event counts differ");
    end
    $display("%s %s: %0d descriptors, %0d jobs, %0d closes, %0d drops", case_errors == 0 ? "PASS" : "FAIL",
             case_name, got_desc.size(), got_job.size(), got_close.size(), got_drops);
  endtask

  // Watchdog
  initial begin
    #2ms;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    string path;
    string line;
    string word;
    int    file;
    cfg = CFG_RESET;
    if (!$value$plusargs("cases=%s", path)) begin
      $display("ERROR no +cases file");
      $display("BENCH FAIL");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    while ($fgets(line, file) > 0) begin
      event_t item;
      int     count;
      int     value [6];
      if (line.len() > 0 && line.substr(0, 0) == "#") begin
        continue;
      end
      count = $sscanf(line, "%s", word);
      if (word == "case") begin
        case_name = line.substr(5, line.len() - 2);
        events.delete();
        expected_desc.delete();
        expected_job.delete();
        expected_close.delete();
      end else if (word == "cycle") begin
        string kind;
        value = '{0, 0, 0, 0, 0, 0};
        count = $sscanf(line, "cycle %d %s %d %d %d %d %d", item.cycle, kind, value[0], value[1], value[2],
                        value[3], value[4]);
        item.kind = kind;
        item.value = value;
        events.push_back(item);
      end else if (word == "expect") begin
        string kind;
        logic [31:0] hex;
        count = $sscanf(line, "expect %s", kind);
        if (kind == "desc") begin
          count = $sscanf(line, "expect desc %h", hex);
          expected_desc.push_back(hex);
        end else if (kind == "job") begin
          count = $sscanf(line, "expect job %d %d %d", value[0], value[1], value[2]);
          expected_job.push_back(value[0] << 8 | value[1] << 4 | value[2]);
        end else if (kind == "close") begin
          count = $sscanf(line, "expect close %d %d %d", value[0], value[1], value[2]);
          expected_close.push_back(value[0] << 5 | value[1] << 4 | value[2]);
        end else if (kind == "drops") begin
          count = $sscanf(line, "expect drops %d", expected_drops);
        end else if (kind == "counts") begin
          count = $sscanf(line, "expect counts %d %d %d %d %d %d %d %d %d %d %d %d %d",
                          expected_counts[0], expected_counts[1], expected_counts[2], expected_counts[3],
                          expected_counts[4], expected_counts[5], expected_counts[6], expected_counts[7],
                          expected_counts[8], expected_counts[9], expected_counts[10], expected_counts[11],
                          expected_counts[12]);
          if (count != 13) begin
            fail("unparsed counts line");
          end
        end else begin
          fail({"unparsed line: ", line});
        end
      end else if (word == "done") begin
        run_case();
        case_total++;
      end else begin
        fail({"unparsed line: ", line});
      end
    end
    $fclose(file);
    if (case_total == 0) begin
      fail("no cases");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
