// Self-checking top-level testbench of lundy_btr
`timescale 1ns/1ps

module lundy_btr_tb;
  import lundy_pkg::*;

  // Image sizes
  localparam int RECIPE_LINES = 8192;
  localparam int CHANNEL_LINES = 16384;
  localparam int EXPLICIT_LINES = 262144;
  localparam int STREAM_LINES = 16384;
  localparam int CONTROL_LINES = 8192;
  localparam int EXPECT_LINES = 4096;

  // Edge counts of the interface
  localparam int READABLE_EDGES = 16;
  localparam int RESET_EDGES = 4;
  localparam int READ_LATENCY_LIMIT = 7;
  localparam int READ_STUCK_LIMIT = 200;
  localparam int INGRESS_HOLD_LIMIT = 7;
  localparam int PHASE_PRINT_LIMIT = 6;

  // Both resets together at power-up, the latest close of a handshake after an hclk reset, and the cycles
  // after an hclk reset in which STATUS.PLL_LOCK reads 0, in hclk cycles
  localparam int POWER_UP_HCLK = 8;
  localparam int HANDSHAKE_CLOSE_HCLK = 40;
  localparam int LOCK_SYNC_HCLK = 2;

  // hclk period, and the hclk edge after the first core edge in reset from which a snapshot read returns 0
  localparam realtime HCLK_PERIOD_NS = 2.5;
  localparam int SNAPSHOT_CLEAR_HCLK = 4;

  // hclk cycles that a PLL reset is held, at least the lock synchronizer's and the snapshot clear's
  localparam int PLL_RESET_HOLD_HCLK = 200;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_PLL_CTRL = 12'h010;
  localparam logic [11:0] REG_STARTS = 12'h040;
  localparam logic [11:0] REG_DESC_DROPS = 12'h090;
  localparam logic [11:0] REG_DECODES = 12'h094;
  localparam logic [11:0] REG_BLIND_CYCLES = 12'h098;
  localparam logic [11:0] REG_ACS_UNITS = 12'h09C;

  // Control opcodes
  localparam int OP_WAIT_CYCLES = 'h01;
  localparam int OP_WAIT_SEGMENT = 'h02;
  localparam int OP_SYNC = 'h03;
  localparam int OP_AHB_WRITE = 'h04;
  localparam int OP_AHB_READ = 'h05;
  localparam int OP_APPLY = 'h06;
  localparam int OP_SNAPSHOT = 'h07;
  localparam int OP_CORE_RESET = 'h08;
  localparam int OP_AHB_RESET = 'h09;
  localparam int OP_READ_MODE = 'h0A;
  localparam int OP_DESC_MODE = 'h0B;
  localparam int OP_WAIT_DESC = 'h0C;
  localparam int OP_LATENCY_SWEEP = 'h0D;
  localparam int OP_STREAM_HOLD = 'h0E;
  localparam int OP_WAIT_HELD = 'h0F;
  localparam int OP_RACE = 'h10;
  localparam int OP_WAIT_STATUS = 'h11;
  localparam int OP_AHB_IN_RESET = 'h12;
  localparam int OP_WAIT_HCLK = 'h13;
  localparam int OP_READ_ONE = 'h14;
  localparam int OP_BLIND_MEASURE = 'h15;
  localparam int OP_APPLY_RESET = 'h16;
  localparam int OP_READ_SPAN = 'h17;
  localparam int OP_SNAPSHOT_RESET = 'h18;
  localparam int OP_SNAPSHOT_PLL_RESET = 'h19;
  localparam int OP_END = 'hFF;

  // Read expectations
  localparam int EXPECT_DATA = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_EITHER = 2;
  localparam int EXPECT_ANY = 3;

  // Ports
  logic         re_valid;
  logic         re_ready;
  logic [191:0] re_data;
  logic [1:0]   re_carrier;
  logic [3:0]   re_symbol;
  logic         re_first;
  logic         re_last;
  logic         rd_req_valid;
  logic         rd_req_ready;
  logic [1:0]   rd_req_carrier;
  logic [3:0]   rd_req_subframe;
  logic [3:0]   rd_req_symbol;
  logic [8:0]   rd_req_word;
  logic         rd_rsp_valid;
  logic [127:0] rd_rsp_data;
  logic         rd_rsp_error;
  logic         desc_valid;
  logic         desc_ready;
  logic [31:0]  desc_data;
  logic         frame_sf_start;
  logic [3:0]   frame_sf_num;
  logic         ahb_hresetn;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic         ahb_hmastlock;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         hclk;
  logic         pll_ref_clk;
  logic         core_clk_out;
  logic         core_rst_n;
  logic         test_clk;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  lundy_btr dut (
    .re_valid(re_valid),
    .re_ready(re_ready),
    .re_data(re_data),
    .re_carrier(re_carrier),
    .re_symbol(re_symbol),
    .re_first(re_first),
    .re_last(re_last),
    .rd_req_valid(rd_req_valid),
    .rd_req_ready(rd_req_ready),
    .rd_req_carrier(rd_req_carrier),
    .rd_req_subframe(rd_req_subframe),
    .rd_req_symbol(rd_req_symbol),
    .rd_req_word(rd_req_word),
    .rd_rsp_valid(rd_rsp_valid),
    .rd_rsp_data(rd_rsp_data),
    .rd_rsp_error(rd_rsp_error),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .frame_sf_start(frame_sf_start),
    .frame_sf_num(frame_sf_num),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .hclk(hclk),
    .pll_ref_clk(pll_ref_clk),
    .core_clk_out(core_clk_out),
    .core_rst_n(core_rst_n),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // Run selection and images
  string test_name;
  string case_path;
  real reference_period_ns;
  logic [127:0] recipe_image [RECIPE_LINES];
  logic [79:0]  channel_image [CHANNEL_LINES];
  logic [31:0]  explicit_image [EXPLICIT_LINES];
  logic [127:0] stream_image [STREAM_LINES];
  logic [127:0] control_image [CONTROL_LINES];
  logic [63:0]  expect_image [EXPECT_LINES];
  int recipe_count;
  int channel_count;
  int explicit_count;
  int stream_count;
  int control_count;
  int expect_count;
  bit workload_figures;
  bit toggle_test_clock;
  bit power_up_status;
  bit early_core_release;
  int watchdog_us;

  // Progress and errors
  int cycle;
  int step;
  int error_count;
  int printed_count;
  bit bench_running;

  // Clocks
  initial begin
    pll_ref_clk = 1'b0;
    hclk = 1'b0;
    test_clk = 1'b0;
    reference_period_ns = 52.083;
    if (!$value$plusargs("period_ns=%f", reference_period_ns)) begin
      $display("NOTE no +period_ns given, PLL reference at %0.3f ns", reference_period_ns);
    end
  end

  initial begin
    #0.1;
    forever #(reference_period_ns / 2.0) pll_ref_clk = ~pll_ref_clk;
  end

  initial begin
    forever #1.25 hclk = ~hclk;
  end

  initial begin
    #0.2;
    wait (bench_running);
    if (toggle_test_clock) begin
      forever #5.0 test_clk = ~test_clk;
    end
  end

  always @(posedge core_clk_out) begin
    cycle <= cycle + 1;
  end

  int hclk_edges;
  initial hclk_edges = 0;
  always @(posedge hclk) begin
    hclk_edges <= hclk_edges + 1;
  end

  // Reporting
  string phase_name;
  int phase_printed;
  int phase_hidden;

  function automatic string run_label();
    return phase_name == "" ? test_name : {test_name, " [", phase_name, "]"};
  endfunction

  function automatic void end_phase();
    if (phase_hidden > 0) begin
      $display("BENCH FAIL %s: %0d more mismatches in this phase", run_label(), phase_hidden);
    end
    phase_name = "";
    phase_printed = 0;
    phase_hidden = 0;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    if (phase_name != "" && phase_printed >= PHASE_PRINT_LIMIT) begin
      phase_hidden++;
      return;
    end
    phase_printed++;
    printed_count++;
    $display("BENCH FAIL %s: %s (core cycle %0d, step %0d, time %0t)", run_label(), message, cycle, step, $time);
    if (printed_count >= 20) begin
      $display("BENCH FAIL %s: too many errors, stopping", test_name);
      $finish;
    end
  endfunction

  function automatic void fatal(input string message);
    $display("BENCH FAIL %s: %s (core cycle %0d, step %0d, time %0t)", run_label(), message, cycle, step, $time);
    $finish;
  endfunction

  function automatic string describe_desc(input logic [31:0] value);
    string kind;
    case (value[31:30])
      2'd1: kind = "START";
      2'd2: kind = "END";
      2'd3: kind = "ABORT";
      default: kind = "TYPE0";
    endcase
    return $sformatf("%s carrier %0d subframe %0d symbol %0d config %h payload %h (%h)", kind,
                     value[29:28], value[27:24], value[23:20], value[19:16], value[14:0], value);
  endfunction

  // Stimulus synthesis

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value ^ (value >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic int noise_sample(input logic [31:0] seed_hash, input int re, input int antenna,
                                      input int component, input int gain);
    logic [31:0] h;
    int sum;
    h = mix32(seed_hash ^ 32'((re << 2) | (antenna << 1) | component));
    sum = int'(h[7:0]) + int'(h[15:8]) + int'(h[23:16]) + int'(h[31:24]) - 510;
    return (sum * gain) >>> 8;
  endfunction

  function automatic int saturate12(input int value);
    if (value > 2047) begin
      return 2047;
    end
    if (value < -2048) begin
      return -2048;
    end
    return value;
  endfunction

  function automatic int signed10(input logic [9:0] value);
    return int'($signed(value));
  endfunction

  // Received beat: channel per RB and port pair, AWGN, 12-bit saturation
  function automatic logic [191:0] synthesize_beat(input int recipe, input int beat);
    logic [127:0] line;
    logic [31:0] seed;
    logic [31:0] seed_noise;
    logic [31:0] seed_data;
    logic [31:0] data_hash;
    logic [31:0] explicit_word;
    logic [79:0] gains;
    logic [3:0] code [2];
    logic [191:0] word;
    int mode;
    int amplitude;
    int amplitude_boost;
    int gain;
    int channel;
    int offset;
    bit port1;
    line = recipe_image[1 + recipe];
    seed = line[31:0];
    offset = int'(line[51:32]);
    channel = int'(line[59:52]);
    amplitude = int'(line[71:60]);
    gain = int'(line[79:72]);
    mode = int'(line[81:80]);
    port1 = line[82];
    amplitude_boost = int'(line[95:84]);
    seed_noise = mix32(seed);
    seed_data = mix32(seed ^ 32'h9E3779B9);
    word = '0;
    explicit_word = port1 ? explicit_image[1 + offset + beat] : explicit_image[1 + offset + beat / 2];
    for (int k = 0; k < 4; k++) begin
      int re;
      int rb;
      re = 4 * beat + k;
      rb = re / 12;
      code[0] = 4'b0000;
      code[1] = 4'b0000;
      if (mode == 1) begin
        data_hash = mix32(seed_data ^ 32'(re));
        code[0] = {2'b01, data_hash[0], data_hash[1]};
        code[1] = {1'b0, port1, data_hash[2], data_hash[3]};
      end else if (mode == 2) begin
        if (port1) begin
          code[0] = explicit_word[8 * k +: 4];
          code[1] = explicit_word[8 * k + 4 +: 4];
        end else begin
          code[0] = explicit_word[16 * (beat % 2) + 4 * k +: 4];
        end
      end
      gains = channel_image[1 + channel * 100 + rb];
      for (int a = 0; a < 2; a++) begin
        int sum_i;
        int sum_q;
        int value_i;
        int value_q;
        sum_i = 0;
        sum_q = 0;
        for (int p = 0; p < 2; p++) begin
          if (code[p][2]) begin
            int sign_i;
            int sign_q;
            int h_re;
            int h_im;
            int scale;
            sign_i = code[p][1] ? -1 : 1;
            sign_q = code[p][0] ? -1 : 1;
            scale = code[p][3] ? amplitude_boost : amplitude;
            h_re = signed10(gains[20 * (2 * p + a) +: 10]);
            h_im = signed10(gains[20 * (2 * p + a) + 10 +: 10]);
            sum_i += scale * (h_re * sign_i - h_im * sign_q);
            sum_q += scale * (h_re * sign_q + h_im * sign_i);
          end
        end
        value_i = saturate12((sum_i >>> 8) + noise_sample(seed_noise, re, a, 0, gain));
        value_q = saturate12((sum_q >>> 8) + noise_sample(seed_noise, re, a, 1, gain));
        word[24 * (4 * a + k) +: 24] = {value_q[11:0], value_i[11:0]};
      end
    end
    return word;
  endfunction

  // Ring formats

  function automatic void compress_beat(input logic [191:0] beat, output logic [127:0] data,
                                        output logic [5:0] exponents);
    data = '0;
    exponents = '0;
    for (int a = 0; a < 2; a++) begin
      int values [8];
      int exponent;
      for (int k = 0; k < 4; k++) begin
        values[2 * k] = int'($signed(beat[24 * (4 * a + k) +: 12]));
        values[2 * k + 1] = int'($signed(beat[24 * (4 * a + k) + 12 +: 12]));
      end
      exponent = 4;
      for (int e = 4; e >= 0; e--) begin
        bit fits;
        fits = 1;
        for (int i = 0; i < 8; i++) begin
          if ((values[i] >>> e) > 127 || (values[i] >>> e) < -128) begin
            fits = 0;
          end
        end
        if (fits) begin
          exponent = e;
        end
      end
      exponents[3 * a +: 3] = 3'(exponent);
      for (int k = 0; k < 4; k++) begin
        int mantissa_i;
        int mantissa_q;
        mantissa_i = values[2 * k] >>> exponent;
        mantissa_q = values[2 * k + 1] >>> exponent;
        data[16 * (4 * a + k) +: 16] = {mantissa_q[7:0], mantissa_i[7:0]};
      end
    end
  endfunction

  // Configuration as the bench knows it (carrier enables only)
  bit [3:0] staging_enable;
  bit [3:0] held_enable;
  bit [3:0] pending_enable;
  bit pending_valid;
  bit [3:0] active_enable;

  // Ring scoreboard: three slots per carrier, reused in claim order
  typedef struct {
    bit used;
    int subframe;
    int symbol;
    int claim_edge;
    bit complete;
    int last_edge;
  } slot_t;

  slot_t slot_table [4][3];
  logic [127:0] shadow_data [4][3][300];
  logic [127:0] shadow_exponent [4][3][19];
  int claim_count [4];
  int last_claim_edge;
  int last_claim_carrier;
  int last_claim_subframe;
  int last_claim_symbol;
  int open_slot [4];
  int open_count [4];
  bit strobe_seen;
  int strobe_number;
  bit symbol0_seen [4];
  int latched_subframe [4];
  int tag_history_subframe [4][8];
  int tag_history_symbol [4][8];
  int tag_history_count [4];

  // Stream state
  int stream_pc;
  bit stream_finished;
  bit segment_active;
  int segment_id;
  int segment_gap;
  int segment_window;
  bit segment_strobe;
  bit segment_strobe_done;
  int segment_strobe_at;
  int segment_strobe_number;
  int segment_gap_probability;
  int segment_entries;
  bit segment_steady;
  int steady_first_segment;
  int steady_beats;
  int steady_edges;
  int steady_low;
  int steady_first_low;
  int steady_first_edge;
  int segment_accepted;
  int segment_done_id;
  int entry_carrier [4];
  int entry_symbol [4];
  int entry_beats [4];
  int entry_last_at [4];
  bit entry_first [4];
  int entry_recipe [4];
  int entry_sent [4];
  int round_robin;
  bit presenting;
  int present_entry;
  int beats_accepted;
  int hold_limit;
  int sync_posted;
  int control_edge [16];
  int verdict_edge [16];
  int blind_figure;
  int blind_measurements;

  // Read port state
  typedef struct {
    int kind;
    int accept_edge;
    logic [127:0] data;
    int carrier;
    int subframe;
    int symbol;
    int word;
    bit sweep;
  } read_expect_t;

  read_expect_t read_queue [$];
  int read_mode;
  int read_probability;
  int race_carrier;
  int race_cycles;
  int race_subframe;
  int race_symbol;
  bit directed_valid;
  int directed_request;
  int span_request;
  int span_next;
  int span_last;
  bit span_presenting;
  bit read_presenting;
  int sweep_queue [$];
  bit sweep_active;
  int sweep_max_latency;
  int sweep_count;
  int contended_max_latency;
  int reads_accepted;
  int reads_checked_data;
  int reads_checked_error;
  int race_old_data;
  int race_errors;

  // Descriptor state
  int desc_mode;
  int desc_probability;
  bit drops_allowed;
  int expect_queue [4][$];
  int expect_pointer [4];
  int presumed_drops;
  int descriptors_received;
  int expect_window [EXPECT_LINES];

  bit desc_waiting;
  logic [31:0] desc_waiting_data;
  int desc_offer_edge;
  bit re_ready_seen;
  int re_ready_low;

  // Core reset tracking, and the core edge count at which the core clock last stopped
  bit powering_up;
  int clock_stop_cycle;
  bit clock_return_low;
  bit core_reset_asserted;
  int core_reset_edge;
  int core_release_edge;
  bit first_read_after_reset;

  // Image loading

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_images();
    string names [6];
    names = '{"recipes.hex", "channels.hex", "explicit.hex", "stream.hex", "control.hex", "expect.hex"};
    foreach (names[i]) begin
      if (!file_exists({case_path, names[i]})) begin
        fatal($sformatf("missing vector file %s%s (run model/scenario.py)", case_path, names[i]));
      end
    end
    foreach (recipe_image[i]) recipe_image[i] = '0;
    foreach (channel_image[i]) channel_image[i] = '0;
    foreach (explicit_image[i]) explicit_image[i] = '0;
    foreach (stream_image[i]) stream_image[i] = '0;
    foreach (control_image[i]) control_image[i] = '0;
    foreach (expect_image[i]) expect_image[i] = '0;
    $readmemh({case_path, "recipes.hex"}, recipe_image);
    $readmemh({case_path, "channels.hex"}, channel_image);
    $readmemh({case_path, "explicit.hex"}, explicit_image);
    $readmemh({case_path, "stream.hex"}, stream_image);
    $readmemh({case_path, "control.hex"}, control_image);
    $readmemh({case_path, "expect.hex"}, expect_image);

    // Headers: magic and line count
    if (recipe_image[0][127:96] != "RCP1") fatal("recipes.hex has no RCP1 header");
    if (channel_image[0][79:48] != "CHN1") fatal("channels.hex has no CHN1 header");
    if (explicit_image[0][31:24] != 8'hE5) fatal("explicit.hex has no header");
    if (stream_image[0][127:96] != "STR1") fatal("stream.hex has no STR1 header");
    if (control_image[0][127:96] != "CTL1") fatal("control.hex has no CTL1 header");
    if (expect_image[0][63:32] != "EXP1") fatal("expect.hex has no EXP1 header");
    recipe_count = int'(recipe_image[0][31:0]);
    channel_count = int'(channel_image[0][31:0]);
    explicit_count = int'(explicit_image[0][23:0]);
    stream_count = int'(stream_image[0][31:0]);
    control_count = int'(control_image[0][31:0]);
    expect_count = int'(expect_image[0][31:0]);
    if (recipe_count >= RECIPE_LINES || channel_count >= CHANNEL_LINES || explicit_count >= EXPLICIT_LINES
        || stream_count >= STREAM_LINES || control_count >= CONTROL_LINES || expect_count >= EXPECT_LINES) begin
      fatal("vector file larger than the bench's image");
    end
    if (stream_image[stream_count][127:124] != 4'hF) fatal("stream.hex does not end with its end line");
    if (control_image[control_count][127:120] != 8'(OP_END)) fatal("control.hex does not end with END");
    workload_figures = control_image[0][64];
    toggle_test_clock = control_image[0][65];
    power_up_status = control_image[0][66];
    early_core_release = control_image[0][67];
    watchdog_us = int'(control_image[0][95:80]);

    // Expected descriptors by carrier
    for (int i = 1; i <= expect_count; i++) begin
      logic [63:0] line;
      line = expect_image[i];
      if (line[63:60] != 4'h1) fatal($sformatf("expect.hex line %0d has no descriptor tag", i));
      expect_queue[line[29:28]].push_back(i);
      expect_window[i] = int'(line[59:56]);
    end
    $display("NOTE run %s: %0d recipes, %0d stream lines, %0d control lines, %0d descriptors expected",
             test_name, recipe_count, stream_count, control_count, expect_count);
  endtask

  // Scoreboard updates

  task automatic record_claim(input int carrier, input int symbol, input int edge_number);
    int index;
    for (int other = 0; other < 3; other++) begin
      if (slot_table[carrier][other].subframe == latched_subframe[carrier]
          && slot_table[carrier][other].symbol == symbol) begin
        slot_table[carrier][other].used = 0;
      end
    end
    index = claim_count[carrier] % 3;
    claim_count[carrier]++;
    slot_table[carrier][index].used = 1;
    slot_table[carrier][index].subframe = latched_subframe[carrier];
    slot_table[carrier][index].symbol = symbol;
    slot_table[carrier][index].claim_edge = edge_number;
    last_claim_edge = edge_number;
    last_claim_carrier = carrier;
    last_claim_subframe = latched_subframe[carrier];
    last_claim_symbol = symbol;
    slot_table[carrier][index].complete = 0;
    slot_table[carrier][index].last_edge = 0;
    for (int j = 0; j < 19; j++) begin
      shadow_exponent[carrier][index][j] = '0;
    end
    open_slot[carrier] = index;
    open_count[carrier] = 0;
    tag_history_subframe[carrier][tag_history_count[carrier] % 8] = latched_subframe[carrier];
    tag_history_symbol[carrier][tag_history_count[carrier] % 8] = symbol;
    tag_history_count[carrier]++;
  endtask

  // One accepted beat, in the ingress rules of the specification
  task automatic record_beat(input int carrier, input int symbol, input bit first, input bit last,
                             input logic [191:0] beat, input int edge_number);
    logic [127:0] data;
    logic [5:0] exponents;
    if (first) begin
      if (symbol == 0 && strobe_seen) begin
        symbol0_seen[carrier] = 1;
        latched_subframe[carrier] = strobe_number;
      end
      open_slot[carrier] = -1;
      if (active_enable[carrier] && symbol <= 13 && (symbol == 0 ? strobe_seen : symbol0_seen[carrier])) begin
        record_claim(carrier, symbol, edge_number);
      end
    end else if (open_slot[carrier] >= 0) begin
      open_count[carrier]++;
    end
    if (open_slot[carrier] >= 0) begin
      int index;
      int count;
      index = open_slot[carrier];
      count = open_count[carrier];
      compress_beat(beat, data, exponents);
      shadow_data[carrier][index][count] = data;
      shadow_exponent[carrier][index][count / 16][6 * (count % 16) +: 6] = exponents;
      if (last || count == 299) begin
        if (last && count == 299) begin
          slot_table[carrier][index].complete = 1;
          slot_table[carrier][index].last_edge = edge_number;
        end
        open_slot[carrier] = -1;
      end
    end
  endtask

  // Stream of RE beats

  task automatic load_segment();
    logic [127:0] line;
    forever begin
      if (stream_pc > stream_count) begin
        stream_finished = 1;
        return;
      end
      line = stream_image[stream_pc];
      case (line[127:124])
        4'h1: begin
          segment_active = 1;
          segment_gap = int'(line[123:108]);
          segment_window = int'(line[107:104]);
          segment_strobe = line[103];
          segment_strobe_number = int'(line[99:96]);
          segment_strobe_at = int'(line[95:80]);
          segment_gap_probability = int'(line[79:72]);
          segment_entries = int'(line[71:68]);
          segment_steady = line[64];
          segment_id = int'(line[31:0]);
          segment_strobe_done = 0;
          segment_accepted = 0;
          round_robin = 0;
          if (segment_entries > 4) fatal("stream segment with more than four bursts");
          for (int e = 0; e < segment_entries; e++) begin
            logic [127:0] entry;
            entry = stream_image[stream_pc + 1 + e];
            if (entry[127:124] != 4'h2) fatal($sformatf("stream line %0d is not a burst entry", stream_pc + 1 + e));
            entry_carrier[e] = int'(entry[123:122]);
            entry_symbol[e] = int'(entry[121:118]);
            entry_beats[e] = int'(entry[117:108]);
            entry_last_at[e] = int'(entry[107:98]);
            entry_first[e] = entry[97];
            entry_recipe[e] = int'(entry[95:64]);
            entry_sent[e] = 0;
          end
          stream_pc += 1 + segment_entries;
          return;
        end
        4'h3: begin
          if (sync_posted < int'(line[31:0])) begin
            return;
          end
          stream_pc++;
        end
        4'h4: begin
          string name;
          end_phase();
          name = "";
          for (int k = 14; k >= 0; k--) begin
            if (line[8 * k +: 8] != 8'h00) begin
              name = {name, string'(line[8 * k +: 8])};
            end
          end
          phase_name = name;
          $display("NOTE phase %s from core cycle %0d", name, cycle);
          stream_pc++;
        end
        4'hF: begin
          stream_finished = 1;
          return;
        end
        default: fatal($sformatf("stream line %0d has an unknown type", stream_pc));
      endcase
    end
  endtask

  function automatic bit segment_complete();
    for (int e = 0; e < segment_entries; e++) begin
      if (entry_sent[e] < entry_beats[e]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic finish_segment();
    if (segment_strobe && !segment_strobe_done) begin
      fail($sformatf("segment %0d ended before its strobe offset %0d", segment_id, segment_strobe_at));
    end
    segment_done_id = segment_id;
    segment_active = 0;
  endtask

  task automatic fire_strobe(input int number);
    frame_sf_start = 1'b1;
    frame_sf_num = 4'(number);
    strobe_seen = 1;
    strobe_number = number;
    if (pending_valid) begin
      active_enable = pending_enable;
      pending_valid = 0;
    end
  endtask

  // A steady segment that directly follows a steady one is offered from the next edge on
  function automatic bit steady_follows();
    logic [127:0] line;
    if (stream_pc > stream_count) begin
      return 0;
    end
    line = stream_image[stream_pc];
    return line[127:124] == 4'h1 && line[64] && line[123:108] == '0;
  endfunction

  task automatic report_steady();
    $display("NOTE steady segments %0d to %0d: %0d beats in %0d edges, re_ready low at %0d", steady_first_segment,
             segment_id, steady_beats, steady_edges, steady_low);
    if (steady_low > 0 || steady_edges != steady_beats) begin
      fail($sformatf("re_valid high at every edge of segments %0d to %0d, but %0d beats took %0d edges with re_ready low at %0d of them (first at edge %0d)",
                     steady_first_segment, segment_id, steady_beats, steady_edges, steady_low, steady_first_low));
    end
    steady_beats = 0;
    steady_low = 0;
    steady_first_edge = -1;
  endtask

  task automatic stream_step();
    frame_sf_start = 1'b0;

    // Next beat once the last one was taken
    if (!presenting) begin
      re_valid = 1'b0;
      re_first = 1'b0;
      re_last = 1'b0;
      if (!segment_active && !stream_finished) begin
        load_segment();
      end
      if (!segment_active) begin
        return;
      end
      if (segment_gap > 0) begin
        segment_gap--;
        return;
      end
      if (segment_strobe && !segment_strobe_done && segment_accepted == segment_strobe_at) begin
        fire_strobe(segment_strobe_number);
        segment_strobe_done = 1;
      end
      if (segment_complete()) begin
        bit chained;
        chained = segment_steady && steady_follows();
        if (segment_steady && !chained) begin
          report_steady();
        end
        finish_segment();
        if (!chained) begin
          return;
        end
        load_segment();
      end
      if (hold_limit >= 0 && beats_accepted >= hold_limit) begin
        return;
      end
      if (segment_gap_probability > 0 && ($urandom % 256) < segment_gap_probability) begin
        return;
      end
      for (int n = 0; n < segment_entries; n++) begin
        int e;
        e = (round_robin + n) % segment_entries;
        if (entry_sent[e] < entry_beats[e]) begin
          present_entry = e;
          round_robin = (e + 1) % segment_entries;
          break;
        end
      end
      re_valid = 1'b1;
      re_carrier = 2'(entry_carrier[present_entry]);
      re_symbol = 4'(entry_symbol[present_entry]);
      re_first = entry_first[present_entry] && entry_sent[present_entry] == 0;
      re_last = entry_sent[present_entry] == entry_last_at[present_entry];
      re_data = synthesize_beat(entry_recipe[present_entry], entry_sent[present_entry] % 300);
      presenting = 1;
      if (segment_steady && steady_first_edge < 0) begin
        steady_first_edge = cycle + 1;
        steady_first_segment = segment_id;
      end
    end

    // Every edge of a steady segment must take its beat
    if (presenting && segment_steady && outputs_settled() && !re_ready) begin
      if (steady_low == 0) begin
        steady_first_low = cycle + 1;
      end
      steady_low++;
    end

    // Taken at the coming edge
    if (presenting && re_ready && outputs_settled()) begin
      record_beat(entry_carrier[present_entry], entry_symbol[present_entry], re_first, re_last, re_data, cycle + 1);
      entry_sent[present_entry]++;
      segment_accepted++;
      beats_accepted++;
      presenting = 0;
      if (segment_steady) begin
        steady_beats++;
        steady_edges = cycle + 1 - steady_first_edge + 1;
      end
      if (segment_complete()) begin
        if (segment_window > 0) begin
          control_edge[segment_window] = cycle + 1;
        end
      end
    end
  endtask

  // Read port

  function automatic read_expect_t classify_read(input int carrier, input int subframe, input int symbol,
                                                input int word, input int edge_number);
    read_expect_t result;
    result.kind = EXPECT_ERROR;
    result.accept_edge = edge_number;
    result.data = '0;
    result.carrier = carrier;
    result.subframe = subframe;
    result.symbol = symbol;
    result.word = word;
    result.sweep = sweep_active;
    if (core_reset_asserted || (core_reset_edge >= 0 && edge_number <= core_reset_edge + RESET_EDGES)) begin
      result.kind = EXPECT_ANY;
      return result;
    end
    if (word >= 319) begin
      return result;
    end
    for (int index = 0; index < 3; index++) begin
      if (slot_table[carrier][index].used && slot_table[carrier][index].complete
          && slot_table[carrier][index].subframe == subframe && slot_table[carrier][index].symbol == symbol) begin
        result.data = word < 300 ? shadow_data[carrier][index][word] : shadow_exponent[carrier][index][word - 300];
        if (edge_number <= slot_table[carrier][index].last_edge) begin
          result.kind = EXPECT_ERROR;
        end else if (edge_number <= slot_table[carrier][index].last_edge + READABLE_EDGES) begin
          result.kind = EXPECT_EITHER;
        end else begin
          result.kind = EXPECT_DATA;
        end
      end
    end
    if (result.kind == EXPECT_ERROR) begin
      result.data = '0;
    end
    return result;
  endfunction

  task automatic choose_random_read(output int carrier, output int subframe, output int symbol, output int word);
    int pick;
    carrier = int'($urandom % 4);
    pick = int'($urandom % 16);
    subframe = int'($urandom % 10);
    symbol = int'($urandom % 14);
    if (tag_history_count[carrier] > 0 && pick < 14) begin
      int depth;
      int slot;
      depth = tag_history_count[carrier] < 8 ? tag_history_count[carrier] : 8;
      slot = (tag_history_count[carrier] - 1 - int'($urandom % depth)) % 8;
      subframe = tag_history_subframe[carrier][slot];
      symbol = tag_history_symbol[carrier][slot];
      if (pick == 13) begin
        subframe = (subframe + 1) % 10;
      end
    end
    pick = int'($urandom % 16);
    if (pick < 11) begin
      word = int'($urandom % 300);
    end else if (pick < 14) begin
      word = 300 + int'($urandom % 19);
    end else begin
      word = 319 + int'($urandom % 193);
    end
  endtask

  task automatic read_step();
    int carrier;
    int subframe;
    int symbol;
    int word;
    bit want;

    // Response of the last edge
    if (rd_rsp_valid && outputs_settled()) begin
      check_response();
    end else if (read_queue.size() > 0 && read_queue[0].kind != EXPECT_ANY
                 && cycle - read_queue[0].accept_edge == READ_STUCK_LIMIT) begin
      fail($sformatf("read of carrier %0d subframe %0d symbol %0d word %0d accepted at edge %0d has no response",
                     read_queue[0].carrier, read_queue[0].subframe, read_queue[0].symbol, read_queue[0].word,
                     read_queue[0].accept_edge));
    end

    // Request for the coming edge
    if (!read_presenting) begin
      rd_req_valid = 1'b0;
      want = 0;
      span_presenting = 0;
      if (sweep_active || sweep_queue.size() > 0) begin
        if (!sweep_active && read_queue.size() == 0) begin
          int request;
          request = sweep_queue.pop_front();
          carrier = (request >> 16) & 3;
          word = request & 'h1FF;
          subframe = (request >> 24) & 15;
          symbol = (request >> 20) & 15;
          sweep_active = 1;
          want = 1;
        end
      end else if (directed_valid) begin
        carrier = (directed_request >> 16) & 3;
        word = directed_request & 'h1FF;
        subframe = (directed_request >> 24) & 15;
        symbol = (directed_request >> 20) & 15;
        directed_valid = 0;
        want = 1;
      end else if (span_next <= span_last) begin
        carrier = (span_request >> 16) & 3;
        subframe = (span_request >> 24) & 15;
        symbol = (span_request >> 20) & 15;
        word = span_next;
        span_next++;
        want = 1;
        span_presenting = 1;
      end else if (read_mode == 2 && race_cycles > 0) begin
        race_cycles--;
        carrier = race_carrier;
        subframe = race_subframe;
        symbol = race_symbol;
        word = int'($urandom % 300);
        want = 1;
      end else if (read_mode == 1 && ($urandom % 256) < read_probability) begin
        choose_random_read(carrier, subframe, symbol, word);
        want = 1;
      end
      if (want) begin
        rd_req_valid = 1'b1;
        rd_req_carrier = 2'(carrier);
        rd_req_subframe = 4'(subframe);
        rd_req_symbol = 4'(symbol);
        rd_req_word = 9'(word);
        read_presenting = 1;
      end
    end
    if (read_presenting && rd_req_ready && outputs_settled()) begin
      read_expect_t expected;
      expected = classify_read(int'(rd_req_carrier), int'(rd_req_subframe), int'(rd_req_symbol),
                               int'(rd_req_word), cycle + 1);
      if (first_read_after_reset && cycle < core_release_edge + 2 * RESET_EDGES) begin
        $display("NOTE first read after core reset accepted at edge %0d (release at %0d), expecting %s",
                 cycle + 1, core_release_edge, expected.kind == EXPECT_ERROR ? "error" : "data");
        first_read_after_reset = 0;
      end
      if (read_mode == 2) begin
        if (expected.kind == EXPECT_DATA) race_old_data++;
        if (expected.kind == EXPECT_ERROR) race_errors++;
      end
      if (span_presenting && cycle + 1 == last_claim_edge && int'(rd_req_subframe) == last_claim_subframe) begin
        $display("NOTE span read of carrier %0d subframe %0d symbol %0d accepted at edge %0d, the claim of carrier %0d symbol %0d, expecting %s",
                 int'(rd_req_carrier), int'(rd_req_subframe), int'(rd_req_symbol), cycle + 1, last_claim_carrier,
                 last_claim_symbol, expected.kind == EXPECT_ERROR ? string'("error") : string'("data"));
      end
      read_queue.push_back(expected);
      reads_accepted++;
      read_presenting = 0;
    end
  endtask

  task automatic check_response();
    read_expect_t expected;
    int latency;
    string what;
    if (read_queue.size() == 0) begin
      fail("rd_rsp_valid with no read outstanding");
      return;
    end
    if (cycle - read_queue[0].accept_edge > READ_STUCK_LIMIT && read_queue[0].kind != EXPECT_ANY) begin
      fail($sformatf("read accepted at edge %0d answered only at edge %0d", read_queue[0].accept_edge, cycle));
    end
    expected = read_queue.pop_front();
    latency = cycle - expected.accept_edge;
    what = $sformatf("read carrier %0d subframe %0d symbol %0d word %0d accepted at edge %0d",
                     expected.carrier, expected.subframe, expected.symbol, expected.word, expected.accept_edge);
    if (expected.sweep) begin
      sweep_active = 0;
      sweep_count++;
      if (latency > sweep_max_latency) sweep_max_latency = latency;
      if (latency > READ_LATENCY_LIMIT) begin
        fail($sformatf("%s: uncontended latency %0d edges, over %0d", what, latency, READ_LATENCY_LIMIT));
      end
    end else if (latency > contended_max_latency) begin
      contended_max_latency = latency;
    end
    case (expected.kind)
      EXPECT_DATA: begin
        if (rd_rsp_error) begin
          fail($sformatf("%s: error response, expected data %h", what, expected.data));
        end else if (rd_rsp_data !== expected.data) begin
          fail($sformatf("%s: data %h, expected %h", what, rd_rsp_data, expected.data));
        end
        reads_checked_data++;
      end
      EXPECT_ERROR: begin
        if (!rd_rsp_error) begin
          fail($sformatf("%s: data %h, expected an error response", what, rd_rsp_data));
        end else if (rd_rsp_data !== '0) begin
          fail($sformatf("%s: error response with data %h, expected zero", what, rd_rsp_data));
        end
        reads_checked_error++;
      end
      EXPECT_EITHER: begin
        if (rd_rsp_error && rd_rsp_data !== '0) begin
          fail($sformatf("%s: error response with data %h, expected zero", what, rd_rsp_data));
        end else if (!rd_rsp_error && rd_rsp_data !== expected.data) begin
          fail($sformatf("%s: data %h, expected %h", what, rd_rsp_data, expected.data));
        end
      end
      default: begin
      end
    endcase
  endtask

  // Descriptors

  task automatic receive_descriptor(input logic [31:0] value, input int edge_number, input int offer_edge);
    int carrier;
    int found;
    carrier = int'(value[29:28]);
    descriptors_received++;
    found = -1;
    for (int j = expect_pointer[carrier]; j < expect_queue[carrier].size(); j++) begin
      if (expect_image[expect_queue[carrier][j]][31:0] == value) begin
        found = j;
        break;
      end
      if (!drops_allowed) begin
        break;
      end
    end
    if (found < 0) begin
      if (expect_pointer[carrier] < expect_queue[carrier].size()) begin
        fail($sformatf("descriptor %s at edge %0d, expected %s", describe_desc(value), edge_number,
                       describe_desc(expect_image[expect_queue[carrier][expect_pointer[carrier]]][31:0])));
      end else begin
        fail($sformatf("descriptor %s at edge %0d, none expected on carrier %0d", describe_desc(value),
                       edge_number, carrier));
      end
      return;
    end
    presumed_drops += found - expect_pointer[carrier];
    expect_pointer[carrier] = found + 1;
    if (expect_window[expect_queue[carrier][found]] > 0) begin
      int window;
      window = expect_window[expect_queue[carrier][found]];
      if (offer_edge > verdict_edge[window]) verdict_edge[window] = offer_edge;
    end
  endtask

  // An offered descriptor holds until it is taken
  task automatic desc_step();
    if (desc_waiting && !core_reset_asserted) begin
      if (!desc_valid) begin
        fail($sformatf("desc_valid fell before %s was taken", describe_desc(desc_waiting_data)));
      end else if (desc_data != desc_waiting_data) begin
        fail($sformatf("desc_data changed from %s before it was taken", describe_desc(desc_waiting_data)));
      end
    end
    if (!outputs_settled()) begin
      desc_ready = 1'b0;
      desc_waiting = 0;
      return;
    end
    if (desc_valid && !desc_waiting) begin
      desc_offer_edge = cycle;
    end
    case (desc_mode)
      0: desc_ready = 1'b1;
      1: desc_ready = 1'b0;
      default: desc_ready = ($urandom % 256) < desc_probability;
    endcase
    desc_waiting = 0;
    if (desc_valid && desc_ready) begin
      receive_descriptor(desc_data, cycle + 1, desc_offer_edge);
    end else if (desc_valid) begin
      desc_waiting = 1;
      desc_waiting_data = desc_data;
    end
  endtask

  // Handshake outputs are low while the core is in reset, and ready returns on time
  task automatic reset_check_step();

    // Power-up: the core clock starts at lock with the core in reset, so the outputs are low from its first edge
    if (powering_up) begin
      if (cycle < clock_stop_cycle + 1) begin
        return;
      end

      // A ready still high at the first edge is a fault, and the core counts as out of reset only once it has
      // been seen low, so that one fault does not hide the others
      if (rd_req_ready && !clock_return_low) begin
        if (cycle == clock_stop_cycle + 1) begin
          fail("rd_req_ready high at the first core edge after the PLL locked, the core clock must return with the core in reset");
        end
        return;
      end
      if (!rd_req_ready) begin
        clock_return_low = 1;
        if (re_ready) fail("re_ready high before the core left reset at power-up");
        if (rd_rsp_valid) fail("rd_rsp_valid high while the core is in reset at power-up");
        if (desc_valid) fail("desc_valid high while the core is in reset at power-up");
        return;
      end
      $display("NOTE core out of reset at edge %0d after the PLL locked", cycle - clock_stop_cycle);
      powering_up = 0;
      core_reset_asserted = 0;
      core_reset_edge = -1;
      core_release_edge = -1;
    end

    if (core_reset_asserted && core_reset_edge >= 0 && cycle >= core_reset_edge + RESET_EDGES) begin
      if (re_ready) fail("re_ready high while core is in reset");
      if (rd_req_ready) fail("rd_req_ready high while core is in reset");
      if (rd_rsp_valid) fail("rd_rsp_valid high while core is in reset");
      if (desc_valid) fail("desc_valid high while core is in reset");
      desc_waiting = 0;
    end
    if (!core_reset_asserted && core_release_edge >= 0) begin
      if (cycle == core_release_edge + RESET_EDGES - 1 && (rd_req_ready || re_ready)) begin
        fail("a ready rose before the core left reset");
      end
      if (cycle == core_release_edge + RESET_EDGES && !rd_req_ready) begin
        fail($sformatf("rd_req_ready low %0d edges after core_rst_n rose", RESET_EDGES));
      end
    end

    // Ingress never stalls longer than a read overtaken by a reuse needs
    if (re_ready) begin
      re_ready_seen = 1;
      re_ready_low = 0;
    end else if (re_ready_seen && !core_reset_asserted) begin
      re_ready_low++;
      if (re_ready_low == INGRESS_HOLD_LIMIT + 1) begin
        fail($sformatf("re_ready low for more than %0d edges", INGRESS_HOLD_LIMIT));
      end
    end
  endtask

  // Outputs mean nothing until the core reset has acted
  function automatic bit outputs_settled();
    return !powering_up && !(core_reset_asserted && cycle < core_reset_edge + RESET_EDGES);
  endfunction

  always @(negedge core_clk_out) begin
    if (bench_running) begin
      reset_check_step();
      stream_step();
      read_step();
      desc_step();
    end
  end

  // AHB master
  bit ahb_overlap;
  realtime ahb_overlap_time;
  realtime ahb_address_time;

  task automatic ahb_transfer(input logic [11:0] address, input bit write, input logic [31:0] write_data,
                              input logic [2:0] size, input logic [1:0] transfer_kind, input bit release_reset,
                              output logic [31:0] read_data, output bit error);
    int wait_cycles;
    bit first_cycle;

    // Back to back: the address phase overlaps the last data phase when that one ends at the next edge
    if (release_reset || !ahb_overlap || ahb_overlap_time != $realtime) begin
      @(negedge hclk);
    end
    ahb_overlap = 0;
    if (release_reset) begin
      ahb_hresetn = 1'b1;
    end else if (!ahb_hreadyout) begin
      fail($sformatf("AHB address phase to %h with hreadyout low", address));
    end

    // Address phase
    ahb_address_time = $realtime + HCLK_PERIOD_NS / 2.0;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = transfer_kind;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    @(negedge hclk);

    // Data phase
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hwdata = write ? write_data : '0;
    error = 0;
    first_cycle = 1;
    wait_cycles = 0;
    forever begin
      if (ahb_hreadyout) begin
        read_data = ahb_hrdata;
        if (ahb_hresp) begin
          if (first_cycle) fail($sformatf("AHB ERROR to %h without its first cycle", address));
          error = 1;
        end else if (!first_cycle) begin
          fail($sformatf("AHB OKAY to %h after %0d wait states, zero expected", address, wait_cycles));
        end
        ahb_overlap = 1;
        ahb_overlap_time = $realtime;
        break;
      end
      if (!ahb_hresp && !first_cycle) begin
        fail($sformatf("AHB ERROR to %h: hresp fell before its second cycle", address));
      end
      first_cycle = 0;
      wait_cycles++;
      if (wait_cycles > 16) begin
        fatal($sformatf("AHB transfer to %h stuck with hreadyout low", address));
      end
      @(negedge hclk);
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    bit error;
    ahb_transfer(address, 1, value, 3'd2, 2'b10, 0, ignored, error);
    if (error) fail($sformatf("AHB write to %h answered ERROR", address));
    note_staging(address, value);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    ahb_transfer(address, 0, '0, 3'd2, 2'b10, 0, value, error);
    if (error) fail($sformatf("AHB read of %h answered ERROR", address));
  endtask

  function automatic void note_staging(input logic [11:0] address, input logic [31:0] value);
    if (address >= 12'h020 && address <= 12'h02C && address[1:0] == 2'b00) begin
      staging_enable[2'((address - 12'h020) >> 2)] = value[16];
    end
  endfunction

  task automatic poll_ctrl_bit(input int bit_number, input string what);
    logic [31:0] value;
    for (int i = 0; i < 2000; i++) begin
      ahb_read(REG_CTRL, value);
      if (!value[bit_number]) begin
        return;
      end
    end
    fatal($sformatf("CTRL.%s still set after 2000 polls", what));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input int polls);
    logic [31:0] value;
    for (int i = 0; i < polls; i++) begin
      ahb_read(REG_STATUS, value);
      if ((value & mask) == expected) begin
        return;
      end
    end
    fatal($sformatf("STATUS %h never matched %h under mask %h", value, expected, mask));
  endtask

  // Power-up: both resets together for POWER_UP_HCLK hclk cycles from time 0, long before the PLL locks.
  // The core reset is released with the register file's or, by default, once the PLL has locked.
  task automatic power_up();
    logic [31:0] value;
    bit error;
    ahb_hresetn = 1'b0;
    core_rst_n = 1'b0;
    core_reset_asserted = 1;
    core_reset_edge = 0;
    clock_stop_cycle = 0;
    clock_return_low = 0;
    powering_up = early_core_release;
    for (int i = 0; i < POWER_UP_HCLK; i++) begin
      @(negedge hclk);
      if (!ahb_hreadyout) fail("ahb_hreadyout low during reset");
    end

    // STATUS read in the first cycle after the release, while the PLL is still locking
    ahb_hresetn = 1'b1;
    if (early_core_release) begin
      core_rst_n = 1'b1;
    end
    ahb_overlap = 1;
    ahb_overlap_time = $realtime;
    ahb_transfer(REG_STATUS, 0, '0, 3'd2, 2'b10, 0, value, error);
    if (error) fail("STATUS read in the first cycle after power-up answered ERROR");
    if (value[0]) fail("the PLL locked within the power-up reset, so the power-up does not cover an unlocked PLL");
    if (power_up_status && value[2:0] != 3'b000) begin
      fail($sformatf("STATUS reads %h in the first cycle after power-up, with the PLL not locked the core is in reset",
                     value));
    end

    // Snapshot words before the first SNAPSHOT, with the core clock not yet started
    if (power_up_status) begin
      ahb_read(REG_DECODES, value);
      if (value != 0) fail($sformatf("DECODES reads %h before the PLL locked, expected 0", value));
      ahb_read(REG_STARTS, value);
      if (value != 0) fail($sformatf("STARTS[0] reads %h before the PLL locked, expected 0", value));
      if (cycle != 0) fail("the core clock started before the snapshot reads at power-up");
    end
    wait_status(32'h1, 32'h1, 40000);

    // Core reset released after the lock, from the core clock
    if (!early_core_release) begin
      @(negedge core_clk_out);
      core_reset_edge = cycle;
      repeat (RESET_EDGES + 4) @(negedge core_clk_out);
      release_core_reset();
    end
    wait_status(32'h6, 32'h6, 2000);
    if (powering_up) fail("CORE_RUNNING set while rd_req_ready never rose");
    ahb_read(REG_ID, value);
    if (value != 32'h4C42_5452) fail($sformatf("ID reads %h", value));
    wait_status(32'h8, 32'h0, 200);
  endtask

  task automatic release_core_reset();
    @(negedge core_clk_out);
    core_rst_n = 1'b1;
    core_reset_asserted = 0;
    core_release_edge = cycle;
    re_ready_seen = 0;
    re_ready_low = 0;
    active_enable = held_enable;
    pending_valid = 0;
    strobe_seen = 0;
    for (int c = 0; c < 4; c++) begin
      symbol0_seen[c] = 0;
      open_slot[c] = -1;
    end
    while (read_queue.size() > 0 && read_queue[0].kind == EXPECT_ANY) begin
      void'(read_queue.pop_front());
    end
    first_read_after_reset = 1;
  endtask

  task automatic assert_core_reset();
    @(negedge core_clk_out);
    core_rst_n = 1'b0;
    core_reset_asserted = 1;
    core_reset_edge = cycle;
    core_release_edge = -1;
    for (int c = 0; c < 4; c++) begin
      open_slot[c] = -1;
      for (int i = 0; i < 3; i++) begin
        slot_table[c][i].used = 0;
      end
    end
    for (int i = 0; i < read_queue.size(); i++) begin
      read_queue[i].kind = EXPECT_ANY;
    end
  endtask

  // CTRL after an hclk reset. APPLY may read 1 only while a handshake opened before the reset is open, so once
  // it reads 0 the handshake must read closed, and SNAPSHOT reads 0.
  function automatic void check_ctrl_after_release(input logic [31:0] value, input bit follows, input bit closed,
                                                   inout bit fell, inout int ones);
    if (value[1] || (value[0] && !follows)) begin
      fail($sformatf("CTRL reads %h after an hclk reset, expected 0", value));
    end else if (value[0] && (closed || fell)) begin
      fail($sformatf("CTRL reads %h after the handshake that ran across the hclk reset closed", value));
    end
    if (value[0]) begin
      ones++;
    end else begin
      fell = 1;
    end
  endfunction

  // CTRL.APPLY, then ahb_hresetn alone from the offset-th hclk edge after the edge that ends the write's data
  // phase, held low for length edges, and a transfer at the first edge with ahb_hresetn high. A negative offset
  // puts the write's address phase inside the reset.
  task automatic apply_across_reset(input logic [127:0] line);
    logic [31:0] value;
    logic [31:0] mask;
    logic [11:0] address;
    logic [2:0] status_expected;
    bit error;
    bit closed;
    bit apply_follows;
    bit apply_fell;
    int apply_ones;
    int closed_polls;
    int offset;
    int length;
    int release_edge;
    int low_edges;
    offset = int'($signed(line[55:48]));
    length = int'(line[63:56]);
    address = line[43:32];
    mask = line[111:80];
    apply_follows = line[67];
    apply_fell = 0;
    apply_ones = 0;

    // Reset first, with no transfer in flight, when it must cover the write's address phase
    low_edges = 0;
    if (offset < 0) begin
      @(negedge hclk);
      ahb_hresetn = 1'b0;
      staging_enable = '0;
      repeat (-offset - 1) @(negedge hclk);
      ahb_overlap = 1;
      ahb_overlap_time = $realtime;
      low_edges = -offset;
    end

    // Returns in the data phase, before the edge W that ends it
    ahb_write(REG_CTRL, 32'h1);
    if (line[65]) held_enable = staging_enable;
    if (offset >= 0) begin
      repeat (offset) @(negedge hclk);
      ahb_hresetn = 1'b0;
      staging_enable = '0;
    end
    ahb_overlap = 0;
    for (int i = low_edges + 1; i < length; i++) begin
      @(negedge hclk);
      if (!ahb_hreadyout) fail("ahb_hreadyout low during reset");
    end
    release_edge = hclk_edges + 2;

    // First cycle after the release
    if (line[44]) begin
      ahb_transfer(address, 1, line[31:0], 3'd2, 2'b10, 1, value, error);
      if (error) fail($sformatf("AHB write to %h in the first cycle after reset answered ERROR", address));
      note_staging(address, line[31:0]);
      ahb_read(address, value);
      if (((value ^ line[31:0]) & mask) != 0) begin
        fail($sformatf("first write after reset to %h reads back %h, expected %h", address, value, line[31:0]));
      end
    end else begin
      ahb_transfer(address, 0, '0, 3'd2, 2'b10, 1, value, error);
      if (error) fail($sformatf("AHB read of %h in the first cycle after reset answered ERROR", address));
      if (address == REG_CTRL) begin
        check_ctrl_after_release(value, apply_follows, 0, apply_fell, apply_ones);
        mask[0] = !apply_follows;
      end
      if (((value ^ line[31:0]) & mask) != 0) begin
        fail($sformatf("first read after reset of %h: %h, expected %h under mask %h", address, value, line[31:0],
                       mask));
      end
    end

    // The handshake closes by itself, CTRL.APPLY follows it, and nothing opens again. CTRL is read only once
    // PLL_LOCK should read 1, so that STATUS is read in the last cycle with PLL_LOCK at 0 and the first with 1
    // after a read in the first cycle.
    closed = 0;
    closed_polls = 0;
    for (int polls = 0; polls < HANDSHAKE_CLOSE_HCLK; polls++) begin
      ahb_read(REG_STATUS, value);
      status_expected = {2'b11, hclk_edges - release_edge >= LOCK_SYNC_HCLK};
      if (value[2:0] != status_expected) begin
        fail($sformatf("STATUS reads %h at hclk edge %0d after an hclk reset with the core running, expected %b in [2:0]",
                       value, hclk_edges - release_edge, status_expected));
      end
      if (value[3]) begin
        if (closed) fail("STATUS.HANDSHAKE_OPEN rose again after the handshake closed");
        if (line[66]) fail("STATUS.HANDSHAKE_OPEN reads 1 after an hclk reset that discarded the APPLY");
        if (apply_fell) fail("CTRL.APPLY read 0 while the handshake that ran across the hclk reset was open");
        if (hclk_edges - release_edge > HANDSHAKE_CLOSE_HCLK) begin
          fail($sformatf("STATUS.HANDSHAKE_OPEN still 1 %0d hclk cycles after the release of ahb_hresetn",
                         hclk_edges - release_edge));
          break;
        end
      end else if (!closed) begin
        $display("NOTE APPLY with ahb_hresetn from edge W + %0d for %0d edges: STATUS.HANDSHAKE_OPEN 0 at hclk edge %0d after the release, CTRL.APPLY 1 in %0d reads",
                 offset, length, hclk_edges - release_edge, apply_ones);
        closed = 1;
      end
      if (!status_expected[0]) continue;
      ahb_read(REG_CTRL, value);
      check_ctrl_after_release(value, apply_follows, closed, apply_fell, apply_ones);
      if (closed) begin
        closed_polls++;
        if (closed_polls == 4) break;
      end
    end
    if (!closed) fail("STATUS.HANDSHAKE_OPEN never fell after an hclk reset");
    if (line[64]) begin
      pending_enable = held_enable;
      pending_valid = 1;
    end
  endtask

  // One snapshot word read at every hclk transfer slot while core_rst_n falls alone
  task automatic snapshot_reads_across_reset(input logic [127:0] line);
    logic [11:0] address;
    logic [31:0] old_word;
    logic [31:0] value;
    bit error;
    realtime fall_time;
    realtime entry_time;
    int slots_before;
    int slots_after;
    int edge_after;
    int old_after_fall;
    int first_zero;
    int old_after_zero;
    address = line[43:32];
    old_word = line[31:0];
    slots_before = int'(line[55:48]);
    slots_after = int'(line[71:56]);
    fall_time = 0.0;
    entry_time = 0.0;
    old_after_fall = 0;
    first_zero = -1;
    old_after_zero = 0;

    // The core enters reset at the third core edge after core_rst_n falls
    fork
      begin
        repeat (slots_before) @(negedge hclk);
        assert_core_reset();
        fall_time = $realtime;
        repeat (3) @(posedge core_clk_out);
        entry_time = $realtime;
      end
    join_none

    for (int i = 0; i < slots_before + slots_after; i++) begin
      ahb_transfer(address, 0, '0, 3'd2, 2'b10, 0, value, error);
      if (error) fail($sformatf("AHB read of %h answered ERROR", address));
      if (fall_time == 0.0 || ahb_address_time < fall_time) begin
        if (value != old_word) begin
          fail($sformatf("snapshot word %h reads %h before core_rst_n fell, expected %h", address, value, old_word));
        end
        continue;
      end

      // Edges counted from the first core edge in reset, 1 for the first hclk edge after it. An hclk edge at the
      // same time as that core edge is not after it, which the half-picosecond margin keeps exact.
      edge_after = entry_time == 0.0 ? 0 : int'($ceil((ahb_address_time - entry_time - 0.0005) / HCLK_PERIOD_NS));
      if (edge_after >= SNAPSHOT_CLEAR_HCLK && value != 0) begin
        fail($sformatf("snapshot word %h reads %h with its address phase at hclk edge %0d after the first core edge in reset, expected 0",
                       address, value, edge_after));
      end else if (value != 0 && value != old_word) begin
        fail($sformatf("snapshot word %h reads %h while the core reset reaches the hclk side, expected %h or 0", address,
                       value, old_word));
      end
      if (value == 0 && first_zero < 0) begin
        first_zero = edge_after;
      end else if (value != 0 && first_zero >= 0) begin
        old_after_zero++;
      end
      if (value != 0) old_after_fall++;
    end
    if (entry_time == 0.0 || edge_after < SNAPSHOT_CLEAR_HCLK + 8) begin
      fail("snapshot reads ended before the core reset reached the hclk side");
    end
    $display("NOTE snapshot word %h across core_rst_n: old word in %0d reads after the fall, 0 from hclk edge %0d after the first core edge in reset, old word again after 0 in %0d reads",
             address, old_after_fall, first_zero, old_after_zero);
  endtask

  // The core clock stops at the loss of lock with the core in reset, and returns with the core in reset
  task automatic core_clock_lost();
    core_reset_asserted = 1;
    core_reset_edge = -1;
    core_release_edge = -1;
    powering_up = 1;
    // A clock that is high when the PLL stops it falls once more, and that edge still shows the old outputs
    clock_stop_cycle = cycle + int'(core_clk_out === 1'b1);
    clock_return_low = 0;
    desc_waiting = 0;
    re_ready_seen = 0;
    re_ready_low = 0;
    active_enable = held_enable;
    pending_valid = 0;
    strobe_seen = 0;
    for (int c = 0; c < 4; c++) begin
      symbol0_seen[c] = 0;
      open_slot[c] = -1;
      for (int i = 0; i < 3; i++) begin
        slot_table[c][i].used = 0;
      end
    end
    for (int i = 0; i < read_queue.size(); i++) begin
      read_queue[i].kind = EXPECT_ANY;
    end
  endtask

  task automatic snapshot_reads_across_pll_reset(input logic [127:0] line);
    logic [11:0] address;
    logic [31:0] old_word;
    logic [31:0] value;
    bit error;
    realtime lock_lost_time;
    int slots_before;
    int slots_held;
    int slots_locking;
    int edge_after;
    int first_zero;
    int old_after_zero;
    address = line[43:32];
    old_word = line[31:0];
    slots_before = int'(line[55:48]);
    slots_held = int'(line[71:56]);
    slots_locking = int'(line[87:72]);
    first_zero = -1;
    old_after_zero = 0;

    for (int i = 0; i < slots_before; i++) begin
      ahb_transfer(address, 0, '0, 3'd2, 2'b10, 0, value, error);
      if (error) fail($sformatf("AHB read of %h answered ERROR", address));
      if (value != old_word) begin
        fail($sformatf("snapshot word %h reads %h before PLL_CTRL.RESET was set, expected %h", address, value, old_word));
      end
    end

    // The write takes effect at the edge that ends its data phase, and the PLL loses lock there
    ahb_transfer(REG_PLL_CTRL, 1, 32'h1, 3'd2, 2'b10, 0, value, error);
    if (error) fail("AHB write of PLL_CTRL answered ERROR");
    lock_lost_time = ahb_address_time + HCLK_PERIOD_NS;
    core_clock_lost();

    for (int i = 0; i < slots_held; i++) begin
      ahb_transfer(address, 0, '0, 3'd2, 2'b10, 0, value, error);
      if (error) fail($sformatf("AHB read of %h answered ERROR", address));
      edge_after = int'($floor((ahb_address_time - lock_lost_time + 0.0005) / HCLK_PERIOD_NS));
      if (edge_after >= SNAPSHOT_CLEAR_HCLK && value != 0) begin
        fail($sformatf("snapshot word %h reads %h with its address phase at hclk edge %0d after the loss of lock, expected 0",
                       address, value, edge_after));
      end else if (value != 0 && value != old_word) begin
        fail($sformatf("snapshot word %h reads %h right after the loss of lock, expected %h or 0", address, value,
                       old_word));
      end
      if (value == 0 && first_zero < 0) begin
        first_zero = edge_after;
      end else if (value != 0 && first_zero >= 0) begin
        old_after_zero++;
      end
    end
    if (edge_after < SNAPSHOT_CLEAR_HCLK + 8) begin
      fail("snapshot reads ended too soon after the loss of lock");
    end

    // Held in reset: no lock, core not running, the word still 0
    repeat (PLL_RESET_HOLD_HCLK) @(negedge hclk);
    ahb_read(REG_STATUS, value);
    if (value[1:0] != 2'b00) fail($sformatf("STATUS reads %h with the PLL held in reset", value));
    ahb_read(REG_PLL_CTRL, value);
    if (value != 32'h1) fail($sformatf("PLL_CTRL reads %h with the PLL held in reset", value));
    ahb_read(address, value);
    if (value != 0) fail($sformatf("snapshot word %h reads %h with the PLL held in reset", address, value));

    // Released: the word reads 0 while the PLL locks and the core leaves reset
    ahb_write(REG_PLL_CTRL, 32'h0);
    for (int i = 0; i < slots_locking; i++) begin
      ahb_read(address, value);
      if (value != 0) fail($sformatf("snapshot word %h reads %h after the PLL reset, before any SNAPSHOT", address, value));
    end
    $display("NOTE snapshot word %h across PLL_CTRL.RESET: 0 from hclk edge %0d after the loss of lock, old word again after 0 in %0d reads",
             address, first_zero, old_after_zero);
  endtask

  // Control program

  task automatic wait_core_cycles(input int count);
    repeat (count) @(negedge core_clk_out);
  endtask

  function automatic bit descriptors_reached(input int index);
    for (int c = 0; c < 4; c++) begin
      for (int j = expect_pointer[c]; j < expect_queue[c].size(); j++) begin
        if (expect_queue[c][j] < index) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  task automatic report_waiting_descriptors(input int index);
    for (int c = 0; c < 4; c++) begin
      for (int j = expect_pointer[c]; j < expect_queue[c].size(); j++) begin
        if (expect_queue[c][j] < index) begin
          fail($sformatf("descriptor %s not received", describe_desc(expect_image[expect_queue[c][j]][31:0])));
        end
      end
    end
  endtask

  task automatic run_command(input logic [127:0] line);
    int opcode;
    logic [31:0] value;
    bit error;
    opcode = int'(line[127:120]);
    case (opcode)
      OP_WAIT_CYCLES: wait_core_cycles(int'(line[31:0]));

      OP_WAIT_SEGMENT: begin
        int waited;
        waited = 0;
        while (segment_done_id < int'(line[31:0])) begin
          @(negedge core_clk_out);
          waited++;
          if (waited > int'(line[63:32])) begin
            fatal($sformatf("stream segment %0d not done after %0d cycles (at segment %0d, %0d beats taken)",
                            line[31:0], waited, segment_id, beats_accepted));
          end
        end
      end

      OP_SYNC: sync_posted = int'(line[31:0]);

      OP_AHB_WRITE: begin
        ahb_transfer(line[43:32], 1, line[31:0], line[50:48], line[53:52], 0, value, error);
        if (error != line[56]) begin
          fail($sformatf("AHB write to %h size %0d: %s, expected %s", line[43:32], line[50:48],
                         error ? "ERROR" : "OKAY", line[56] ? "ERROR" : "OKAY"));
        end
        if (!error && line[53:52] == 2'b10 && line[50:48] == 3'd2) begin
          note_staging(line[43:32], line[31:0]);
        end
      end

      OP_AHB_READ: begin
        ahb_transfer(line[43:32], 0, '0, line[50:48], 2'b10, 0, value, error);
        if (error != line[56]) begin
          fail($sformatf("AHB read of %h size %0d: %s, expected %s", line[43:32], line[50:48],
                         error ? "ERROR" : "OKAY", line[56] ? "ERROR" : "OKAY"));
        end else if (!error && ((value ^ line[31:0]) & line[95:64]) != 0) begin
          fail($sformatf("AHB read of %h: %h, expected %h under mask %h", line[43:32], value, line[31:0],
                         line[95:64]));
        end else if (!error && value[15:0] < line[111:96]) begin
          fail($sformatf("AHB read of %h: bits [15:0] read %0d, less than %0d", line[43:32], value[15:0],
                         line[111:96]));
        end
      end

      OP_APPLY: begin
        ahb_write(REG_CTRL, 32'h1);
        held_enable = staging_enable;
        if (!line[0]) begin
          poll_ctrl_bit(0, "APPLY");
          pending_enable = held_enable;
          pending_valid = 1;
        end
      end

      OP_SNAPSHOT: begin
        ahb_write(REG_CTRL, 32'h2);
        poll_ctrl_bit(1, "SNAPSHOT");
      end

      OP_CORE_RESET: begin
        if (line[0]) begin
          assert_core_reset();
        end else begin
          release_core_reset();
        end
      end

      OP_AHB_RESET: begin
        if (line[0]) begin
          @(negedge hclk);
          ahb_overlap = 0;
          ahb_hresetn = 1'b0;
          staging_enable = '0;
        end else if (line[1]) begin
          // Write in the first cycle after release, then read it back
          ahb_transfer(line[43:32], 1, line[31:0], 3'd2, 2'b10, 1, value, error);
          if (error) fail("AHB write in the first cycle after reset answered ERROR");
          note_staging(line[43:32], line[31:0]);
          ahb_read(line[43:32], value);
          if (((value ^ line[31:0]) & line[95:64]) != 0) begin
            fail($sformatf("first write after reset to %h reads back %h, expected %h", line[43:32], value,
                           line[31:0]));
          end
        end else if (line[2]) begin
          // Read in the first cycle after release
          ahb_transfer(line[43:32], 0, '0, 3'd2, 2'b10, 1, value, error);
          if (error) fail("AHB read in the first cycle after reset answered ERROR");
          if (((value ^ line[31:0]) & line[95:64]) != 0) begin
            fail($sformatf("first read after reset of %h: %h, expected %h", line[43:32], value, line[31:0]));
          end
        end else begin
          @(negedge hclk);
          ahb_hresetn = 1'b1;
        end
      end

      OP_AHB_IN_RESET: begin
        // A write presented while the register file is in reset has no effect
        @(negedge hclk);
        ahb_overlap = 0;
        ahb_hsel = 1'b1;
        ahb_haddr = line[43:32];
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        ahb_hsize = 3'd2;
        @(negedge hclk);
        if (!ahb_hreadyout) fail("ahb_hreadyout low during reset");
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hwdata = line[31:0];
        @(negedge hclk);
        if (!ahb_hreadyout) fail("ahb_hreadyout low during reset");
      end

      OP_READ_MODE: begin
        read_mode = int'(line[3:0]);
        read_probability = int'(line[15:8]);
      end

      OP_DESC_MODE: begin
        desc_mode = int'(line[3:0]);
        desc_probability = int'(line[15:8]);
        if (line[16]) drops_allowed = 1;
      end

      OP_WAIT_DESC: begin
        int waited;
        waited = 0;
        while (!descriptors_reached(int'(line[31:0]))) begin
          @(negedge core_clk_out);
          waited++;
          if (waited > int'(line[63:32])) begin
            if (!drops_allowed) begin
              report_waiting_descriptors(int'(line[31:0]));
              fatal($sformatf("descriptors before expect line %0d not received in %0d cycles", line[31:0],
                              waited));
            end
            break;
          end
        end
      end

      OP_LATENCY_SWEEP: run_latency_sweep();

      OP_STREAM_HOLD: hold_limit = line[31:0] == 32'hFFFF_FFFF ? -1 : int'(line[31:0]);

      OP_WAIT_HELD: begin
        int waited;
        waited = 0;
        while (beats_accepted < hold_limit || presenting) begin
          @(negedge core_clk_out);
          waited++;
          if (waited > int'(line[63:32])) fatal($sformatf("stream did not reach beat %0d", hold_limit));
        end
      end

      // Reads of the carrier's oldest slot, every edge, across the claim that reuses it
      OP_RACE: begin
        race_carrier = int'(line[1:0]);
        race_subframe = slot_table[race_carrier][claim_count[race_carrier] % 3].subframe;
        race_symbol = slot_table[race_carrier][claim_count[race_carrier] % 3].symbol;
        race_cycles = int'(line[63:32]);
        read_mode = 2;
        while (race_cycles > 0) @(negedge core_clk_out);
        read_mode = int'(line[11:8]);
        $display("NOTE race on carrier %0d: %0d reads before the overwrite, %0d after", race_carrier,
                 race_old_data, race_errors);
        if (race_old_data == 0 || race_errors == 0) begin
          fail("race reads did not straddle the overwrite");
        end
      end

      OP_WAIT_STATUS: begin
        wait_status(line[63:32], line[31:0], 2000);
        if (line[64]) begin
          pending_enable = held_enable;
          pending_valid = 1;
        end
      end

      OP_WAIT_HCLK: repeat (int'(line[31:0])) @(negedge hclk);

      // Held on the port until it is taken, for the first edge after a reset
      OP_READ_ONE: begin
        directed_request = int'(line[31:0]);
        directed_valid = 1;
      end

      OP_APPLY_RESET: apply_across_reset(line);

      OP_SNAPSHOT_RESET: snapshot_reads_across_reset(line);

      OP_SNAPSHOT_PLL_RESET: snapshot_reads_across_pll_reset(line);

      // Reads of one symbol, words in order, one offered at every edge; the program goes on meanwhile
      OP_READ_SPAN: begin
        span_request = int'(line[31:0]);
        span_next = int'(line[40:32]);
        span_last = int'(line[56:48]);
      end

      OP_BLIND_MEASURE: measure_blind_cycles(int'(line[3:0]), int'(line[23:16]), int'(line[63:32]));

      default: fatal($sformatf("unknown control opcode %h", opcode));
    endcase
  endtask

  function automatic bit window_received(input int window);
    for (int c = 0; c < 4; c++) begin
      for (int j = expect_pointer[c]; j < expect_queue[c].size(); j++) begin
        if (expect_window[expect_queue[c][j]] == window) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  // BLIND_CYCLES of one measured subframe, held to the span seen at the ports
  task automatic measure_blind_cycles(input int window, input int candidates, input int timeout);
    logic [31:0] value;
    int waited;
    int bound;
    waited = 0;
    while (!window_received(window)) begin
      @(negedge core_clk_out);
      waited++;
      if (waited > timeout) begin
        report_waiting_descriptors(EXPECT_LINES);
        fatal($sformatf("blind window %0d: END descriptors not received in %0d cycles", window, timeout));
      end
    end
    if (control_edge[window] == 0 || verdict_edge[window] == 0) begin
      fail($sformatf("blind window %0d: no control symbol or no END descriptor seen", window));
      return;
    end
    ahb_write(REG_CTRL, 32'h2);
    poll_ctrl_bit(1, "SNAPSHOT");
    ahb_read(REG_BLIND_CYCLES, value);
    bound = verdict_edge[window] - control_edge[window];
    $display("NOTE blind window %0d: BLIND_CYCLES %0d cycles, %0d candidates; control symbols accepted at edge %0d, last END offered at edge %0d, bound %0d",
             window, value[15:0], value[31:16], control_edge[window], verdict_edge[window], bound);
    if (int'(value[31:16]) != candidates) begin
      fail($sformatf("blind window %0d: BLIND_CYCLES[31:16] reads %0d candidates, expected %0d", window,
                     value[31:16], candidates));
    end
    if (value[15:0] == 0) begin
      fail($sformatf("blind window %0d: BLIND_CYCLES[15:0] reads 0", window));
    end
    if (int'(value[15:0]) > bound) begin
      fail($sformatf("blind window %0d: BLIND_CYCLES[15:0] reads %0d, more than the %0d edges from the last control symbol to the last END",
                     window, value[15:0], bound));
    end
    if (blind_measurements == 0 || int'(value[15:0]) > blind_figure) begin
      blind_figure = int'(value[15:0]);
    end
    blind_measurements++;
  endtask

  // Uncontended reads of every bank of every carrier, one at a time
  task automatic run_latency_sweep();
    int requests;
    int quiet;
    requests = 0;

    // Ingress idle, so no write contends
    quiet = 0;
    for (int waited = 0; quiet < 64; waited++) begin
      @(negedge core_clk_out);
      quiet = (re_valid || presenting) ? 0 : quiet + 1;
      if (waited > 20000) fatal("latency sweep: the stream never paused");
    end
    for (int c = 0; c < 4; c++) begin
      int best;
      best = -1;
      for (int index = 0; index < 3; index++) begin
        if (slot_table[c][index].used && slot_table[c][index].complete
            && cycle > slot_table[c][index].last_edge + READABLE_EDGES + 1) begin
          if (best < 0 || slot_table[c][index].claim_edge > slot_table[c][best].claim_edge) best = index;
        end
      end
      if (best < 0) begin
        fail($sformatf("latency sweep: carrier %0d has no readable symbol", c));
        continue;
      end
      for (int bank = 0; bank < 4; bank++) begin
        int words [3];
        words = '{bank, 296 + bank, 300 + bank + 12};
        foreach (words[i]) begin
          sweep_queue.push_back((slot_table[c][best].subframe << 24) | (slot_table[c][best].symbol << 20)
                                | (c << 16) | words[i]);
          requests++;
        end
      end
    end
    quiet = 0;
    while (sweep_queue.size() > 0 || sweep_active) begin
      @(negedge core_clk_out);
      quiet++;
      if (quiet > 20 * (requests + 1) * READ_STUCK_LIMIT) fatal("latency sweep: a read was never answered");
    end
    $display("NOTE latency sweep: %0d uncontended reads, worst %0d edges", requests, sweep_max_latency);
  endtask

  task automatic end_checks();
    logic [31:0] value;
    wait_core_cycles(3000);
    if (read_queue.size() != 0) begin
      fail($sformatf("%0d reads never answered", read_queue.size()));
    end
    for (int c = 0; c < 4; c++) begin
      if (expect_pointer[c] < expect_queue[c].size()) begin
        if (drops_allowed) begin
          presumed_drops += expect_queue[c].size() - expect_pointer[c];
        end else begin
          report_waiting_descriptors(EXPECT_LINES);
          break;
        end
      end
    end
    if (drops_allowed) begin
      ahb_write(REG_CTRL, 32'h2);
      poll_ctrl_bit(1, "SNAPSHOT");
      ahb_read(REG_DESC_DROPS, value);
      if (value != 32'(presumed_drops)) begin
        fail($sformatf("DESC_DROPS reads %0d, %0d descriptors were lost", value, presumed_drops));
      end
      $display("NOTE %0d descriptors dropped at a full FIFO", presumed_drops);
    end
    if (!stream_finished) begin
      fail($sformatf("stream not finished at the end (segment %0d)", segment_id));
    end
    $display("NOTE %0d descriptors, %0d reads (%0d data, %0d error checked), worst read latency %0d uncontended, %0d under contention",
             descriptors_received, reads_accepted, reads_checked_data, reads_checked_error, sweep_max_latency,
             contended_max_latency);
  endtask

  task automatic print_figures();
    logic [31:0] acs_register;
    if (blind_measurements == 0) begin
      fail("no blind-decoder window measured");
    end
    if (sweep_count == 0) begin
      fail("no read latency measured");
    end
    ahb_read(REG_ACS_UNITS, acs_register);
    if (acs_register != 32'(ACS_UNITS) || !(acs_register == 16 || acs_register == 32 || acs_register == 64)) begin
      fail($sformatf("ACS_UNITS reads %h, the package gives %0d", acs_register, ACS_UNITS));
    end
    $display("FIGURE blind_cycles %0d", blind_figure);
    $display("FIGURE acs_units %0d", acs_register);
    $display("FIGURE read_latency %0d", sweep_max_latency);
  endtask

  // Idle levels
  initial begin
    bench_running = 0;
    cycle = 0;
    step = 0;
    error_count = 0;
    re_valid = 1'b0;
    re_data = '0;
    re_carrier = '0;
    re_symbol = '0;
    re_first = 1'b0;
    re_last = 1'b0;
    rd_req_valid = 1'b0;
    rd_req_carrier = '0;
    rd_req_subframe = '0;
    rd_req_symbol = '0;
    rd_req_word = '0;
    desc_ready = 1'b0;
    frame_sf_start = 1'b0;
    frame_sf_num = '0;
    ahb_hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    ahb_hmastlock = 1'b0;
    ahb_hwdata = '0;
    core_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // Bench state
  initial begin
    staging_enable = '0;
    held_enable = '0;
    pending_enable = '0;
    pending_valid = 0;
    active_enable = '0;
    strobe_seen = 0;
    strobe_number = 0;
    for (int c = 0; c < 4; c++) begin
      claim_count[c] = 0;
      open_slot[c] = -1;
      open_count[c] = 0;
      symbol0_seen[c] = 0;
      latched_subframe[c] = 0;
      tag_history_count[c] = 0;
      expect_pointer[c] = 0;
      for (int i = 0; i < 3; i++) begin
        slot_table[c][i].used = 0;
        slot_table[c][i].complete = 0;
        slot_table[c][i].subframe = 0;
        slot_table[c][i].symbol = 0;
        slot_table[c][i].claim_edge = 0;
        slot_table[c][i].last_edge = 0;
      end
    end
    stream_pc = 1;
    stream_finished = 0;
    segment_active = 0;
    segment_id = 0;
    segment_done_id = -1;
    presenting = 0;
    present_entry = 0;
    beats_accepted = 0;
    hold_limit = -1;
    sync_posted = 0;
    for (int w = 0; w < 16; w++) begin
      control_edge[w] = 0;
      verdict_edge[w] = 0;
    end
    blind_figure = 0;
    blind_measurements = 0;
    read_mode = 0;
    read_probability = 0;
    race_carrier = 0;
    race_cycles = 0;
    race_subframe = 0;
    race_symbol = 0;
    directed_valid = 0;
    directed_request = 0;
    span_request = 0;
    span_next = 1;
    span_last = 0;
    span_presenting = 0;
    last_claim_edge = -1;
    last_claim_carrier = 0;
    last_claim_subframe = 0;
    last_claim_symbol = 0;
    phase_name = "";
    phase_printed = 0;
    phase_hidden = 0;
    printed_count = 0;
    segment_steady = 0;
    steady_first_segment = 0;
    steady_beats = 0;
    steady_edges = 0;
    steady_low = 0;
    steady_first_low = 0;
    steady_first_edge = -1;
    read_presenting = 0;
    sweep_active = 0;
    sweep_max_latency = 0;
    sweep_count = 0;
    contended_max_latency = 0;
    reads_accepted = 0;
    reads_checked_data = 0;
    reads_checked_error = 0;
    race_old_data = 0;
    race_errors = 0;
    desc_mode = 0;
    desc_probability = 0;
    ahb_overlap = 0;
    ahb_overlap_time = 0.0;
    drops_allowed = 0;
    presumed_drops = 0;
    descriptors_received = 0;
    desc_waiting = 0;
    desc_waiting_data = '0;
    desc_offer_edge = 0;
    re_ready_seen = 0;
    re_ready_low = 0;
    core_reset_asserted = 1;
    core_reset_edge = -1;
    core_release_edge = -1;
    powering_up = 0;
    first_read_after_reset = 0;
    workload_figures = 0;
    toggle_test_clock = 0;
    power_up_status = 0;
    early_core_release = 0;
    watchdog_us = 0;
  end

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      #1;
      fatal("no +test=NAME given");
    end
    case_path = {"tests/cases/", test_name, "/"};
    #1;
    load_images();
    bench_running = 1;
    power_up();
    for (int pc = 1; pc < control_count; pc++) begin
      step = pc;
      run_command(control_image[pc]);
    end
    step = control_count;
    end_checks();
    if (workload_figures) begin
      print_figures();
    end
    end_phase();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2;
    wait (bench_running);
    if (watchdog_us == 0) begin
      watchdog_us = 2000;
    end
    #(watchdog_us * 1000.0);
    fatal($sformatf("watchdog: run not finished after %0d us", watchdog_us));
  end

endmodule
