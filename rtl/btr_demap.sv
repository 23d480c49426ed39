// Control demapper: PCFICH, channel estimate, combining and REG deinterleaving into soft bits
//
// Each carrier holds at most one job, which runs in two phases on one shared datapath: the
// PCFICH phase once symbol l0 is readable, then the PDCCH phase once every symbol from l0 to
// l0 + L - 1 is readable, in whatever order they came, and the soft buffer is free. Phases are
// granted in the order in which jobs became ready, so a job whose symbols are late never holds
// up another carrier, and a job still open at the frame strobe of the next subframe is dropped.
// The datapath runs on a gated clock that is open only while a phase is running.
module btr_demap
  import lundy_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  cfg_t         cfg,

  // Jobs from the tracker
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [1:0]   job_carrier,
  input  logic [3:0]   job_subframe,
  input  logic [3:0]   job_symbol,

  // Ring events and frame strobe
  input  logic         slot_done_valid,
  input  logic [1:0]   slot_done_carrier,
  input  logic [3:0]   slot_done_subframe,
  input  logic [3:0]   slot_done_symbol,
  input  logic         claim_valid,
  input  logic [1:0]   claim_carrier,
  input  logic [3:0]   claim_subframe,
  input  logic [3:0]   claim_symbol,
  input  logic         sf_start,
  input  logic [3:0]   sf_num,
  input  logic [3:0]   sb_free,

  // Ring read port
  output logic         dm_rd_valid,
  input  logic         dm_rd_ready,
  output logic [1:0]   dm_rd_carrier,
  output logic [3:0]   dm_rd_subframe,
  output logic [3:0]   dm_rd_symbol,
  output logic [8:0]   dm_rd_word,
  input  logic         dm_rsp_valid,
  input  logic [127:0] dm_rsp_data,
  input  logic         dm_rsp_error,

  // Soft buffers
  output logic         sb_wr_valid,
  output logic [1:0]   sb_wr_carrier,
  output logic [7:0]   sb_wr_addr,
  output logic [31:0]  sb_wr_data,

  // Job results
  output logic         dm_done_valid,
  output logic [1:0]   dm_done_carrier,
  output logic [3:0]   dm_done_subframe,
  output logic         dm_done_half,
  output logic         dm_done_ok,
  output logic [4:0]   dm_done_cces
);

  typedef enum logic [2:0] {
    JOB_IDLE,
    JOB_WAIT_PCFICH,
    JOB_WAIT_PDCCH,
    JOB_RUNNING,
    JOB_DONE
  } job_state_t;

  job_state_t [CARRIERS-1:0] job_state;
  logic [CARRIERS-1:0][3:0]  job_sf;
  logic [CARRIERS-1:0]       job_half;
  logic [CARRIERS-1:0][1:0]  job_length;
  logic [CARRIERS-1:0][5:0]  job_reference;
  logic [CARRIERS-1:0]       job_ok;
  logic [CARRIERS-1:0]       job_few_cces;

  assign job_ready = job_state[job_carrier] == JOB_IDLE;

  // The decoder and detector fields and the carrier enables are not used here
  logic [CARRIERS+30:0] cfg_unused;

  always_comb begin
    cfg_unused = {cfg.rnti, cfg.max_misses, cfg.threshold, cfg.noise_shift, CARRIERS'(0)};
    for (int c = 0; c < CARRIERS; c++) begin
      cfg_unused[c] = cfg.carrier[c].enable;
    end
  end

  // Control symbols readable in the latest subframe of each carrier (bits 0 to 2 for symbols
  // 0 to 2, bits 3 to 5 for symbols 7 to 9)
  logic [CARRIERS-1:0][3:0] seen_subframe;
  logic [CARRIERS-1:0][5:0] seen_symbols;
  logic [5:0]               done_symbol;
  logic [5:0]               claim_bit;

  always_comb begin
    done_symbol = '0;
    case (slot_done_symbol)
      4'd0: done_symbol[0] = 1'b1;
      4'd1: done_symbol[1] = 1'b1;
      4'd2: done_symbol[2] = 1'b1;
      4'd7: done_symbol[3] = 1'b1;
      4'd8: done_symbol[4] = 1'b1;
      4'd9: done_symbol[5] = 1'b1;
      default: ;
    endcase
  end

  always_comb begin
    claim_bit = '0;
    case (claim_symbol)
      4'd0: claim_bit[0] = 1'b1;
      4'd1: claim_bit[1] = 1'b1;
      4'd2: claim_bit[2] = 1'b1;
      4'd7: claim_bit[3] = 1'b1;
      4'd8: claim_bit[4] = 1'b1;
      4'd9: claim_bit[5] = 1'b1;
      default: ;
    endcase
  end

  // A claim with the tag of a counted symbol retires the ring's older copy, so the symbol
  // counts again only once the new copy is readable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_subframe <= '0;
      seen_symbols <= '0;
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        logic [5:0] symbols;
        symbols = seen_symbols[c];
        if (slot_done_valid && slot_done_carrier == 2'(c)) begin
          seen_subframe[c] <= slot_done_subframe;
          if (slot_done_subframe == seen_subframe[c]) begin
            symbols = symbols | done_symbol;
          end else begin
            symbols = done_symbol;
          end
        end
        if (claim_valid && claim_carrier == 2'(c) && claim_subframe == seen_subframe[c]) begin
          symbols = symbols & ~claim_bit;
        end
        seen_symbols[c] <= symbols;
      end
    end
  end

  // Readiness and cut-off
  logic [CARRIERS-1:0] ready_now;
  logic [CARRIERS-1:0] ready_seen;
  logic [CARRIERS-1:0] cutoff;

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      logic [2:0] region;
      logic [2:0] needed;
      logic [3:0] next_subframe;
      logic       readable;
      region = job_half[c] ? seen_symbols[c][5:3] : seen_symbols[c][2:0];
      if (job_state[c] != JOB_WAIT_PDCCH) begin
        needed = 3'b001;
      end else begin
        case (job_length[c])
          2'd2: needed = 3'b011;
          2'd3: needed = 3'b111;
          default: needed = 3'b001;
        endcase
      end
      readable = (seen_subframe[c] == job_sf[c]) && ((region & needed) == needed);
      ready_now[c] = readable && ((job_state[c] == JOB_WAIT_PCFICH)
                               || ((job_state[c] == JOB_WAIT_PDCCH) && sb_free[c]));
      next_subframe = (job_sf[c] == 4'd9) ? 4'd0 : job_sf[c] + 4'd1;
      cutoff[c] = sf_start && (sf_num == next_subframe)
               && (job_state[c] != JOB_IDLE) && (job_state[c] != JOB_DONE);
    end
  end

  // Readiness order: older[i][j] when job i became ready before job j
  logic [CARRIERS-1:0][CARRIERS-1:0] older;
  logic [CARRIERS-1:0]               rise;
  logic [CARRIERS-1:0]               eligible;
  logic [CARRIERS-1:0]               winner;
  logic [1:0]                        grant_carrier;
  logic                              grant_any;

  assign rise = ready_now & ~ready_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= '0;
      older <= '0;
    end else begin
      ready_seen <= ready_now;
      for (int i = 0; i < CARRIERS; i++) begin
        for (int j = 0; j < CARRIERS; j++) begin
          if (i != j) begin
            if (rise[i] && rise[j]) begin
              older[i][j] <= i < j;
            end else if (rise[j]) begin
              older[i][j] <= 1'b1;
            end else if (rise[i]) begin
              older[i][j] <= 1'b0;
            end
          end
        end
      end
    end
  end

  always_comb begin
    eligible = ready_seen & ready_now & ~cutoff;
    for (int c = 0; c < CARRIERS; c++) begin
      winner[c] = eligible[c];
      for (int j = 0; j < CARRIERS; j++) begin
        if (j != c && eligible[j] && older[j][c]) begin
          winner[c] = 1'b0;
        end
      end
    end
    grant_carrier = '0;
    for (int c = CARRIERS - 1; c >= 0; c--) begin
      if (winner[c]) begin
        grant_carrier = 2'(c);
      end
    end
  end

  // Phase in the datapath
  logic       run;
  logic       cancel;
  logic       run_pcfich;
  logic [1:0] run_carrier;
  logic [3:0] run_subframe;
  logic       run_half;
  logic [8:0] run_cell;
  logic       run_two;
  logic [1:0] run_ng;
  logic [1:0] run_length;
  logic [5:0] run_reference;

  logic       datapath_active;
  logic       datapath_finished;
  logic       datapath_fail;
  logic       datapath_few_cces;
  logic [2:0] datapath_cfi;
  logic [5:0] datapath_reference;
  logic       finish;

  assign grant_any = (winner != '0) && !run && !datapath_active && !datapath_finished;
  assign finish = run && datapath_finished;

  // Job results, lowest carrier first
  logic [1:0] done_carrier;
  logic       done_any;

  always_comb begin
    done_any = 1'b0;
    done_carrier = '0;
    for (int c = CARRIERS - 1; c >= 0; c--) begin
      if (job_state[c] == JOB_DONE) begin
        done_any = 1'b1;
        done_carrier = 2'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_state <= {CARRIERS{JOB_IDLE}};
      job_sf <= '0;
      job_half <= '0;
      job_length <= '0;
      job_reference <= '0;
      job_ok <= '0;
      job_few_cces <= '0;
      run <= 1'b0;
      cancel <= 1'b0;
      run_pcfich <= 1'b0;
      run_carrier <= '0;
      run_subframe <= '0;
      run_half <= 1'b0;
      run_cell <= '0;
      run_two <= 1'b0;
      run_ng <= '0;
      run_length <= '0;
      run_reference <= '0;
      dm_done_valid <= 1'b0;
      dm_done_carrier <= '0;
      dm_done_subframe <= '0;
      dm_done_half <= 1'b0;
      dm_done_ok <= 1'b0;
      dm_done_cces <= '0;
    end else begin
      // Result port
      dm_done_valid <= done_any;
      if (done_any) begin
        dm_done_carrier <= done_carrier;
        dm_done_subframe <= job_sf[done_carrier];
        dm_done_half <= job_half[done_carrier];
        dm_done_ok <= job_ok[done_carrier];
        dm_done_cces <= !job_ok[done_carrier] ? 5'd0 : job_few_cces[done_carrier] ? 5'd13 : 5'd16;
        job_state[done_carrier] <= JOB_IDLE;
      end

      // Phase finished
      if (finish) begin
        run <= 1'b0;
        cancel <= 1'b0;
        if (job_state[run_carrier] == JOB_RUNNING) begin
          if (run_pcfich) begin
            if (datapath_fail || datapath_cfi == 3'd4) begin
              job_state[run_carrier] <= JOB_DONE;
              job_ok[run_carrier] <= 1'b0;
            end else begin
              job_state[run_carrier] <= JOB_WAIT_PDCCH;
              job_length[run_carrier] <= datapath_cfi[1:0];
              job_reference[run_carrier] <= datapath_reference;
            end
          end else begin
            job_state[run_carrier] <= JOB_DONE;
            job_ok[run_carrier] <= !datapath_fail;
            job_few_cces[run_carrier] <= datapath_few_cces;
          end
        end
      end

      // Phase grant, with the carrier's configuration of this moment
      if (grant_any) begin
        run <= 1'b1;
        run_carrier <= grant_carrier;
        run_pcfich <= job_state[grant_carrier] == JOB_WAIT_PCFICH;
        run_subframe <= job_sf[grant_carrier];
        run_half <= job_half[grant_carrier];
        run_cell <= cfg.carrier[grant_carrier].cell_id;
        run_two <= cfg.carrier[grant_carrier].two_crs_ports;
        run_ng <= cfg.carrier[grant_carrier].phich_ng;
        run_length <= job_length[grant_carrier];
        run_reference <= job_reference[grant_carrier];
        job_state[grant_carrier] <= JOB_RUNNING;
      end

      // Cut-off at the next subframe's strobe
      for (int c = 0; c < CARRIERS; c++) begin
        if (cutoff[c]) begin
          job_state[c] <= JOB_DONE;
          job_ok[c] <= 1'b0;
          if (job_state[c] == JOB_RUNNING) begin
            cancel <= 1'b1;
          end
        end
      end

      // New job
      if (job_valid && job_ready) begin
        job_state[job_carrier] <= JOB_WAIT_PCFICH;
        job_sf[job_carrier] <= job_subframe;
        job_half[job_carrier] <= job_symbol != 4'd0;
      end
    end
  end

  // Datapath clock
  logic gated_clk;

  btr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (run || datapath_active || datapath_finished),
    .scan_enable (scan_enable),
    .rst_n       (rst_n),
    .gated_clk   (gated_clk)
  );

  btr_demap_datapath u_datapath (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .run             (run),
    .cancel          (cancel),
    .pcfich          (run_pcfich),
    .carrier         (run_carrier),
    .subframe        (run_subframe),
    .half            (run_half),
    .cell_id         (run_cell),
    .two_ports       (run_two),
    .phich_ng        (run_ng),
    .length          (run_length),
    .reference       (run_reference),
    .active          (datapath_active),
    .finished        (datapath_finished),
    .fail            (datapath_fail),
    .few_cces        (datapath_few_cces),
    .cfi             (datapath_cfi),
    .measured_reference (datapath_reference),
    .dm_rd_valid     (dm_rd_valid),
    .dm_rd_ready     (dm_rd_ready),
    .dm_rd_carrier   (dm_rd_carrier),
    .dm_rd_subframe  (dm_rd_subframe),
    .dm_rd_symbol    (dm_rd_symbol),
    .dm_rd_word      (dm_rd_word),
    .dm_rsp_valid    (dm_rsp_valid),
    .dm_rsp_data     (dm_rsp_data),
    .dm_rsp_error    (dm_rsp_error),
    .sb_wr_valid     (sb_wr_valid),
    .sb_wr_carrier   (sb_wr_carrier),
    .sb_wr_addr      (sb_wr_addr),
    .sb_wr_data      (sb_wr_data)
  );

endmodule
