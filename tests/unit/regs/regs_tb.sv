// Unit testbench of the register file and its core side, on asynchronous hclk and PLL clocks
`timescale 1ns/1ps

module regs_tb;
  import lundy_pkg::*;

  localparam real HCLK_HALF_NS = 1.25;
  localparam real REF_HALF_NS = 26.0415;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_VERSION = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_PLL_CTRL = 12'h010;
  localparam logic [11:0] ADDR_TRACK_CFG = 12'h014;
  localparam logic [11:0] ADDR_DETECT_CFG = 12'h018;
  localparam logic [11:0] ADDR_CARRIER_CFG = 12'h020;
  localparam logic [11:0] ADDR_STARTS = 12'h040;
  localparam logic [11:0] ADDR_NOISE_FLOOR = 12'h080;
  localparam logic [11:0] ADDR_DESC_DROPS = 12'h090;
  localparam logic [11:0] ADDR_DECODES = 12'h094;
  localparam logic [11:0] ADDR_BLIND_CYCLES = 12'h098;
  localparam logic [11:0] ADDR_ACS_UNITS = 12'h09C;

  localparam logic [31:0] MASK_TRACK = 32'h000F_FFFF;
  localparam logic [31:0] MASK_DETECT = 32'h0000_07FF;
  localparam logic [31:0] MASK_CARRIER = 32'h0001_71FF;

  // Clocks and resets
  logic hclk;
  logic ref_clk;
  logic hresetn;
  logic core_rst_n_port;
  logic core_clk;
  logic pll_lock;
  logic pll_reset;
  logic rst_n;

  initial begin
    hclk = 1'b0;
    forever #(HCLK_HALF_NS) hclk = ~hclk;
  end

  initial begin
    ref_clk = 1'b0;
    forever #(REF_HALF_NS) ref_clk = ~ref_clk;
  end

  lundy_pll u_pll (
    .ref_clk (ref_clk),
    .reset   (pll_reset),
    .div_ref (PLL_DIV_REF),
    .div_fb  (PLL_DIV_FB),
    .clk_out (core_clk),
    .lock    (pll_lock)
  );

  btr_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .reset_in_n (core_rst_n_port),
    .lock       (pll_lock),
    .test_mode  (1'b0),
    .rst_n      (rst_n)
  );

  // AHB
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  // Core side
  cfg_t        cfg;
  logic        cfg_valid;
  logic        sf_start;
  logic        cfg_req;
  logic        cfg_ack;
  logic        need_config;
  cfg_t        held_cfg;
  logic        snapshot_req;
  logic        snapshot_ack;
  logic [5:0]  status_index;
  logic [31:0] status_rdata;
  logic        snapshot_valid;
  logic [3:0]  ev_start;
  logic [3:0]  ev_end;
  logic [3:0]  ev_abort;
  logic [3:0]  ev_burst_error;
  logic        ev_decode;
  logic        ev_desc_drop;
  logic [63:0] noise_floor;
  logic        round_done;
  logic [15:0] round_cycles;
  logic [7:0]  round_candidates;

  btr_ahb_regs u_regs (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (3'd0),
    .hprot        (4'd3),
    .hmastlock    (1'b0),
    .hwdata       (hwdata),
    .hready       (hreadyout),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .pll_reset    (pll_reset),
    .pll_lock     (pll_lock),
    .core_rst_n   (rst_n),
    .core_port_rst_n (core_rst_n_port),
    .cfg_req      (cfg_req),
    .cfg_ack      (cfg_ack),
    .need_config  (need_config),
    .held_cfg     (held_cfg),
    .snapshot_req (snapshot_req),
    .snapshot_ack (snapshot_ack),
    .status_index (status_index),
    .status_rdata (status_rdata),
    .snapshot_valid (snapshot_valid)
  );

  btr_cfg_cdc u_cdc (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .cfg              (cfg),
    .cfg_valid        (cfg_valid),
    .cfg_load         (),
    .cfg_load_enables (),
    .sf_start         (sf_start),
    .cfg_req          (cfg_req),
    .cfg_ack          (cfg_ack),
    .need_config      (need_config),
    .held_cfg         (held_cfg),
    .snapshot_req     (snapshot_req),
    .snapshot_ack     (snapshot_ack),
    .status_index     (status_index),
    .status_rdata     (status_rdata),
    .snapshot_valid   (snapshot_valid),
    .ev_start         (ev_start),
    .ev_end           (ev_end),
    .ev_abort         (ev_abort),
    .ev_burst_error   (ev_burst_error),
    .ev_decode        (ev_decode),
    .ev_desc_drop     (ev_desc_drop),
    .noise_floor      (noise_floor),
    .round_done       (round_done),
    .round_cycles     (round_cycles),
    .round_candidates (round_candidates)
  );

  // Failure reporting
  int errors = 0;
  string test_name = "power_up";

  function automatic void fail(string message);
    $display("BENCH FAIL %s: %s at %0t", test_name, message, $time);
    errors++;
  endfunction

  // Watchdog
  initial begin
    #(3_000_000);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  // PLL model: lock 8 reference cycles after reset falls, then 19.2 MHz * 256 / 5 within 0.1 %
  int  lock_checks = 0;
  int  period_checks = 0;
  bit  lock_dropped;

  initial forever begin
    int ref_edges;
    @(negedge pll_reset);
    ref_edges = 0;
    // The model holds lock high for its first 10 ps (power-on clear); that pulse is not a lock
    while ((pll_lock !== 1'b1 || $realtime < 1.0) && pll_reset === 1'b0) begin
      @(posedge ref_clk);
      ref_edges++;
    end
    if (pll_reset === 1'b0) begin
      lock_checks++;
      if (ref_edges < 8 || ref_edges > 9) begin
        fail($sformatf("PLL locked after %0d reference edges", ref_edges));
      end
    end
  end

  always @(negedge pll_lock) begin
    lock_dropped = 1'b1;
  end

  initial forever begin
    realtime first_edge;
    @(posedge pll_lock);
    lock_dropped = 1'b0;
    // A lock that falls before the first core edge (the model's power-on pulse) is not timed
    @(posedge core_clk or negedge pll_lock);
    if (pll_lock !== 1'b1) begin
      continue;
    end
    first_edge = $realtime;
    repeat (1000) @(posedge core_clk or negedge pll_lock);
    if (!lock_dropped) begin
      period_checks++;
      if ($realtime - first_edge < 1016.23 || $realtime - first_edge > 1018.27) begin
        fail($sformatf("core clock period %0.4f ns", ($realtime - first_edge) / 1000.0));
      end
    end
  end

  // Captures seen by the core, and configurations it took into use when cfg_valid rose
  cfg_t captures[$];
  cfg_t valid_rises[$];
  logic cfg_valid_last = 1'b0;

  always @(negedge core_clk) begin
    if ($time > 0 && u_cdc.cfg_capture) begin
      captures.push_back(held_cfg);
    end
  end

  always @(posedge core_clk) begin
    #0.1;
    if (cfg_valid && !cfg_valid_last) begin
      valid_rises.push_back(cfg);
    end
    cfg_valid_last = cfg_valid;
  end

  // The held copy must never change while a handshake is open
  cfg_t held_last;
  logic open_last;

  always @(posedge hclk) begin
    open_last = u_regs.cfg_open;
    held_last = held_cfg;
    #0.1;
    if (open_last === 1'b1 && held_cfg !== held_last) begin
      fail("held copy changed while the handshake was open");
    end
  end

  localparam int COUNTERS_SEEN = 18 * 16 + 64 + 16 + 8;

  function automatic logic [COUNTERS_SEEN-1:0] snapshot_words();
    return {u_cdc.snapshot_count_q, u_cdc.snapshot_noise_q, u_cdc.snapshot_cycles_q, u_cdc.snapshot_candidates_q};
  endfunction

  // The held snapshot must change only while a snapshot request is open, never under a read
  logic [COUNTERS_SEEN-1:0] snapshot_last;
  bit                       snapshot_seen = 1'b0;

  always @(posedge core_clk) begin
    #0.1;
    if (snapshot_seen && snapshot_words() !== snapshot_last && snapshot_req !== 1'b1) begin
      fail("held snapshot changed with no snapshot request open");
    end
    snapshot_last = snapshot_words();
    snapshot_seen = 1'b1;
  end

  // hreadyout is high from the first edge with hresetn low
  logic reset_seen = 1'b0;

  always @(posedge hclk) begin
    reset_seen = ~hresetn;
  end

  always @(negedge hclk) begin
    if ($time > 10 && reset_seen && hreadyout !== 1'b1) begin
      fail("hreadyout low during reset");
    end
  end

  // AHB master, all transfers pipelined back to back
  typedef struct {
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [1:0]  trans;
  } ahb_op_t;

  ahb_op_t     ops[$];
  logic [31:0] op_rdata[$];
  int          op_wait[$];
  int          op_resp[$];

  function automatic ahb_op_t op(logic write, logic [11:0] addr, logic [31:0] wdata = 32'd0,
                                 logic [2:0] size = 3'b010, logic [1:0] trans = 2'b10);
    ahb_op_t result;
    result.write = write;
    result.addr = addr;
    result.size = size;
    result.wdata = wdata;
    result.trans = trans;
    return result;
  endfunction

  task automatic drive_address(int i);
    if (i < ops.size()) begin
      hsel = 1'b1;
      htrans = ops[i].trans;
      haddr = ops[i].addr;
      hwrite = ops[i].write;
      hsize = ops[i].size;
    end else begin
      hsel = 1'b0;
      htrans = 2'b00;
      haddr = 12'hFFC;
      hwrite = 1'b0;
      hsize = 3'b010;
    end
  endtask

  // Runs ops; release_reset = 1 raises hresetn together with the first address phase
  task automatic ahb_run(bit release_reset = 1'b0);
    int address_i;
    int data_i;
    logic ready;
    op_rdata.delete();
    op_wait.delete();
    op_resp.delete();
    for (int i = 0; i < ops.size(); i++) begin
      op_rdata.push_back(32'hDEAD_BEEF);
      op_wait.push_back(0);
      op_resp.push_back(0);
    end
    address_i = 0;
    data_i = -1;
    @(negedge hclk);
    if (release_reset) begin
      hresetn = 1'b1;
    end
    drive_address(address_i);
    forever begin
      ready = hreadyout;
      if (data_i >= 0) begin
        if (hresp) begin
          op_resp[data_i]++;
        end
        if (!ready) begin
          op_wait[data_i]++;
        end else begin
          op_rdata[data_i] = hrdata;
        end
      end
      @(negedge hclk);
      if (ready) begin
        data_i = (address_i < ops.size()) ? address_i : -1;
        if (address_i < ops.size()) begin
          address_i++;
        end
        if (data_i >= 0) begin
          hwdata = ops[data_i].write ? ops[data_i].wdata : 32'h5A5A_5A5A;
        end
        drive_address(address_i);
      end
      if (data_i < 0 && address_i >= ops.size()) begin
        break;
      end
    end
  endtask

  function automatic bit op_error(int i);
    if (op_resp[i] == 2 && op_wait[i] == 1) begin
      return 1'b1;
    end
    if (op_resp[i] != 0 || op_wait[i] != 0) begin
      fail($sformatf("op %0d at 0x%03h: malformed response (resp cycles %0d, wait cycles %0d)",
                     i, ops[i].addr, op_resp[i], op_wait[i]));
    end
    return 1'b0;
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    ops.delete();
    ops.push_back(op(1'b1, addr, data));
    ahb_run();
    if (op_error(0)) begin
      fail($sformatf("write 0x%03h got ERROR", addr));
    end
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    ops.delete();
    ops.push_back(op(1'b0, addr));
    ahb_run();
    if (op_error(0)) begin
      fail($sformatf("read 0x%03h got ERROR", addr));
    end
    data = op_rdata[0];
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s: read 0x%03h = 0x%08h, expected 0x%08h", what, addr, data, expected));
    end
  endtask

  // Configuration helpers
  function automatic cfg_t random_cfg();
    cfg_t value;
    value.rnti = 16'($urandom);
    value.max_misses = 4'($urandom);
    value.threshold = 8'($urandom);
    value.noise_shift = 3'($urandom);
    for (int c = 0; c < CARRIERS; c++) begin
      value.carrier[c].cell_id = 9'($urandom % 504);
      value.carrier[c].two_crs_ports = 1'($urandom);
      value.carrier[c].phich_ng = 2'($urandom);
      value.carrier[c].enable = 1'($urandom);
    end
    return value;
  endfunction

  function automatic logic [31:0] track_word(cfg_t value);
    return {12'd0, value.max_misses, value.rnti};
  endfunction

  function automatic logic [31:0] detect_word(cfg_t value);
    return {21'd0, value.noise_shift, value.threshold};
  endfunction

  function automatic logic [31:0] carrier_word(cfg_t value, int c);
    return {15'd0, value.carrier[c].enable, 1'b0, value.carrier[c].phich_ng, value.carrier[c].two_crs_ports,
            3'd0, value.carrier[c].cell_id};
  endfunction

  task automatic write_staging(cfg_t value);
    ops.delete();
    ops.push_back(op(1'b1, ADDR_TRACK_CFG, track_word(value)));
    ops.push_back(op(1'b1, ADDR_DETECT_CFG, detect_word(value)));
    for (int c = 0; c < CARRIERS; c++) begin
      ops.push_back(op(1'b1, ADDR_CARRIER_CFG + 12'(4 * c), carrier_word(value, c)));
    end
    ahb_run();
    for (int i = 0; i < ops.size(); i++) begin
      if (op_error(i)) begin
        fail("staging write got ERROR");
      end
    end
  endtask

  task automatic check_staging(cfg_t value, string what);
    expect_read(ADDR_TRACK_CFG, track_word(value), what);
    expect_read(ADDR_DETECT_CFG, detect_word(value), what);
    for (int c = 0; c < CARRIERS; c++) begin
      expect_read(ADDR_CARRIER_CFG + 12'(4 * c), carrier_word(value, c), what);
    end
  endtask

  // Waits until no apply or snapshot is pending or open and the core holds a configuration
  task automatic wait_quiet(string what);
    logic [31:0] ctrl;
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      reg_read(ADDR_CTRL, ctrl);
      reg_read(ADDR_STATUS, status);
      if (ctrl == 32'd0 && status == 32'h0000_0007) begin
        break;
      end
      polls++;
      if (polls > 2000) begin
        fail($sformatf("%s: no quiet state (CTRL 0x%0h, STATUS 0x%0h)", what, ctrl, status));
        break;
      end
    end
    repeat (4) @(negedge hclk);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic pulse_sf_start();
    @(negedge core_clk);
    sf_start = 1'b1;
    @(negedge core_clk);
    sf_start = 1'b0;
  endtask

  task automatic apply(cfg_t value);
    write_staging(value);
    reg_write(ADDR_CTRL, 32'd1);
  endtask

  function automatic string cfg_text(cfg_t value);
    return $sformatf("%021h", value);
  endfunction

  task automatic expect_captures(cfg_t expected[$], string what);
    if (captures.size() != expected.size()) begin
      fail($sformatf("%s: %0d captures, expected %0d", what, captures.size(), expected.size()));
      foreach (captures[i]) $display("  capture %0d %s", i, cfg_text(captures[i]));
    end else begin
      for (int i = 0; i < expected.size(); i++) begin
        if (captures[i] !== expected[i]) begin
          fail($sformatf("%s: capture %0d is %s, expected %s", what, i, cfg_text(captures[i]),
                         cfg_text(expected[i])));
        end
      end
    end
    captures.delete();
  endtask

  task automatic expect_cfg(cfg_t expected, string what);
    if (cfg !== expected) begin
      fail($sformatf("%s: cfg %s, expected %s", what, cfg_text(cfg), cfg_text(expected)));
    end
    if (cfg_valid !== 1'b1) begin
      fail($sformatf("%s: cfg_valid low", what));
    end
  endtask

  task automatic expect_valid_rises(cfg_t expected, string what);
    if (valid_rises.size() != 1) begin
      fail($sformatf("%s: cfg_valid rose %0d times, expected once", what, valid_rises.size()));
    end else if (valid_rises[0] !== expected) begin
      fail($sformatf("%s: cfg_valid rose with %s, expected %s", what, cfg_text(valid_rises[0]), cfg_text(expected)));
    end
    valid_rises.delete();
  endtask

  task automatic wait_lock();
    int waited;
    waited = 0;
    while (pll_lock !== 1'b1) begin
      @(negedge ref_clk);
      waited++;
      if (waited > 40) begin
        fail("PLL did not lock");
        break;
      end
    end
  endtask

  // Both resets together, as at power-up
  task automatic both_resets(int hclk_cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    core_rst_n_port = 1'b0;
    repeat (hclk_cycles) @(negedge hclk);
    hresetn = 1'b1;
    wait_lock();
    core_cycles(8);
    core_rst_n_port = 1'b1;
  endtask

  // Events into the counters
  int expected_count[18];

  task automatic clear_expected();
    for (int i = 0; i < 18; i++) begin
      expected_count[i] = 0;
    end
  endtask

  task automatic event_cycle(logic [17:0] pulses);
    @(negedge core_clk);
    for (int c = 0; c < CARRIERS; c++) begin
      ev_start[c] = pulses[4 * c];
      ev_end[c] = pulses[4 * c + 1];
      ev_abort[c] = pulses[4 * c + 2];
      ev_burst_error[c] = pulses[4 * c + 3];
    end
    ev_desc_drop = pulses[16];
    ev_decode = pulses[17];
    for (int i = 0; i < 18; i++) begin
      if (pulses[i] && expected_count[i] < 65535) begin
        expected_count[i]++;
      end
    end
    @(negedge core_clk);
    ev_start = '0;
    ev_end = '0;
    ev_abort = '0;
    ev_burst_error = '0;
    ev_desc_drop = 1'b0;
    ev_decode = 1'b0;
  endtask

  task automatic take_snapshot(string what);
    logic [31:0] ctrl;
    int polls;
    reg_write(ADDR_CTRL, 32'd2);
    polls = 0;
    forever begin
      reg_read(ADDR_CTRL, ctrl);
      if (ctrl[1] == 1'b0) begin
        break;
      end
      polls++;
      if (polls > 200) begin
        fail($sformatf("%s: snapshot did not complete", what));
        break;
      end
    end
  endtask

  task automatic check_snapshot(logic [63:0] noise, logic [31:0] blind, string what);
    for (int i = 0; i < 16; i++) begin
      expect_read(ADDR_STARTS + 12'(4 * i), 32'(expected_count[i]), what);
    end
    for (int c = 0; c < CARRIERS; c++) begin
      expect_read(ADDR_NOISE_FLOOR + 12'(4 * c), {16'd0, noise[16 * c +: 16]}, what);
    end
    expect_read(ADDR_DESC_DROPS, 32'(expected_count[16]), what);
    expect_read(ADDR_DECODES, 32'(expected_count[17]), what);
    expect_read(ADDR_BLIND_CYCLES, blind, what);
  endtask

  task automatic round(logic [15:0] cycles, logic [7:0] candidates);
    @(negedge core_clk);
    round_done = 1'b1;
    round_cycles = cycles;
    round_candidates = candidates;
    @(negedge core_clk);
    round_done = 1'b0;
    round_cycles = 16'hFFFF;
    round_candidates = 8'hFF;
  endtask

  // Tests
  cfg_t config_a;
  cfg_t config_b;
  cfg_t config_c;
  cfg_t config_d;
  cfg_t expected_list[$];
  logic [31:0] data;
  logic [63:0] noise;

  initial begin
    hresetn = 1'b0;
    core_rst_n_port = 1'b0;
    hsel = 1'b0;
    haddr = 12'd0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = 32'd0;
    sf_start = 1'b0;
    ev_start = '0;
    ev_end = '0;
    ev_abort = '0;
    ev_burst_error = '0;
    ev_decode = 1'b0;
    ev_desc_drop = 1'b0;
    noise_floor = 64'h1111_2222_3333_4444;
    round_done = 1'b0;
    round_cycles = '0;
    round_candidates = '0;
    clear_expected();

    // Power-up: both resets from an unknown start load the reset configuration
    test_name = "power_up";
    repeat (10) @(negedge hclk);
    hresetn = 1'b1;
    wait_lock();
    core_cycles(8);
    core_rst_n_port = 1'b1;
    wait_quiet(test_name);
    expected_list = {CFG_RESET};
    expect_captures(expected_list, test_name);
    expect_cfg(CFG_RESET, test_name);
    expect_valid_rises(CFG_RESET, test_name);

    // Reset values
    test_name = "reset_values";
    expect_read(ADDR_ID, 32'h4C42_5452, test_name);
    expect_read(ADDR_VERSION, 32'h0001_0000, test_name);
    expect_read(ADDR_CTRL, 32'd0, test_name);
    expect_read(ADDR_STATUS, 32'h0000_0007, test_name);
    expect_read(ADDR_PLL_CTRL, 32'd0, test_name);
    expect_read(ADDR_TRACK_CFG, 32'h000A_FFFC, test_name);
    expect_read(ADDR_DETECT_CFG, 32'h0000_0318, test_name);
    for (int c = 0; c < CARRIERS; c++) begin
      expect_read(ADDR_CARRIER_CFG + 12'(4 * c), 32'h0000_4000, test_name);
    end
    for (int a = 'h40; a <= 'h98; a += 4) begin
      expect_read(12'(a), 32'd0, test_name);
    end
    expect_read(ADDR_ACS_UNITS, 32'(ACS_UNITS), test_name);
    if (pll_reset !== 1'b0) begin
      fail("pll_reset not 0 after reset");
    end

    // Read and write, reserved bits read 0
    test_name = "read_write";
    reg_write(ADDR_TRACK_CFG, 32'hFFFF_FFFF);
    reg_write(ADDR_DETECT_CFG, 32'hFFFF_FFFF);
    for (int c = 0; c < CARRIERS; c++) begin
      reg_write(ADDR_CARRIER_CFG + 12'(4 * c), 32'hFFFF_FFFF);
    end
    expect_read(ADDR_TRACK_CFG, MASK_TRACK, test_name);
    expect_read(ADDR_DETECT_CFG, MASK_DETECT, test_name);
    for (int c = 0; c < CARRIERS; c++) begin
      expect_read(ADDR_CARRIER_CFG + 12'(4 * c), MASK_CARRIER, test_name);
    end
    config_a = random_cfg();
    write_staging(config_a);
    check_staging(config_a, test_name);

    // Back to back: each read right after a write of the same register
    ops.delete();
    ops.push_back(op(1'b1, ADDR_TRACK_CFG, 32'h1234_5678));
    ops.push_back(op(1'b0, ADDR_TRACK_CFG));
    ops.push_back(op(1'b1, ADDR_CARRIER_CFG + 12'h00C, 32'hFFFF_0155));
    ops.push_back(op(1'b0, ADDR_CARRIER_CFG + 12'h00C));
    ops.push_back(op(1'b0, ADDR_ID));
    ahb_run();
    for (int i = 0; i < ops.size(); i++) begin
      if (op_error(i)) begin
        fail("back-to-back access got ERROR");
      end
    end
    if (op_rdata[1] !== (32'h1234_5678 & MASK_TRACK)) begin
      fail($sformatf("read after write TRACK_CFG = 0x%08h", op_rdata[1]));
    end
    if (op_rdata[3] !== (32'hFFFF_0155 & MASK_CARRIER)) begin
      fail($sformatf("read after write CARRIER_CFG[3] = 0x%08h", op_rdata[3]));
    end
    if (op_rdata[4] !== 32'h4C42_5452) begin
      fail($sformatf("back-to-back ID = 0x%08h", op_rdata[4]));
    end
    write_staging(config_a);

    // IDLE and BUSY transfers have no effect
    ops.delete();
    ops.push_back(op(1'b1, ADDR_TRACK_CFG, 32'h0000_0000, 3'b010, 2'b00));
    ops.push_back(op(1'b1, ADDR_TRACK_CFG, 32'h0000_0000, 3'b010, 2'b01));
    ops.push_back(op(1'b1, ADDR_CTRL, 32'h0000_0003, 3'b010, 2'b00));
    ahb_run();
    for (int i = 0; i < ops.size(); i++) begin
      if (op_error(i)) begin
        fail("IDLE or BUSY got ERROR");
      end
    end
    check_staging(config_a, "idle_busy");
    expect_read(ADDR_CTRL, 32'd0, "idle_busy");

    // ERROR on unmapped addresses, wrong sizes and misaligned addresses
    test_name = "errors";
    begin
      logic [11:0] bad_addr[$];
      logic [2:0]  bad_size[$];
      bad_addr = {12'h01C, 12'h030, 12'h03C, 12'h0A0, 12'h0FC, 12'h100, 12'h414, 12'h800, 12'hFFC,
                  12'h014, 12'h014, 12'h014, 12'h014, 12'h015, 12'h016, 12'h017, 12'h00A, 12'h042};
      bad_size = {3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2,
                  3'd0, 3'd1, 3'd3, 3'd4, 3'd2, 3'd2, 3'd2, 3'd1, 3'd2};
      for (int i = 0; i < bad_addr.size(); i++) begin
        for (int write = 0; write < 2; write++) begin
          ops.delete();
          ops.push_back(op(1'(write), bad_addr[i], 32'h0000_0003, bad_size[i]));
          ops.push_back(op(1'b0, ADDR_ID));
          ahb_run();
          if (!op_error(0)) begin
            fail($sformatf("no ERROR for %s 0x%03h size %0d", write ? "write" : "read", bad_addr[i], bad_size[i]));
          end
          if (op_error(1) || op_rdata[1] !== 32'h4C42_5452) begin
            fail("transfer after an ERROR failed");
          end
        end
      end
    end
    check_staging(config_a, test_name);
    expect_read(ADDR_CTRL, 32'd0, test_name);
    expect_read(ADDR_PLL_CTRL, 32'd0, test_name);

    // Writes to read-only registers are ignored with OKAY
    test_name = "read_only";
    begin
      logic [11:0] ro_addr[$];
      logic [31:0] ro_value[$];
      ro_addr = {ADDR_ID, ADDR_VERSION, ADDR_STATUS, ADDR_STARTS, 12'h07C, ADDR_NOISE_FLOOR, ADDR_DESC_DROPS,
                 ADDR_DECODES, ADDR_BLIND_CYCLES, ADDR_ACS_UNITS};
      ro_value = {32'h4C42_5452, 32'h0001_0000, 32'h0000_0007, 32'd0, 32'd0, 32'd0, 32'd0,
                  32'd0, 32'd0, 32'(ACS_UNITS)};
      for (int i = 0; i < ro_addr.size(); i++) begin
        reg_write(ro_addr[i], 32'hFFFF_FFFF);
        expect_read(ro_addr[i], ro_value[i], test_name);
      end
    end

    // APPLY is captured by the core and used at the next subframe strobe
    test_name = "apply";
    captures.delete();
    valid_rises.delete();
    ops.delete();
    ops.push_back(op(1'b1, ADDR_CTRL, 32'd1));
    ops.push_back(op(1'b0, ADDR_CTRL));
    ahb_run();
    if (op_rdata[1] !== 32'd1) begin
      fail($sformatf("CTRL right after APPLY = 0x%08h", op_rdata[1]));
    end
    wait_quiet(test_name);
    expected_list = {config_a};
    expect_captures(expected_list, test_name);
    core_cycles(300);
    if (cfg !== CFG_RESET) begin
      fail("configuration used before the subframe strobe");
    end
    pulse_sf_start();
    core_cycles(2);
    expect_cfg(config_a, test_name);
    if (valid_rises.size() != 0) begin
      fail("cfg_valid fell during an apply");
    end

    // S3: APPLY during an open handshake stays pending, two pending APPLYs merge
    test_name = "apply_pending";
    config_b = random_cfg();
    config_c = random_cfg();
    config_d = random_cfg();
    write_staging(config_b);
    config_d = config_b;
    config_d.rnti = config_c.rnti;
    config_d.max_misses = config_c.max_misses;
    config_d.threshold = config_c.threshold;
    config_d.noise_shift = config_c.noise_shift;
    ops.delete();
    ops.push_back(op(1'b1, ADDR_CTRL, 32'd1));
    ops.push_back(op(1'b1, ADDR_TRACK_CFG, track_word(config_c)));
    ops.push_back(op(1'b1, ADDR_CTRL, 32'd1));
    ops.push_back(op(1'b1, ADDR_DETECT_CFG, detect_word(config_c)));
    ops.push_back(op(1'b1, ADDR_CTRL, 32'd1));
    ops.push_back(op(1'b0, ADDR_STATUS));
    ops.push_back(op(1'b0, ADDR_CTRL));
    ahb_run();
    if (op_rdata[5][3] !== 1'b1) begin
      fail("the later APPLYs were not written while the handshake was open");
    end
    if (op_rdata[6] !== 32'd1) begin
      fail($sformatf("CTRL with an APPLY pending = 0x%08h", op_rdata[6]));
    end
    wait_quiet(test_name);
    expected_list = {config_b, config_d};
    expect_captures(expected_list, test_name);
    pulse_sf_start();
    core_cycles(2);
    expect_cfg(config_d, test_name);

    // R7: an access in the first cycle after hresetn rises
    test_name = "hreset_first_cycle";
    @(negedge hclk);
    hresetn = 1'b0;
    ops.delete();
    ops.push_back(op(1'b1, ADDR_TRACK_CFG, 32'h0000_1111));
    ops.push_back(op(1'b1, ADDR_CTRL, 32'h0000_0003));
    ahb_run();
    repeat (3) @(negedge hclk);
    ops.delete();
    ops.push_back(op(1'b1, ADDR_DETECT_CFG, 32'h0000_0123));
    ops.push_back(op(1'b0, ADDR_DETECT_CFG));
    ops.push_back(op(1'b0, ADDR_TRACK_CFG));
    ops.push_back(op(1'b0, ADDR_CTRL));
    ahb_run(1'b1);
    if (op_error(0) || op_error(1) || op_error(2) || op_error(3)) begin
      fail("ERROR right after hresetn");
    end
    if (op_rdata[1] !== 32'h0000_0123) begin
      fail($sformatf("write in the first cycle after hresetn lost, read 0x%08h", op_rdata[1]));
    end
    if (op_rdata[2] !== 32'h000A_FFFC) begin
      fail($sformatf("write during hresetn took effect, TRACK_CFG 0x%08h", op_rdata[2]));
    end
    if (op_rdata[3] !== 32'd0) begin
      fail($sformatf("CTRL write during hresetn took effect, CTRL 0x%08h", op_rdata[3]));
    end
    expect_cfg(config_d, test_name);
    if (captures.size() != 0) begin
      fail("hresetn alone started a handshake");
    end

    // R8: hresetn alone in the middle of an apply, at every phase of the handshake
    for (int delay = 0; delay < 14; delay++) begin
      test_name = $sformatf("hreset_mid_apply_%0d", delay);
      config_a = random_cfg();
      write_staging(config_a);
      reg_write(ADDR_CTRL, 32'd1);
      repeat (delay) @(negedge hclk);
      hresetn = 1'b0;
      repeat (3) @(negedge hclk);
      hresetn = 1'b1;
      wait_quiet(test_name);
      if (delay == 0 && captures.size() == 0) begin
        expected_list = {};
      end else begin
        expected_list = {config_a};
      end
      expect_captures(expected_list, test_name);
      check_staging(CFG_RESET, test_name);
      if (expected_list.size() == 1) begin
        pulse_sf_start();
        core_cycles(2);
        expect_cfg(config_a, test_name);
      end
    end
    config_a = cfg;

    // hresetn falls 20 ps before an hclk edge around a CTRL.APPLY whose data phase ends at edge W. The
    // registers behind the bus flops must run on for two edges after the first edge with hresetn low,
    // so the APPLY starts at W + 1 with the whole staging copy, and a write whose address phase saw the
    // reset has no effect.
    for (int offset = -1; offset <= 2; offset++) begin
      realtime edge_w;
      realtime edge_fall;
      realtime held_change;
      realtime req_rise;
      cfg_t    staging_before;
      test_name = $sformatf("hreset_fall_before_w%s%0d", offset < 0 ? "" : "+", offset);
      config_b = random_cfg();
      write_staging(config_b);
      wait_quiet(test_name);
      captures.delete();
      held_change = 0;
      req_rise = 0;
      fork
        reg_write(ADDR_CTRL, 32'd1);
        begin
          // Address phase driven after a falling edge, sampled at W - 1
          wait (hsel === 1'b1 && htrans === 2'b10 && haddr === ADDR_CTRL && hwrite === 1'b1);
          edge_w = $realtime + 1.25 + 2.5;
          edge_fall = edge_w + 2.5 * offset;
          #(edge_fall - $realtime - 0.02);
          hresetn = 1'b0;
          staging_before = u_regs.staging_q;

          // Staging holds through the first two edges with hresetn low and is reset at the third
          repeat (2) begin
            @(posedge hclk);
            #0.1;
            if (u_regs.staging_q !== staging_before) begin
              fail("staging changed within two edges of the first edge with hresetn low");
            end
          end
          @(posedge hclk);
          #0.1;
          if (u_regs.staging_q !== CFG_RESET) begin
            fail("staging not reset at the third edge with hresetn low");
          end
        end
        begin
          cfg_t held_start;
          held_start = held_cfg;
          repeat (8) begin
            @(posedge hclk);
            #0.1;
            if (held_change == 0 && held_cfg !== held_start) held_change = $realtime - 0.1;
            if (req_rise == 0 && cfg_req === 1'b1) req_rise = $realtime - 0.1;
          end
        end
      join
      @(negedge hclk);
      hresetn = 1'b1;
      wait_quiet(test_name);
      if (offset < 0) begin
        expected_list = {};
        if (req_rise != 0) fail("a write whose address phase saw the reset opened a handshake");
      end else begin
        expected_list = {config_b};
        if (req_rise != edge_w + 2.5 || held_change != edge_w + 2.5) begin
          fail($sformatf("request at %0.3f ns and held copy at %0.3f ns, expected both at W + 1 = %0.3f ns",
                         req_rise, held_change, edge_w + 2.5));
        end
      end
      expect_captures(expected_list, test_name);
      check_staging(CFG_RESET, test_name);
      if (offset >= 0) begin
        pulse_sf_start();
        core_cycles(2);
        expect_cfg(config_b, test_name);
        config_a = config_b;
      end
    end

    // Core reset alone: the held copy is captured again and used at once
    test_name = "core_reset_need_config";
    valid_rises.delete();
    @(negedge core_clk);
    core_rst_n_port = 1'b0;
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(posedge core_clk);
      #0.1;
      if (rst_n !== (edge_count < 3)) begin
        fail($sformatf("core reset asserted after %0d edges", edge_count));
      end
    end
    core_cycles(3);
    if (cfg_valid !== 1'b0 || cfg !== CFG_RESET) begin
      fail("core reset did not clear the configuration");
    end
    repeat (10) @(negedge hclk);
    reg_read(ADDR_STATUS, data);
    if (data[2:0] !== 3'b001) begin
      fail($sformatf("STATUS during core reset 0x%08h", data));
    end
    core_cycles(20);
    core_rst_n_port = 1'b1;
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(posedge core_clk);
      #0.1;
      if (rst_n !== (edge_count == 3)) begin
        fail($sformatf("core reset released after %0d edges", edge_count));
      end
    end
    wait_quiet(test_name);
    expected_list = {config_a};
    expect_captures(expected_list, test_name);
    expect_valid_rises(config_a, test_name);
    expect_cfg(config_a, test_name);

    // R8: core reset alone in the middle of an apply
    for (int delay = 0; delay < 40; delay += 3) begin
      for (int length = 1; length < 8; length += 3) begin
        test_name = $sformatf("core_reset_mid_apply_%0d_%0d", delay, length);
        config_b = random_cfg();
        write_staging(config_b);
        valid_rises.delete();
        reg_write(ADDR_CTRL, 32'd1);
        core_cycles(delay + 1);
        core_rst_n_port = 1'b0;
        core_cycles(length);
        core_rst_n_port = 1'b1;
        wait_quiet(test_name);
        foreach (captures[i]) begin
          if (captures[i] !== config_b) begin
            fail($sformatf("capture %s, expected %s", cfg_text(captures[i]), cfg_text(config_b)));
          end
        end
        if (captures.size() == 0) begin
          fail("no capture");
        end
        captures.delete();
        expect_cfg(config_b, test_name);
        expect_valid_rises(config_b, test_name);
      end
    end

    // Loss of lock in the middle of an apply, through PLL_CTRL.RESET
    test_name = "lock_loss_mid_apply";
    config_c = random_cfg();
    write_staging(config_c);
    valid_rises.delete();
    ops.delete();
    ops.push_back(op(1'b1, ADDR_CTRL, 32'd1));
    ops.push_back(op(1'b1, ADDR_PLL_CTRL, 32'd1));
    ahb_run();
    repeat (4) @(negedge hclk);
    if (pll_lock !== 1'b0 || rst_n !== 1'b0) begin
      fail("PLL reset did not drop lock and assert the core reset");
    end
    expect_read(ADDR_STATUS, 32'h0000_0008, test_name);
    reg_write(ADDR_PLL_CTRL, 32'd0);
    wait_lock();
    wait_quiet(test_name);
    foreach (captures[i]) begin
      if (captures[i] !== config_c) begin
        fail($sformatf("capture %s, expected %s", cfg_text(captures[i]), cfg_text(config_c)));
      end
    end
    captures.delete();
    expect_cfg(config_c, test_name);
    expect_valid_rises(config_c, test_name);

    // S4: both resets load the reset configuration over an applied one
    test_name = "both_resets";
    config_a = random_cfg();
    apply(config_a);
    wait_quiet(test_name);
    captures.delete();
    valid_rises.delete();
    both_resets(10);
    wait_quiet(test_name);
    expected_list = {CFG_RESET};
    expect_captures(expected_list, test_name);
    expect_valid_rises(CFG_RESET, test_name);
    expect_cfg(CFG_RESET, test_name);
    check_staging(CFG_RESET, test_name);

    // S4 with the PLL held in reset and the core clock stopped
    test_name = "both_resets_no_clock";
    config_a = random_cfg();
    apply(config_a);
    wait_quiet(test_name);
    captures.delete();
    valid_rises.delete();
    reg_write(ADDR_PLL_CTRL, 32'd1);
    @(negedge hclk);
    hresetn = 1'b0;
    core_rst_n_port = 1'b0;
    repeat (10) @(negedge hclk);
    hresetn = 1'b1;
    repeat (20) @(negedge hclk);
    wait_lock();
    core_cycles(5);
    core_rst_n_port = 1'b1;
    wait_quiet(test_name);
    expected_list = {CFG_RESET};
    expect_captures(expected_list, test_name);
    expect_valid_rises(CFG_RESET, test_name);

    // Snapshot of counters, noise floors and the last blind-decoder round
    test_name = "snapshot";
    clear_expected();
    for (int i = 0; i < 18; i++) begin
      for (int n = 0; n <= i; n++) begin
        event_cycle(18'(1) << i);
      end
    end
    event_cycle(18'h3FFFF);
    noise = 64'hA1B2_C3D4_E5F6_0718;
    noise_floor = noise;
    round(16'd1900, 8'd24);
    round(16'd77, 8'd0);
    ops.delete();
    ops.push_back(op(1'b1, ADDR_CTRL, 32'd2));
    ops.push_back(op(1'b0, ADDR_CTRL));
    ops.push_back(op(1'b0, ADDR_STARTS));
    ahb_run();
    if (op_rdata[1] !== 32'd2) begin
      fail($sformatf("CTRL right after SNAPSHOT = 0x%08h", op_rdata[1]));
    end
    if (op_rdata[2] !== 32'd0) begin
      fail($sformatf("snapshot word read while busy = 0x%08h", op_rdata[2]));
    end
    take_snapshot(test_name);
    check_snapshot(noise, {16'd24, 16'd1900}, test_name);

    // Live counters move, the snapshot holds
    event_cycle(18'h3FFFF);
    noise_floor = ~noise;
    round(16'd1500, 8'd12);
    for (int i = 0; i < 18; i++) begin
      expected_count[i]--;
    end
    check_snapshot(noise, {16'd24, 16'd1900}, "snapshot_held");
    for (int i = 0; i < 18; i++) begin
      expected_count[i]++;
    end
    ops.delete();
    ops.push_back(op(1'b1, ADDR_CTRL, 32'd2));
    ops.push_back(op(1'b0, ADDR_STARTS + 12'h004));
    ops.push_back(op(1'b0, ADDR_BLIND_CYCLES));
    ahb_run();
    if (op_rdata[1] !== 32'd0 || op_rdata[2] !== 32'd0) begin
      fail($sformatf("snapshot words read while busy = 0x%08h 0x%08h", op_rdata[1], op_rdata[2]));
    end
    take_snapshot("snapshot_again");
    check_snapshot(~noise, {16'd12, 16'd1500}, "snapshot_again");

    // Saturation at 0xFFFF
    test_name = "saturation";
    @(negedge core_clk);
    ev_decode = 1'b1;
    core_cycles(65600);
    ev_decode = 1'b0;
    expected_count[17] = 65535;
    take_snapshot(test_name);
    check_snapshot(~noise, {16'd12, 16'd1500}, test_name);

    // hresetn alone during a snapshot
    test_name = "hreset_mid_snapshot";
    event_cycle(18'h00001);
    reg_write(ADDR_CTRL, 32'd2);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (2) @(negedge hclk);
    hresetn = 1'b1;
    take_snapshot(test_name);
    check_snapshot(~noise, {16'd12, 16'd1500}, test_name);

    // Core reset clears counters and snapshot
    test_name = "core_reset_counters";
    @(negedge core_clk);
    core_rst_n_port = 1'b0;
    core_cycles(8);
    core_rst_n_port = 1'b1;
    wait_quiet(test_name);
    captures.delete();
    clear_expected();
    check_snapshot(64'd0, 32'd0, test_name);
    take_snapshot(test_name);
    check_snapshot(~noise, 32'd0, test_name);

    // Core reset alone under back-to-back snapshot reads: each read returns the old word or 0, and 0
    // from the fourth hclk edge after the core's first reset edge until the next snapshot
    test_name = "core_reset_under_read";
    event_cycle(18'h20000);
    event_cycle(18'h20000);
    take_snapshot(test_name);
    expect_read(ADDR_DECODES, 32'd2, test_name);
    begin
      realtime reset_edge;
      realtime address_edge;
      bit      in_reset;
      reset_edge = 0;
      in_reset = 1'b1;
      fork
        begin
          @(negedge core_clk);
          core_rst_n_port = 1'b0;
          @(negedge rst_n);
          @(posedge core_clk);
          reset_edge = $realtime;
          core_cycles(12);
          core_rst_n_port = 1'b1;
          @(posedge rst_n);
          in_reset = 1'b0;
        end
        while (in_reset) begin
          @(negedge hclk);
          address_edge = $realtime + 3.75;
          reg_read(ADDR_DECODES, data);
          if (data !== 32'd2 && data !== 32'd0) begin
            fail($sformatf("DECODES read 0x%08h across a core reset", data));
          end
          if (reset_edge != 0 && address_edge > reset_edge + 3.5 * 2.5 && data !== 32'd0) begin
            fail($sformatf("DECODES read 0x%08h with its address phase %0.3f ns after the core's reset edge",
                           data, address_edge - reset_edge));
          end
        end
      join
    end
    wait_quiet(test_name);
    captures.delete();
    expect_read(ADDR_DECODES, 32'd0, test_name);
    clear_expected();
    take_snapshot(test_name);
    check_snapshot(~noise, 32'd0, test_name);

    // PLL_CTRL and STATUS
    test_name = "pll_ctrl";
    reg_write(ADDR_PLL_CTRL, 32'hFFFF_FFFF);
    expect_read(ADDR_PLL_CTRL, 32'd1, test_name);
    if (pll_reset !== 1'b1) begin
      fail("pll_reset not driven");
    end
    repeat (4) @(negedge hclk);
    expect_read(ADDR_STATUS, 32'h0000_0000, test_name);
    reg_write(ADDR_PLL_CTRL, 32'd0);
    wait_lock();
    wait_quiet(test_name);
    captures.delete();

    if (lock_checks == 0 || period_checks == 0) begin
      fail($sformatf("PLL model checked %0d times for lock and %0d for period", lock_checks, period_checks));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
