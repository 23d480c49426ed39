// One blind decoding engine: candidate sequencing, de-rate-matching, wrap-around Viterbi, traceback and CRC
//
// A job is one carrier of one close. Its candidates (AL4 at CCE 0, 4, 8, 12, then AL8 at CCE 0 and 8, as far
// as the CCE count allows) go through three overlapped stages: the loader fills the soft sums of the next
// candidate while the trellis runs three passes of 31 steps on the current one, and the search and traceback
// of a finished candidate run during the passes of the following one. Candidates alternate between two
// halves of the survivor memory, each holding the decisions of passes 2 and 3. Every candidate gives one
// verdict, in order.
module btr_viterbi #(
  parameter int ACS_UNITS = lundy_pkg::ACS_UNITS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        job_valid,
  output logic        job_ready,
  input  logic [1:0]  job_carrier,
  input  logic [3:0]  job_subframe,
  input  logic [8:0]  job_cell_id,
  input  logic [4:0]  job_cces,
  input  logic [15:0] rnti,
  output logic        sb_read_enable,
  output logic        sb_read_select,
  output logic [7:0]  sb_read_address,
  input  logic [31:0] sb_read_data_0,
  input  logic [31:0] sb_read_data_1,
  output logic        verdict_valid,
  output logic [1:0]  verdict_carrier,
  output logic        verdict_last,
  output logic        verdict_pass,
  output logic [30:0] verdict_bits,
  output logic        busy
);

  localparam int METRIC_BITS = 10;
  localparam int GROUPS = 64 / ACS_UNITS;
  localparam int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1;

  // Candidate tag carried down the pipeline
  typedef struct packed {
    logic [1:0] carrier;
    logic       last;
    logic       parity;
  } tag_t;

  // Job
  logic        job_held;
  logic [1:0]  job_carrier_held;
  logic [12:0] c_init;
  logic [5:0]  pending;
  logic [2:0]  next_index;
  logic        next_last;
  logic        issue;

  logic [3:0][30:0] x1_state;
  logic [3:0][30:0] x2_state;
  logic [1:0]       jump_point;
  logic [7:0]       start_address;
  logic             start_level8;

  // Loader
  logic                  loader_ready;
  logic                  loader_full;
  logic                  loader_level8;
  logic [30:0][2:0][5:0] sums;
  logic [1:0]            loader_carrier;
  logic                  loader_last;

  // Trellis
  logic                        running;
  logic                        clearing;
  logic [1:0]                  pass;
  logic [4:0]                  step;
  logic [GROUP_BITS-1:0]       group;
  logic                        last_group;
  logic                        trellis_end;
  logic                        transfer;
  logic                        advance;
  logic                        parity;
  tag_t                        trellis_tag;
  logic [7:0][5:0]             branch_metric;
  logic [7:0][6:0]             correlation;
  logic [63:0][METRIC_BITS-1:0] metric;
  logic [ACS_UNITS-1:0]        decision;

  // Survivor memory
  logic                        write_pending;
  logic [6:0]                  write_address;
  logic [GROUP_BITS-1:0]       write_group;
  logic [ACS_UNITS-1:0]        write_decision;
  logic [63:0]                 write_mask;
  logic                        survivor_read_enable;
  logic [6:0]                  survivor_read_address;
  logic [63:0]                 survivor_read_data;

  // Search, traceback and verdict
  logic        search_start;
  logic        search_done;
  logic        search_busy;
  logic [5:0]  best_state;
  tag_t        search_tag;
  logic [1:0]  traceback_carrier;
  logic        traceback_last;
  logic        traceback_done;
  logic        traceback_busy;
  logic [30:0] decoded;

  // Job acceptance
  assign job_ready = !job_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_held <= 1'b0;
      job_carrier_held <= '0;
      c_init <= '0;
      pending <= '0;
    end else if (job_valid && job_ready) begin
      job_held <= 1'b1;
      job_carrier_held <= job_carrier;
      c_init <= {job_subframe, job_cell_id};
      pending[0] <= (job_cces >= 5'd4);
      pending[1] <= (job_cces >= 5'd8);
      pending[2] <= (job_cces >= 5'd12);
      pending[3] <= (job_cces >= 5'd16);
      pending[4] <= (job_cces >= 5'd8);
      pending[5] <= (job_cces >= 5'd16);
    end else if (issue) begin
      pending[next_index] <= 1'b0;
      job_held <= !next_last;
    end
  end

  // Next candidate in the fixed order
  always_comb begin
    next_index = 3'd0;
    for (int index = 5; index >= 0; index--) begin
      if (pending[index]) begin
        next_index = 3'(index);
      end
    end
    next_last = ((pending & ~(6'd1 << next_index)) == '0);
  end

  // The scheduler sends only jobs with at least one candidate (four CCEs or more)
  assign issue = job_held && loader_ready;

  // Scrambler states of the job's subframe and cell at CCE 0, 4, 8 and 12
  btr_blind_jump u_jump (
    .c_init   (c_init),
    .x1_state (x1_state),
    .x2_state (x2_state)
  );

  always_comb begin
    case (next_index)
      3'd1: begin
        jump_point = 2'd1;
        start_address = 8'd36;
        start_level8 = 1'b0;
      end
      3'd2: begin
        jump_point = 2'd2;
        start_address = 8'd72;
        start_level8 = 1'b0;
      end
      3'd3: begin
        jump_point = 2'd3;
        start_address = 8'd108;
        start_level8 = 1'b0;
      end
      3'd4: begin
        jump_point = 2'd0;
        start_address = 8'd0;
        start_level8 = 1'b1;
      end
      3'd5: begin
        jump_point = 2'd2;
        start_address = 8'd72;
        start_level8 = 1'b1;
      end
      default: begin
        jump_point = 2'd0;
        start_address = 8'd0;
        start_level8 = 1'b0;
      end
    endcase
  end

  // Loader
  btr_viterbi_loader u_loader (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (issue),
    .start_address (start_address),
    .start_level8  (start_level8),
    .start_select  (job_carrier_held[0]),
    .start_x1      (x1_state[jump_point]),
    .start_x2      (x2_state[jump_point]),
    .take          (transfer),
    .ready         (loader_ready),
    .full          (loader_full),
    .level8        (loader_level8),
    .read_enable   (sb_read_enable),
    .read_select   (sb_read_select),
    .read_address  (sb_read_address),
    .read_data_0   (sb_read_data_0),
    .read_data_1   (sb_read_data_1),
    .sums          (sums)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loader_carrier <= '0;
      loader_last <= 1'b0;
    end else if (issue) begin
      loader_carrier <= job_carrier_held;
      loader_last <= next_last;
    end
  end

  // One clear cycle, then three passes of 31 steps of GROUPS cycles each
  assign last_group = (GROUPS == 1) || (group == GROUP_BITS'(GROUPS - 1));
  assign trellis_end = running && !clearing && last_group && (pass == 2'd2) && (step == 5'd30);
  assign transfer = loader_full && (!running || trellis_end);
  assign advance = clearing || (running && last_group && !trellis_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      clearing <= 1'b0;
      pass <= '0;
      step <= '0;
      group <= '0;
      parity <= 1'b0;
      trellis_tag <= '0;
    end else begin
      if (transfer) begin
        running <= 1'b1;
        clearing <= 1'b1;
        parity <= !parity;
        trellis_tag <= '{carrier: loader_carrier, last: loader_last, parity: !parity};
      end else if (trellis_end) begin
        running <= 1'b0;
      end else if (clearing) begin
        clearing <= 1'b0;
      end
      if (clearing) begin
        pass <= '0;
        step <= '0;
        group <= '0;
      end else if (running) begin
        if (GROUPS > 1) begin
          group <= group + GROUP_BITS'(1);
        end
        if (last_group) begin
          if (step == 5'd30) begin
            step <= '0;
            pass <= pass + 2'd1;
          end else begin
            step <= step + 5'd1;
          end
        end
      end
    end
  end

  btr_viterbi_branch u_branch (
    .clk           (clk),
    .load          (transfer),
    .sums          (sums),
    .sums_level8   (loader_level8),
    .advance       (advance),
    .branch_metric (branch_metric),
    .correlation   (correlation)
  );

  btr_viterbi_trellis #(
    .ACS_UNITS   (ACS_UNITS),
    .METRIC_BITS (METRIC_BITS)
  ) u_trellis (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clearing),
    .group         (group),
    .branch_metric (branch_metric),
    .correlation   (correlation),
    .metric        (metric),
    .decision      (decision)
  );

  // Decisions of passes 2 and 3, one word per step, in the half given by the candidate's parity
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_address <= '0;
      write_group <= '0;
    end else begin
      write_pending <= running && !clearing && (pass != 2'd0);
      write_address <= {trellis_tag.parity, pass[1], step};
      write_group <= group;
    end
  end

  always_ff @(posedge clk) begin
    write_decision <= decision;
  end

  // Decode the group to constant fields. A variable part-select here comes back from
  // Yosys as a shift with a negative base, which Verilator reads as zero.
  always_comb begin
    write_mask = '0;
    for (int field = 0; field < GROUPS; field++) begin
      write_mask[ACS_UNITS * field +: ACS_UNITS] = {ACS_UNITS{write_group == GROUP_BITS'(field)}};
    end
  end

  btr_ram_tp_128x64 u_survivor (
    .clk           (clk),
    .read_enable   (survivor_read_enable),
    .read_address  (survivor_read_address),
    .read_data     (survivor_read_data),
    .write_enable  (write_pending),
    .write_address (write_address),
    .write_data    ({GROUPS{write_decision}}),
    .write_mask    (write_mask)
  );

  // Best state of the finished candidate, read in the cycle after its last step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_start <= 1'b0;
      search_tag <= '0;
    end else begin
      search_start <= trellis_end;
      if (trellis_end) begin
        search_tag <= trellis_tag;
      end
    end
  end

  btr_viterbi_search #(
    .METRIC_BITS (METRIC_BITS)
  ) u_search (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (search_start),
    .metric     (metric),
    .done       (search_done),
    .best_state (best_state),
    .busy       (search_busy)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      traceback_carrier <= '0;
      traceback_last <= 1'b0;
    end else if (search_done) begin
      traceback_carrier <= search_tag.carrier;
      traceback_last <= search_tag.last;
    end
  end

  btr_viterbi_traceback u_traceback (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (search_done),
    .best_state   (best_state),
    .parity       (search_tag.parity),
    .read_enable  (survivor_read_enable),
    .read_address (survivor_read_address),
    .read_data    (survivor_read_data),
    .done         (traceback_done),
    .decoded      (decoded),
    .busy         (traceback_busy)
  );

  // CRC-16 of the 15 payload bits, a0 first (TS 36.212, section 5.1.1)
  function automatic logic [15:0] crc16(input logic [14:0] payload);
    logic [15:0] register;
    logic        feedback;
    register = '0;
    for (int k = 14; k >= 0; k--) begin
      feedback = payload[k] ^ register[15];
      register = {register[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return register;
  endfunction

  // Verdict, with the parity bits scrambled by the RNTI (TS 36.212, section 5.3.3.2)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      verdict_carrier <= '0;
      verdict_last <= 1'b0;
      verdict_pass <= 1'b0;
      verdict_bits <= '0;
    end else begin
      verdict_valid <= traceback_done;
      if (traceback_done) begin
        verdict_carrier <= traceback_carrier;
        verdict_last <= traceback_last;
        verdict_pass <= ((crc16(decoded[30:16]) ^ rnti) == decoded[15:0]);
        verdict_bits <= decoded;
      end
    end
  end

  assign busy = job_held || !loader_ready || running || write_pending || search_start || search_busy
             || traceback_busy || verdict_valid;

endmodule
