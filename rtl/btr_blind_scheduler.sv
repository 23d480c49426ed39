// Soft buffer ownership, close queue, job dispatch to the two engines and result collection
//
// A buffer belongs to the demapper until its done arrives and to the decoder from then until the carrier's
// result is out. The close at the head of the queue is dispatched once every carrier in its mask has a
// completed buffer with the same subframe and half, and no earlier close is still open. Carriers whose job
// failed or has no candidate get a not-found result at once. The others go to their engine as jobs, and the
// first passing candidate of each job gives its result. A completed buffer whose tag differs from the head
// close is released without a result, and a close that finds the queue full is dropped.
module btr_blind_scheduler (
  input  logic                 clk,
  input  logic                 rst_n,
  input  lundy_pkg::cfg_t      cfg,
  input  logic                 done_valid,
  input  logic [1:0]           done_carrier,
  input  logic [3:0]           done_subframe,
  input  logic                 done_half,
  input  logic                 done_ok,
  input  logic [4:0]           done_cces,
  input  logic                 close_valid,
  input  logic [3:0]           close_subframe,
  input  logic                 close_half,
  input  logic [3:0]           close_mask,
  output logic [3:0]           sb_free,
  output logic [1:0]           job_valid,
  input  logic [1:0]           job_ready,
  output logic [1:0][1:0]      job_carrier,
  output logic [3:0]           job_subframe,
  output logic [1:0][8:0]      job_cell_id,
  output logic [1:0][4:0]      job_cces,
  output logic [15:0]          rnti,
  input  logic [1:0]           verdict_valid,
  input  logic [1:0][1:0]      verdict_carrier,
  input  logic [1:0]           verdict_last,
  input  logic [1:0]           verdict_pass,
  input  logic [1:0][14:0]     verdict_payload,
  output logic                 res_valid,
  output logic [1:0]           res_carrier,
  output logic [3:0]           res_subframe,
  output logic                 res_half,
  output logic                 res_found,
  output logic [14:0]          res_payload,
  output logic                 round_done,
  output logic [15:0]          round_cycles,
  output logic [7:0]           round_candidates
);

  typedef enum logic [1:0] {
    BUFFER_FREE = 2'd0,
    BUFFER_FULL = 2'd1,
    BUFFER_BUSY = 2'd2
  } buffer_state_t;

  typedef struct packed {
    logic [3:0] subframe;
    logic       half;
    logic [3:0] mask;
  } close_t;

  buffer_state_t [3:0] buffer_state;
  logic [3:0]          buffer_ok;
  logic [3:0][4:0]     buffer_cces;
  logic [3:0][3:0]     buffer_subframe;
  logic [3:0]          buffer_half;

  close_t [1:0] queue;
  logic [1:0]   queue_count;
  close_t       head;
  logic         head_valid;
  logic [3:0]   head_match;
  logic [3:0]   head_stale;
  logic         dispatch;
  logic         push;
  logic         pop;

  logic [3:0]   remaining;
  logic [3:0]   job_pending;
  logic [3:0]   fail_pending;
  logic [3:0]   open_subframe;
  logic         open_half;
  logic [3:0]   job_taken;

  logic [1:0]       found;
  logic [1:0][14:0] found_payload;
  logic [1:0]       result_valid;
  logic [1:0][1:0]  result_carrier;
  logic [1:0]       result_found;
  logic [1:0][14:0] result_payload;

  logic        report;
  logic [1:0]  report_carrier;
  logic        report_found;
  logic [14:0] report_payload;
  logic [3:0]  fail_take;
  logic [1:0]  result_take;

  logic        round_active;
  logic [15:0] round_count;
  logic [7:0]  dispatched;
  logic [3:0]  remaining_after;

  for (genvar carrier = 0; carrier < 4; carrier++) begin : g_free
    assign sb_free[carrier] = (buffer_state[carrier] == BUFFER_FREE);
  end

  // Close queue, two entries
  assign head = queue[0];
  assign head_valid = (queue_count != 2'd0);
  assign push = close_valid && (queue_count != 2'd2 || pop);
  assign pop = dispatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue <= '0;
      queue_count <= '0;
    end else begin
      if (pop) begin
        queue[0] <= queue[1];
      end
      if (push) begin
        if (queue_count == 2'd0 || (queue_count == 2'd1 && pop)) begin
          queue[0] <= '{subframe: close_subframe, half: close_half, mask: close_mask};
        end else begin
          queue[1] <= '{subframe: close_subframe, half: close_half, mask: close_mask};
        end
      end
      queue_count <= queue_count + 2'(push) - 2'(pop);
    end
  end

  // Dispatch readiness of the head close
  for (genvar carrier = 0; carrier < 4; carrier++) begin : g_match
    logic same_tag;

    assign same_tag = (buffer_subframe[carrier] == head.subframe) && (buffer_half[carrier] == head.half);
    assign head_match[carrier] = !head.mask[carrier] || (buffer_state[carrier] == BUFFER_FULL && same_tag);
    assign head_stale[carrier] = head_valid && !round_active && head.mask[carrier]
                              && buffer_state[carrier] == BUFFER_FULL && !same_tag;
  end

  assign dispatch = head_valid && !round_active && (head_match == 4'hF);

  // Buffer states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_state <= {4{BUFFER_FREE}};
      buffer_ok <= '0;
      buffer_cces <= '0;
      buffer_subframe <= '0;
      buffer_half <= '0;
    end else begin
      for (int carrier = 0; carrier < 4; carrier++) begin
        if (done_valid && done_carrier == 2'(carrier) && buffer_state[carrier] == BUFFER_FREE) begin
          buffer_state[carrier] <= BUFFER_FULL;
          buffer_ok[carrier] <= done_ok;
          buffer_cces[carrier] <= done_cces;
          buffer_subframe[carrier] <= done_subframe;
          buffer_half[carrier] <= done_half;
        end else if (head_stale[carrier]) begin
          buffer_state[carrier] <= BUFFER_FREE;
        end else if (dispatch && head.mask[carrier]) begin
          buffer_state[carrier] <= BUFFER_BUSY;
        end else if (report && report_carrier == 2'(carrier)) begin
          buffer_state[carrier] <= BUFFER_FREE;
        end
      end
    end
  end

  // Carriers of the open close still owed a result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      job_pending <= '0;
      fail_pending <= '0;
      open_subframe <= '0;
      open_half <= 1'b0;
      rnti <= '0;
    end else if (dispatch) begin
      remaining <= head.mask;
      open_subframe <= head.subframe;
      open_half <= head.half;
      rnti <= cfg.rnti;
      for (int carrier = 0; carrier < 4; carrier++) begin
        job_pending[carrier] <= head.mask[carrier] && buffer_ok[carrier] && buffer_cces[carrier] >= 5'd4;
        fail_pending[carrier] <= head.mask[carrier] && !(buffer_ok[carrier] && buffer_cces[carrier] >= 5'd4);
      end
    end else begin
      job_pending <= job_pending & ~job_taken;
      fail_pending <= fail_pending & ~fail_take;
      if (report) begin
        remaining[report_carrier] <= 1'b0;
      end
    end
  end

  // Engine 0 takes carriers 0 and 1, engine 1 carriers 2 and 3, lower carrier first
  assign job_subframe = open_subframe;

  for (genvar engine = 0; engine < 2; engine++) begin : g_job
    logic [1:0] carrier;

    assign carrier = job_pending[2 * engine] ? 2'(2 * engine) : 2'(2 * engine + 1);
    assign job_valid[engine] = job_pending[2 * engine] || job_pending[2 * engine + 1];
    assign job_carrier[engine] = carrier;
    assign job_cell_id[engine] = cfg.carrier[carrier].cell_id;
    assign job_cces[engine] = buffer_cces[carrier];
    assign job_taken[2 * engine] = job_valid[engine] && job_ready[engine] && !carrier[0];
    assign job_taken[2 * engine + 1] = job_valid[engine] && job_ready[engine] && carrier[0];
  end

  // First passing candidate of a job wins
  for (genvar engine = 0; engine < 2; engine++) begin : g_collect
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        found[engine] <= 1'b0;
        found_payload[engine] <= '0;
        result_valid[engine] <= 1'b0;
        result_carrier[engine] <= '0;
        result_found[engine] <= 1'b0;
        result_payload[engine] <= '0;
      end else begin
        if (result_take[engine]) begin
          result_valid[engine] <= 1'b0;
        end
        if (verdict_valid[engine]) begin
          if (verdict_last[engine]) begin
            found[engine] <= 1'b0;
            result_valid[engine] <= 1'b1;
            result_carrier[engine] <= verdict_carrier[engine];
            result_found[engine] <= found[engine] || verdict_pass[engine];
            if (found[engine]) begin
              result_payload[engine] <= found_payload[engine];
            end else if (verdict_pass[engine]) begin
              result_payload[engine] <= verdict_payload[engine];
            end else begin
              result_payload[engine] <= '0;
            end
          end else if (verdict_pass[engine] && !found[engine]) begin
            found[engine] <= 1'b1;
            found_payload[engine] <= verdict_payload[engine];
          end
        end
      end
    end
  end

  // Results of failed jobs first, then engine 0, then engine 1
  always_comb begin
    report = 1'b0;
    report_carrier = '0;
    report_found = 1'b0;
    report_payload = '0;
    fail_take = '0;
    result_take = '0;
    if (fail_pending != '0) begin
      report = 1'b1;
      for (int carrier = 3; carrier >= 0; carrier--) begin
        if (fail_pending[carrier]) begin
          report_carrier = 2'(carrier);
        end
      end
      fail_take[report_carrier] = 1'b1;
    end else if (result_valid[0]) begin
      report = 1'b1;
      report_carrier = result_carrier[0];
      report_found = result_found[0];
      report_payload = result_payload[0];
      result_take[0] = 1'b1;
    end else if (result_valid[1]) begin
      report = 1'b1;
      report_carrier = result_carrier[1];
      report_found = result_found[1];
      report_payload = result_payload[1];
      result_take[1] = 1'b1;
    end
  end

  // Round figures: edges from the dispatch to the last result, both counted, and the candidates dispatched
  always_comb begin
    dispatched = '0;
    for (int carrier = 0; carrier < 4; carrier++) begin
      if (head.mask[carrier] && buffer_ok[carrier]) begin
        dispatched = dispatched + 8'(buffer_cces[carrier] >= 5'd4) + 8'(buffer_cces[carrier] >= 5'd12)
                   + (8'(buffer_cces[carrier] >= 5'd8) << 1) + (8'(buffer_cces[carrier] >= 5'd16) << 1);
      end
    end
    remaining_after = remaining;
    if (report) begin
      remaining_after[report_carrier] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_active <= 1'b0;
      round_count <= '0;
      round_done <= 1'b0;
      round_cycles <= '0;
      round_candidates <= '0;
    end else begin
      round_done <= 1'b0;
      if (dispatch) begin
        round_active <= 1'b1;
        round_count <= 16'd1;
        round_candidates <= dispatched;
      end else if (round_active) begin
        if (round_count != 16'hFFFF) begin
          round_count <= round_count + 16'd1;
        end
        if (remaining_after == '0) begin
          round_active <= 1'b0;
          round_done <= 1'b1;
          round_cycles <= (round_count == 16'hFFFF) ? round_count : round_count + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_carrier <= '0;
      res_subframe <= '0;
      res_half <= 1'b0;
      res_found <= 1'b0;
      res_payload <= '0;
    end else begin
      res_valid <= report;
      if (report) begin
        res_carrier <= report_carrier;
        res_subframe <= open_subframe;
        res_half <= open_half;
        res_found <= report_found;
        res_payload <= report_payload;
      end
    end
  end

endmodule
