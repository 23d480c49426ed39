// Unit testbench of btr_ring
`timescale 1ns/1ps

int burst_count = 0;

class Burst;
  int           order;
  int           carrier;
  int           slot;
  logic [3:0]   subframe;
  logic [3:0]   symbol;
  int           abort_beat;
  logic [127:0] data [300];
  logic [5:0]   exponent [300];

  function new(int carrier_in, int subframe_in, int symbol_in, int abort_in);
    order = burst_count++;
    carrier = carrier_in;
    subframe = 4'(subframe_in);
    symbol = 4'(symbol_in);
    abort_beat = abort_in;
    slot = -1;
    for (int beat = 0; beat < 300; beat++) begin
      data[beat] = {$urandom, $urandom, $urandom, $urandom};
      exponent[beat] = 6'($urandom);
    end
  endfunction

  function logic [127:0] word(int index);
    logic [127:0] value;
    if (index < 300) begin
      return data[index];
    end
    value = '0;
    for (int position = 0; position < 16; position++) begin
      if (16 * (index - 300) + position < 300) begin
        value[6 * position +: 6] = exponent[16 * (index - 300) + position];
      end
    end
    return value;
  endfunction
endclass

typedef struct {
  bit   claim;
  Burst burst;
  int   beat;
} item_t;

typedef struct {
  int           carrier;
  int           subframe;
  int           symbol;
  int           word;
} request_t;

typedef struct {
  logic [127:0] data;
  bit           error;
  int           accepted;
  bit           measure;
  int           bank;
} expect_t;

module ring_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic         ing_valid = 1'b0;
  logic         ing_ready;
  logic [1:0]   ing_carrier = '0;
  logic [3:0]   ing_subframe = '0;
  logic [3:0]   ing_symbol = '0;
  logic [8:0]   ing_beat = '0;
  logic         ing_first = 1'b0;
  logic         ing_last = 1'b0;
  logic         ing_good = 1'b0;
  logic         ing_write = 1'b0;
  logic [127:0] ing_data = '0;
  logic [5:0]   ing_exp = '0;
  logic         claim_valid = 1'b0;
  logic [1:0]   claim_carrier = '0;
  logic [3:0]   claim_subframe = '0;
  logic [3:0]   claim_symbol = '0;

  logic         req_valid [2];
  logic         req_ready [2];
  logic [1:0]   req_carrier [2];
  logic [3:0]   req_subframe [2];
  logic [3:0]   req_symbol [2];
  logic [8:0]   req_word [2];
  logic         rsp_valid [2];
  logic [127:0] rsp_data [2];
  logic         rsp_error [2];

  logic         slot_done_valid;
  logic [1:0]   slot_done_carrier;
  logic [3:0]   slot_done_subframe;
  logic [3:0]   slot_done_symbol;

  btr_ring dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_enable        (1'b0),
    .ing_valid          (ing_valid),
    .ing_ready          (ing_ready),
    .ing_carrier        (ing_carrier),
    .ing_subframe       (ing_subframe),
    .ing_symbol         (ing_symbol),
    .ing_beat           (ing_beat),
    .ing_first          (ing_first),
    .ing_last           (ing_last),
    .ing_good           (ing_good),
    .ing_write          (ing_write),
    .ing_data           (ing_data),
    .ing_exp            (ing_exp),
    .claim_valid        (claim_valid),
    .claim_carrier      (claim_carrier),
    .claim_subframe     (claim_subframe),
    .claim_symbol       (claim_symbol),
    .rd_req_valid       (req_valid[0]),
    .rd_req_ready       (req_ready[0]),
    .rd_req_carrier     (req_carrier[0]),
    .rd_req_subframe    (req_subframe[0]),
    .rd_req_symbol      (req_symbol[0]),
    .rd_req_word        (req_word[0]),
    .rd_rsp_valid       (rsp_valid[0]),
    .rd_rsp_data        (rsp_data[0]),
    .rd_rsp_error       (rsp_error[0]),
    .dm_rd_valid        (req_valid[1]),
    .dm_rd_ready        (req_ready[1]),
    .dm_rd_carrier      (req_carrier[1]),
    .dm_rd_subframe     (req_subframe[1]),
    .dm_rd_symbol       (req_symbol[1]),
    .dm_rd_word         (req_word[1]),
    .dm_rsp_valid       (rsp_valid[1]),
    .dm_rsp_data        (rsp_data[1]),
    .dm_rsp_error       (rsp_error[1]),
    .slot_done_valid    (slot_done_valid),
    .slot_done_carrier  (slot_done_carrier),
    .slot_done_subframe (slot_done_subframe),
    .slot_done_symbol   (slot_done_symbol)
  );

  // Bench state
  int       cycle = 0;
  int       errors = 0;
  int       claim_lead = 1;
  int       ingress_gap = 0;
  int       read_gap [2] = '{0, 0};
  bit       count_stalls = 0;
  int       stalls = 0;
  Burst     claim_burst;

  item_t    items [$];
  item_t    staging [4][$];
  request_t requests [2][$];
  expect_t  expected [2][$];
  Burst     good_bursts [4][$];
  Burst     slot_burst [4][3];
  bit       slot_valid [4][3];
  int       claim_pointer [4];
  bit       pending_valid [2];
  request_t pending_request [2];
  int       pending_accepted [2];
  int       responses [2];
  int       error_responses [2];
  int       latency_bank [16];
  int       done_events = 0;
  int       claim_pointer_shadow [4];
  bit       measure_reads = 0;

  string    port_name [2] = '{"read", "demap"};

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic void model_reset();
    items.delete();
    for (int port = 0; port < 2; port++) begin
      requests[port].delete();
      expected[port].delete();
      pending_valid[port] = 0;
    end
    for (int carrier = 0; carrier < 4; carrier++) begin
      good_bursts[carrier].delete();
      claim_pointer[carrier] = 2;
      for (int slot = 0; slot < 3; slot++) begin
        slot_valid[carrier][slot] = 0;
        slot_burst[carrier][slot] = null;
      end
    end
  endfunction

  // Expected response of a request looked up now, with this cycle's claim applied
  function automatic expect_t lookup(request_t request, int accepted);
    expect_t result;
    int claimed;
    result.data = '0;
    result.error = 1;
    result.accepted = accepted;
    result.measure = measure_reads;
    result.bank = 4 * request.carrier + request.word % 4;
    claimed = -1;
    if (claim_valid && int'(claim_carrier) == request.carrier) begin
      claimed = (claim_pointer[request.carrier] + 1) % 3;
      if (int'(claim_subframe) == request.subframe && int'(claim_symbol) == request.symbol) begin
        return result;
      end
    end
    for (int slot = 0; slot < 3; slot++) begin
      if (result.error && slot_valid[request.carrier][slot] && slot != claimed
          && int'(slot_burst[request.carrier][slot].subframe) == request.subframe
          && int'(slot_burst[request.carrier][slot].symbol) == request.symbol
          && request.word < 319) begin
        result.error = 0;
        result.data = slot_burst[request.carrier][slot].word(request.word);
      end
    end
    return result;
  endfunction

  // Monitor, sampling at every edge
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      for (int port = 0; port < 2; port++) begin
        if (pending_valid[port]) begin
          expected[port].push_back(lookup(pending_request[port], pending_accepted[port]));
          pending_valid[port] = 0;
        end
      end

      // A claim retires the slots holding its tag, and any good burst with that tag still arriving
      if (claim_valid) begin
        claim_pointer[claim_carrier] = (claim_pointer[claim_carrier] + 1) % 3;
        slot_valid[claim_carrier][claim_pointer[claim_carrier]] = 0;
        for (int slot = 0; slot < 3; slot++) begin
          if (slot_burst[claim_carrier][slot] != null && slot_burst[claim_carrier][slot].subframe == claim_subframe
              && slot_burst[claim_carrier][slot].symbol == claim_symbol) begin
            slot_valid[claim_carrier][slot] = 0;
          end
        end
        for (int index = good_bursts[claim_carrier].size() - 1; index >= 0; index--) begin
          if (good_bursts[claim_carrier][index].order < claim_burst.order
              && good_bursts[claim_carrier][index].subframe == claim_subframe
              && good_bursts[claim_carrier][index].symbol == claim_symbol) begin
            good_bursts[claim_carrier].delete(index);
          end
        end
      end

      if (slot_done_valid) begin
        Burst burst;
        done_events++;
        if (good_bursts[slot_done_carrier].size() == 0) begin
          fail($sformatf("slot_done for carrier %0d without a burst", slot_done_carrier));
        end else begin
          burst = good_bursts[slot_done_carrier].pop_front();
          if (burst.subframe != slot_done_subframe || burst.symbol != slot_done_symbol) begin
            fail($sformatf("slot_done carrier %0d tag %0d/%0d, expected %0d/%0d", slot_done_carrier,
                           slot_done_subframe, slot_done_symbol, burst.subframe, burst.symbol));
          end
          slot_valid[burst.carrier][burst.slot] = 1;
          slot_burst[burst.carrier][burst.slot] = burst;
        end
      end

      for (int port = 0; port < 2; port++) begin
        if (req_valid[port] && req_ready[port]) begin
          pending_valid[port] = 1;
          pending_accepted[port] = cycle;
          pending_request[port] = '{int'(req_carrier[port]), int'(req_subframe[port]),
                                    int'(req_symbol[port]), int'(req_word[port])};
        end
        if (rsp_valid[port]) begin
          expect_t front;
          responses[port]++;
          if (expected[port].size() == 0) begin
            fail($sformatf("%s response without a request", port_name[port]));
          end else begin
            front = expected[port].pop_front();
            if (rsp_error[port] !== front.error || rsp_data[port] !== front.data) begin
              fail($sformatf("%s response accepted at %0d: error %0d data %h, expected error %0d data %h",
                             port_name[port], front.accepted, rsp_error[port], rsp_data[port],
                             front.error, front.data));
            end
            if (rsp_error[port]) begin
              error_responses[port]++;
            end
            if (front.measure) begin
              latency_bank[front.bank] = cycle - 1 - front.accepted;
            end
          end
        end
      end

      if (count_stalls && ing_valid && !ing_ready) begin
        stalls++;
      end
    end
  end

  // Ingress driver; ing_ready is combinational, so acceptance is taken at the edge
  bit ing_waiting = 0;

  always @(posedge clk) begin
    ing_waiting = ing_valid && !ing_ready;
  end

  always @(negedge clk) begin
    claim_valid = 1'b0;
    if (!rst_n) begin
      ing_valid = 1'b0;
    end else if (!ing_waiting) begin
      ing_valid = 1'b0;
      if (items.size() > 0 && items[0].claim) begin
        claim_valid = 1'b1;
        claim_burst = items[0].burst;
        claim_carrier = 2'(items[0].burst.carrier);
        claim_subframe = items[0].burst.subframe;
        claim_symbol = items[0].burst.symbol;
        void'(items.pop_front());
      end
      if (items.size() > 0 && !items[0].claim && !(claim_valid && claim_lead > 0)
          && !(ingress_gap > 0 && $urandom_range(99) < ingress_gap)) begin
        Burst burst;
        int beat;
        burst = items[0].burst;
        beat = items[0].beat;
        void'(items.pop_front());
        ing_valid = 1'b1;
        ing_carrier = 2'(burst.carrier);
        ing_subframe = burst.subframe;
        ing_symbol = burst.symbol;
        ing_beat = 9'(beat);
        ing_first = beat == 0;
        if (beat == burst.abort_beat) begin
          ing_write = 1'b0;
          ing_last = 1'b1;
          ing_good = 1'b0;
          ing_data = '0;
          ing_exp = '0;
        end else begin
          ing_write = 1'b1;
          ing_last = beat == 299;
          ing_good = beat == 299;
          ing_data = burst.data[beat];
          ing_exp = burst.exponent[beat];
        end
      end
    end
  end

  // Read drivers
  bit req_waiting [2] = '{0, 0};

  always @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      req_waiting[port] = req_valid[port] && !req_ready[port];
    end
  end

  always @(negedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (!req_waiting[port]) begin
        req_valid[port] = 1'b0;
        if (rst_n && requests[port].size() > 0
            && !(read_gap[port] > 0 && $urandom_range(99) < read_gap[port])) begin
          request_t request;
          request = requests[port].pop_front();
          req_valid[port] = 1'b1;
          req_carrier[port] = 2'(request.carrier);
          req_subframe[port] = 4'(request.subframe);
          req_symbol[port] = 4'(request.symbol);
          req_word[port] = 9'(request.word);
        end
      end
    end
  end

  // Stimulus helpers
  task automatic burst_items(int carrier, int subframe, int symbol, int abort_beat);
    Burst burst;
    burst = new(carrier, subframe, symbol, abort_beat);
    claim_pointer_shadow[carrier] = (claim_pointer_shadow[carrier] + 1) % 3;
    burst.slot = claim_pointer_shadow[carrier];
    staging[carrier].push_back('{1, burst, 0});
    for (int beat = 0; beat < 300; beat++) begin
      staging[carrier].push_back('{0, burst, beat});
      if (beat == abort_beat) begin
        break;
      end
    end
    if (abort_beat < 0) begin
      good_bursts[carrier].push_back(burst);
    end
  endtask

  task automatic send(int carrier, int subframe, int symbol, int abort_beat = -1);
    staging[carrier].delete();
    burst_items(carrier, subframe, symbol, abort_beat);
    items = {items, staging[carrier]};
  endtask

  // Bursts of several carriers, interleaved beat by beat at random
  task automatic send_interleaved();
    int remaining;
    int carrier;
    remaining = 0;
    for (int index = 0; index < 4; index++) begin
      remaining += staging[index].size();
    end
    while (remaining > 0) begin
      carrier = $urandom_range(3);
      if (staging[carrier].size() > 0) begin
        items.push_back(staging[carrier].pop_front());
        remaining--;
      end
    end
  endtask

  task automatic wait_ingress();
    int limit;
    limit = 0;
    while ((items.size() > 0 || ing_valid) && limit < 200000) begin
      @(posedge clk);
      limit++;
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic wait_reads();
    int limit;
    limit = 0;
    while ((requests[0].size() > 0 || requests[1].size() > 0 || expected[0].size() > 0
            || expected[1].size() > 0 || req_valid[0] || req_valid[1] || pending_valid[0]
            || pending_valid[1]) && limit < 200000) begin
      @(posedge clk);
      limit++;
    end
    if (limit >= 200000) begin
      fail("reads did not finish");
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic read_all(int port, int carrier, int subframe, int symbol);
    for (int word = 0; word < 319; word++) begin
      requests[port].push_back('{carrier, subframe, symbol, word});
    end
    requests[port].push_back('{carrier, subframe, symbol, 319});
    requests[port].push_back('{carrier, subframe, symbol, 400});
    requests[port].push_back('{carrier, subframe, symbol, 511});
  endtask

  task automatic reset_dut();
    @(negedge clk);
    rst_n = 1'b0;
    model_reset();
    done_events = 0;
    for (int carrier = 0; carrier < 4; carrier++) begin
      claim_pointer_shadow[carrier] = 2;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  function automatic void check_done(string name, int start_errors);
    if (errors == start_errors) begin
      $display("PASS %s", name);
    end else begin
      $display("FAIL %s (%0d errors)", name, errors - start_errors);
    end
  endfunction

  // Whole bursts on every carrier, read back on both ports
  task automatic test_write_read();
    int start_errors;
    start_errors = errors;
    reset_dut();
    for (int carrier = 0; carrier < 4; carrier++) begin
      send(carrier, 1 + carrier, 0);
      send(carrier, 1 + carrier, 1);
      send(carrier, 1 + carrier, 2);
    end
    wait_ingress();
    if (done_events != 12) begin
      fail($sformatf("%0d slot_done events, expected 12", done_events));
    end
    for (int carrier = 0; carrier < 4; carrier++) begin
      for (int symbol = 0; symbol < 3; symbol++) begin
        read_all(carrier % 2, carrier, 1 + carrier, symbol);
        read_all(1 - carrier % 2, carrier, 1 + carrier, symbol);
      end
    end
    wait_reads();
    check_done("write_read", start_errors);
  endtask

  // Latency of a lone read, every bank and column
  task automatic test_latency();
    int start_errors;
    int worst;
    start_errors = errors;
    for (int bank = 0; bank < 16; bank++) begin
      latency_bank[bank] = -1;
    end
    for (int bank = 0; bank < 16; bank++) begin
      @(negedge clk);
      measure_reads = 1;
      requests[0].push_back('{bank / 4, 1 + bank / 4, 2, 300 + bank % 4});
      wait_reads();
      measure_reads = 0;
      requests[0].push_back('{bank / 4, 1 + bank / 4, 1, 100 + bank % 4});
      wait_reads();
    end
    worst = 0;
    for (int bank = 0; bank < 16; bank++) begin
      $display("read latency bank %0d (column %0d): %0d edges", bank, bank / 4, latency_bank[bank]);
      if (latency_bank[bank] > worst) begin
        worst = latency_bank[bank];
      end
      if (latency_bank[bank] < 1 || latency_bank[bank] > 7) begin
        fail($sformatf("read latency of bank %0d is %0d", bank, latency_bank[bank]));
      end
    end
    $display("FIGURE read_latency %0d", worst);
    check_done("latency", start_errors);
  endtask

  // Same symbol of a later subframe, and tags never written
  task automatic test_stale();
    int start_errors;
    start_errors = errors;
    reset_dut();
    send(0, 3, 0);
    send(0, 3, 1);
    send(0, 3, 2);
    send(0, 4, 0);
    wait_ingress();
    read_all(0, 0, 3, 0);
    read_all(1, 0, 4, 0);
    requests[0].push_back('{0, 3, 1, 7});
    requests[0].push_back('{0, 3, 2, 310});
    requests[0].push_back('{0, 5, 0, 0});
    requests[1].push_back('{1, 3, 0, 0});
    wait_reads();
    send(0, 4, 1);
    wait_ingress();
    requests[0].push_back('{0, 3, 1, 7});
    requests[0].push_back('{0, 4, 1, 7});
    requests[1].push_back('{0, 3, 1, 300});
    wait_reads();
    if (error_responses[0] == 0) begin
      fail("no error responses seen");
    end
    check_done("stale", start_errors);
  endtask

  // Reads of the oldest slot racing the burst that reuses it
  task automatic test_race(int lead, int offset, int port);
    int start_errors;
    int old_reads;
    int error_reads;
    start_errors = errors;
    reset_dut();
    claim_lead = lead;
    send(1, 6, 0);
    send(1, 6, 1);
    send(1, 6, 2);
    wait_ingress();
    old_reads = responses[0] + responses[1] - error_responses[0] - error_responses[1];
    error_reads = error_responses[0] + error_responses[1];
    for (int word = 0; word < 40; word++) begin
      requests[port].push_back('{1, 6, 0, word});
      requests[1 - port].push_back('{1, 6, 0, 39 - word});
    end
    repeat (offset) @(negedge clk);
    send(1, 7, 0);
    wait_reads();
    old_reads = responses[0] + responses[1] - error_responses[0] - error_responses[1] - old_reads;
    error_reads = error_responses[0] + error_responses[1] - error_reads;
    $display("race lead %0d offset %0d: %0d reads with old data, %0d errors", lead, offset, old_reads, error_reads);
    if (old_reads == 0 || error_reads == 0) begin
      fail("race did not cover both outcomes");
    end
    wait_ingress();
    read_all(port, 1, 7, 0);
    wait_reads();
    claim_lead = 1;
    check_done($sformatf("race lead %0d offset %0d %s", lead, offset, port_name[port]), start_errors);
  endtask

  // Reads queued behind a streaming burst of the same column when the reusing claim arrives
  task automatic test_race_queued(int tail);
    int start_errors;
    int old_reads;
    int error_reads;
    start_errors = errors;
    reset_dut();
    send(1, 6, 0);
    send(1, 6, 1);
    send(1, 6, 2);
    wait_ingress();
    old_reads = responses[0] + responses[1] - error_responses[0] - error_responses[1];
    error_reads = error_responses[0] + error_responses[1];
    send(1, 6, 3);
    send(1, 6, 4);
    while (items.size() > 302 + tail) begin
      @(negedge clk);
    end
    for (int count = 0; count < 60; count++) begin
      requests[0].push_back('{1, 6, 1, 0});
      requests[1].push_back('{1, 6, 1, 4 * (count % 3)});
    end
    wait_reads();
    wait_ingress();
    old_reads = responses[0] + responses[1] - error_responses[0] - error_responses[1] - old_reads;
    error_reads = error_responses[0] + error_responses[1] - error_reads;
    $display("queued race tail %0d: %0d reads with old data, %0d errors", tail, old_reads, error_reads);
    if (old_reads == 0 || error_reads == 0) begin
      fail("race did not cover both outcomes");
    end
    read_all(0, 1, 6, 4);
    wait_reads();
    check_done($sformatf("queued race tail %0d", tail), start_errors);
  endtask

  // Claims that overtake a burst's last beats: the third one reuses its slot, so it never
  // becomes readable
  task automatic test_overtake();
    int start_errors;
    item_t first_items [$];
    item_t tail [$];
    start_errors = errors;
    reset_dut();
    send(2, 1, 0);
    send(2, 1, 1);
    wait_ingress();
    staging[2].delete();
    burst_items(2, 1, 2, -1);
    void'(good_bursts[2].pop_back());
    first_items = staging[2];
    tail.delete();
    for (int count = 0; count < 3; count++) begin
      tail.push_front(first_items.pop_back());
    end
    items = {items, first_items};
    staging[2].delete();
    burst_items(2, 1, 3, 1);
    burst_items(2, 1, 4, 1);
    burst_items(2, 1, 5, -1);
    for (int index = 0; index < staging[2].size(); index++) begin
      if (staging[2][index].claim) begin
        items.push_back(staging[2][index]);
      end
    end
    items = {items, tail};
    for (int index = 0; index < staging[2].size(); index++) begin
      if (!staging[2][index].claim) begin
        items.push_back(staging[2][index]);
      end
    end
    wait_ingress();
    if (done_events != 3) begin
      fail($sformatf("%0d slot_done events, expected 3", done_events));
    end
    requests[0].push_back('{2, 1, 2, 0});
    requests[0].push_back('{2, 1, 2, 310});
    requests[0].push_back('{2, 1, 3, 0});
    read_all(1, 2, 1, 5);
    read_all(0, 2, 1, 1);
    wait_reads();
    check_done("overtaking claims", start_errors);
  endtask

  // Aborted bursts never become readable and still take their slot
  task automatic test_abort();
    int start_errors;
    start_errors = errors;
    reset_dut();
    send(2, 8, 0);
    send(2, 8, 1);
    send(2, 8, 2);
    send(2, 8, 3, 150);
    send(2, 8, 4, 0);
    wait_ingress();
    requests[0].push_back('{2, 8, 0, 5});
    requests[0].push_back('{2, 8, 1, 5});
    requests[0].push_back('{2, 8, 2, 5});
    requests[0].push_back('{2, 8, 3, 5});
    requests[0].push_back('{2, 8, 4, 0});
    wait_reads();
    send(2, 8, 5);
    wait_ingress();
    read_all(1, 2, 8, 5);
    requests[0].push_back('{2, 8, 2, 5});
    wait_reads();
    check_done("abort", start_errors);
  endtask

  // One carrier streaming back to back
  task automatic test_streaming();
    int start_errors;
    start_errors = errors;
    reset_dut();
    count_stalls = 1;
    stalls = 0;
    send(3, 9, 0);
    send(3, 9, 1);
    wait_ingress();
    count_stalls = 0;
    $display("streaming: %0d ing_ready stalls over 600 beats", stalls);
    if (stalls != 0) begin
      fail("ing_ready fell while one carrier streamed");
    end
    read_all(0, 3, 9, 0);
    read_all(1, 3, 9, 1);
    wait_reads();
    check_done("streaming", start_errors);
  endtask

  // All carriers interleaved, with reads on both ports of finished, stale and unknown tags
  task automatic test_contention(int rounds);
    int start_errors;
    int subframe [4];
    int symbol [4];
    start_errors = errors;
    reset_dut();
    ingress_gap = 10;
    read_gap[0] = 20;
    read_gap[1] = 30;
    for (int carrier = 0; carrier < 4; carrier++) begin
      subframe[carrier] = 0;
      symbol[carrier] = 0;
    end
    for (int round = 0; round < rounds; round++) begin
      for (int carrier = 0; carrier < 4; carrier++) begin
        staging[carrier].delete();
        for (int count = 0; count < 2; count++) begin
          int abort_beat;
          abort_beat = $urandom_range(9) == 0 ? int'($urandom_range(299)) : -1;
          burst_items(carrier, subframe[carrier], symbol[carrier], abort_beat);
          symbol[carrier]++;
          if (symbol[carrier] == 14) begin
            symbol[carrier] = 0;
            subframe[carrier] = (subframe[carrier] + 1) % 10;
          end
        end
      end
      send_interleaved();
      while (items.size() > 0) begin
        @(negedge clk);
        for (int port = 0; port < 2; port++) begin
          if (requests[port].size() < 4) begin
            int carrier;
            int back;
            int tag_symbol;
            int tag_subframe;
            carrier = $urandom_range(3);
            back = 3 + $urandom_range(4);
            tag_symbol = symbol[carrier] - back;
            tag_subframe = subframe[carrier];
            if (tag_symbol < 0) begin
              tag_symbol += 14;
              tag_subframe = (tag_subframe + 9) % 10;
            end
            if ($urandom_range(19) == 0) begin
              tag_subframe = (tag_subframe + 5) % 10;
            end
            requests[port].push_back('{carrier, tag_subframe, tag_symbol, int'($urandom_range(330))});
          end
        end
      end
    end
    wait_ingress();
    wait_reads();
    ingress_gap = 0;
    read_gap[0] = 0;
    read_gap[1] = 0;
    $display("contention: %0d read and %0d demapper responses, %0d and %0d errors",
             responses[0], responses[1], error_responses[0], error_responses[1]);
    check_done("contention", start_errors);
  endtask

  // A burst claimed with the tag of a readable slot: the older copy goes at the claim
  task automatic test_same_tag_readable();
    int start_errors;
    int errors_before;
    start_errors = errors;
    reset_dut();
    send(0, 4, 0);
    send(0, 4, 6);
    wait_ingress();
    read_all(0, 0, 4, 6);
    wait_reads();
    errors_before = error_responses[0];
    send(0, 4, 6);
    while (items.size() > 150) begin
      @(negedge clk);
    end
    for (int word = 0; word < 20; word++) begin
      requests[0].push_back('{0, 4, 6, word});
      requests[1].push_back('{0, 4, 6, 300 + word % 19});
    end
    wait_reads();
    if (error_responses[0] - errors_before != 20) begin
      fail($sformatf("%0d of 20 reads of an arriving copy answered without error", 20 - (error_responses[0] - errors_before)));
    end
    wait_ingress();
    read_all(0, 0, 4, 6);
    read_all(1, 0, 4, 6);
    wait_reads();
    check_done("same tag, older copy readable", start_errors);
  endtask

  // A burst claimed with the tag of a burst whose last beats are still to come: the older one
  // never becomes readable
  task automatic test_same_tag_in_flight();
    int start_errors;
    item_t first_items [$];
    item_t tail [$];
    start_errors = errors;
    reset_dut();
    send(3, 2, 0);
    wait_ingress();
    staging[3].delete();
    burst_items(3, 2, 6, -1);
    first_items = staging[3];
    tail.delete();
    for (int count = 0; count < 3; count++) begin
      tail.push_front(first_items.pop_back());
    end
    items = {items, first_items};
    staging[3].delete();
    burst_items(3, 2, 6, -1);
    items.push_back(staging[3][0]);
    items = {items, tail};
    for (int index = 1; index < staging[3].size(); index++) begin
      items.push_back(staging[3][index]);
    end
    while (items.size() > 100) begin
      @(negedge clk);
    end
    for (int word = 0; word < 30; word++) begin
      requests[word % 2].push_back('{3, 2, 6, 10 * word});
    end
    wait_reads();
    wait_ingress();
    if (done_events != 2) begin
      fail($sformatf("%0d slot_done events, expected 2", done_events));
    end
    read_all(0, 3, 2, 6);
    read_all(1, 3, 2, 6);
    requests[0].push_back('{3, 2, 0, 5});
    wait_reads();
    check_done("same tag, older copy still arriving", start_errors);
  endtask

  // Four carriers back to back with reads of other slots in flight: ingress is never held
  task automatic test_full_rate();
    int start_errors;
    start_errors = errors;
    reset_dut();
    for (int carrier = 0; carrier < 4; carrier++) begin
      send(carrier, 5, 0);
      send(carrier, 5, 1);
    end
    wait_ingress();
    count_stalls = 1;
    stalls = 0;
    for (int carrier = 0; carrier < 4; carrier++) begin
      staging[carrier].delete();
      burst_items(carrier, 5, 2, -1);
      burst_items(carrier, 5, 3, -1);
    end
    while (staging[0].size() > 0 || staging[1].size() > 0 || staging[2].size() > 0
           || staging[3].size() > 0) begin
      for (int carrier = 0; carrier < 4; carrier++) begin
        if (staging[carrier].size() > 0) begin
          items.push_back(staging[carrier].pop_front());
        end
      end
    end
    for (int word = 0; word < 1200; word++) begin
      requests[0].push_back('{word % 4, 5, 1, word % 319});
      requests[1].push_back('{3 - word % 4, 5, 0, (7 * word) % 319});
    end
    wait_ingress();
    wait_reads();
    count_stalls = 0;
    $display("full rate: %0d ing_ready stalls over 2400 beats", stalls);
    if (stalls != 0) begin
      fail("ing_ready fell without a read of the reused slot");
    end
    for (int carrier = 0; carrier < 4; carrier++) begin
      read_all(carrier % 2, carrier, 5, 2);
      read_all(1 - carrier % 2, carrier, 5, 3);
    end
    wait_reads();
    check_done("full rate", start_errors);
  endtask

  // Watchdog
  initial begin
    #5ms;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    for (int port = 0; port < 2; port++) begin
      req_valid[port] = 1'b0;
      req_carrier[port] = '0;
      req_subframe[port] = '0;
      req_symbol[port] = '0;
      req_word[port] = '0;
      responses[port] = 0;
      error_responses[port] = 0;
    end
    test_write_read();
    test_latency();
    test_stale();
    for (int port = 0; port < 2; port++) begin
      for (int offset = 3; offset < 12; offset += 2) begin
        test_race(1, offset, port);
      end
      test_race(0, 6, port);
    end
    for (int tail = 2; tail < 40; tail += 6) begin
      test_race_queued(tail);
    end
    test_overtake();
    test_abort();
    test_streaming();
    test_same_tag_readable();
    test_same_tag_in_flight();
    test_full_rate();
    test_contention(20);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
