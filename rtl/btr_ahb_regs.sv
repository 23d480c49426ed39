// AHB-Lite register file in the hclk domain.
// Transfers complete with zero wait states, and illegal ones (unmapped, not 32-bit, misaligned) get the
// two-cycle ERROR response. Read data is registered at the end of the address phase, so snapshot words
// from the core side land in hclk flops while the snapshot handshake is closed. Configuration goes to the
// core as a held copy behind a four-phase handshake that neither reset cuts short, and the held copy
// loads the reset configuration only while both resets are asserted. The bus flops take hresetn as it
// comes, and everything that can reach the held copy or a handshake takes it through a synchronizer.
module btr_ahb_regs
  import lundy_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // PLL
  output logic        pll_reset,
  input  logic        pll_lock,

  // Core side
  input  logic        core_rst_n,
  input  logic        core_port_rst_n,
  output logic        cfg_req,
  input  logic        cfg_ack,
  input  logic        need_config,
  output cfg_t        held_cfg,
  output logic        snapshot_req,
  input  logic        snapshot_ack,
  output logic [5:0]  status_index,
  input  logic [31:0] status_rdata,
  input  logic        snapshot_valid
);

  // Word indices
  localparam logic [5:0] INDEX_ID = 6'd0;
  localparam logic [5:0] INDEX_VERSION = 6'd1;
  localparam logic [5:0] INDEX_CTRL = 6'd2;
  localparam logic [5:0] INDEX_STATUS = 6'd3;
  localparam logic [5:0] INDEX_PLL_CTRL = 6'd4;
  localparam logic [5:0] INDEX_TRACK_CFG = 6'd5;
  localparam logic [5:0] INDEX_DETECT_CFG = 6'd6;
  localparam logic [5:0] INDEX_CARRIER_CFG = 6'd8;
  localparam logic [5:0] INDEX_SNAPSHOT_FIRST = 6'd16;
  localparam logic [5:0] INDEX_SNAPSHOT_LAST = 6'd38;
  localparam logic [5:0] INDEX_ACS_UNITS = 6'd39;

  localparam logic [31:0] ID_VALUE = 32'h4C42_5452;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;

  // Bus inputs and write data bits that no register uses
  logic unused_bus_inputs;

  assign unused_bus_inputs = ^{hburst, hprot, hmastlock, htrans[0], hwdata[31:20]};

  // hresetn is asserted asynchronously and released synchronously. Its fall reaches the registers
  // behind the bus flops only through this synchronizer, so that an assertion close to an edge cannot
  // tear staging, a pending request or the held copy. Those registers take the reset two edges late,
  // and a write in the data phase of the first transfer after the release still wins over it.
  logic hresetn_sync;

  btr_sync u_hresetn_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .data_in  (hresetn),
    .data_out (hresetn_sync)
  );

  // Status synchronizers
  logic pll_lock_sync;
  logic core_running_sync;
  logic need_config_sync;
  logic both_reset;
  logic clear_n;

  btr_sync u_pll_lock_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (pll_lock),
    .data_out (pll_lock_sync)
  );

  // No reset here: the both-resets condition below is taken from this output
  btr_sync u_core_reset_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .data_in  (core_rst_n),
    .data_out (core_running_sync)
  );

  // Power-up is judged from the two reset ports, so that it does not rest on the asynchronous
  // flops of the core reset synchronizer having acted before the core clock runs
  logic core_port_running_sync;

  btr_sync u_core_port_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .data_in  (core_port_rst_n),
    .data_out (core_port_running_sync)
  );

  assign both_reset = ~hresetn_sync & ~core_port_running_sync;
  assign clear_n = ~both_reset;

  btr_sync u_need_config_sync (
    .clk      (hclk),
    .rst_n    (clear_n),
    .data_in  (need_config),
    .data_out (need_config_sync)
  );

  // No reset, so that it follows the core's flag through an hclk reset alone
  logic snapshot_valid_sync;

  btr_sync u_snapshot_valid_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .data_in  (snapshot_valid),
    .data_out (snapshot_valid_sync)
  );

  // Address phase decode
  logic       transfer;
  logic [5:0] index;
  logic       mapped;
  logic       legal;
  logic       access_ok;
  logic       access_error;

  assign transfer = hsel & hready & htrans[1];
  assign index = haddr[7:2];

  always_comb begin
    mapped = 1'b0;
    if (haddr[11:8] == 4'd0) begin
      if (index <= INDEX_DETECT_CFG) begin
        mapped = 1'b1;
      end else if (index >= INDEX_CARRIER_CFG && index < INDEX_CARRIER_CFG + 6'd4) begin
        mapped = 1'b1;
      end else if (index >= INDEX_SNAPSHOT_FIRST && index <= INDEX_ACS_UNITS) begin
        mapped = 1'b1;
      end
    end
  end

  assign legal = mapped & (hsize == 3'b010) & (haddr[1:0] == 2'b00);
  assign access_ok = transfer & legal;
  assign access_error = transfer & ~legal;

  // Data phase state
  logic       write_q;
  logic [5:0] write_index_q;
  logic       error_first_q;
  logic       error_second_q;
  logic       write_ctrl;
  logic       write_pll_ctrl;
  logic       write_track;
  logic       write_detect;
  logic [3:0] write_carrier;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_q <= 1'b0;
      error_first_q <= 1'b0;
      error_second_q <= 1'b0;
    end else begin
      write_q <= access_ok & hwrite;
      error_first_q <= access_error;
      error_second_q <= error_first_q;
    end
  end

  // No reset on the index: a fall of hresetn close to the edge could clear some of its bits and not
  // write_q, and so send a write to another register. Without one, the transfer is whole or dropped.
  always_ff @(posedge hclk) begin
    write_index_q <= index;
  end

  assign hreadyout = ~error_first_q;
  assign hresp = error_first_q | error_second_q;

  assign write_ctrl = write_q & (write_index_q == INDEX_CTRL);
  assign write_pll_ctrl = write_q & (write_index_q == INDEX_PLL_CTRL);
  assign write_track = write_q & (write_index_q == INDEX_TRACK_CFG);
  assign write_detect = write_q & (write_index_q == INDEX_DETECT_CFG);

  // Staging registers and PLL control
  cfg_t                        staging_q;
  cfg_t                        staging_kept;
  cfg_t                        staging_next;
  carrier_cfg_t [CARRIERS-1:0] carrier_next;
  logic [CARRIERS-1:0][31:0]   carrier_value;
  logic [15:0]                 rnti_next;
  logic [3:0]                  max_misses_next;
  logic [7:0]                  threshold_next;
  logic [2:0]                  noise_shift_next;
  logic                        pll_reset_q;
  logic                        pll_reset_next;

  // Reset under any write of this edge
  assign staging_kept = hresetn_sync ? staging_q : CFG_RESET;

  for (genvar c = 0; c < CARRIERS; c++) begin : g_carrier
    assign write_carrier[c] = write_q & (write_index_q == INDEX_CARRIER_CFG + 6'(c));
    assign carrier_next[c] = write_carrier[c] ? {hwdata[16], hwdata[12], hwdata[14:13], hwdata[8:0]}
                                              : staging_kept.carrier[c];
    assign carrier_value[c] = {15'd0, carrier_next[c].enable, 1'b0, carrier_next[c].phich_ng,
                               carrier_next[c].two_crs_ports, 3'd0, carrier_next[c].cell_id};
  end

  assign rnti_next = write_track ? hwdata[15:0] : staging_kept.rnti;
  assign max_misses_next = write_track ? hwdata[19:16] : staging_kept.max_misses;
  assign threshold_next = write_detect ? hwdata[7:0] : staging_kept.threshold;
  assign noise_shift_next = write_detect ? hwdata[10:8] : staging_kept.noise_shift;
  assign staging_next = {carrier_next, rnti_next, max_misses_next, threshold_next, noise_shift_next};
  assign pll_reset_next = write_pll_ctrl ? hwdata[0] : (pll_reset_q & hresetn_sync);

  always_ff @(posedge hclk) begin
    staging_q <= staging_next;
    pll_reset_q <= pll_reset_next;
  end

  assign pll_reset = pll_reset_q;

  // Configuration handshake
  logic apply_pending_q;
  logic apply_pending_next;
  logic apply_active_q;
  logic apply_active_next;
  logic cfg_start;
  logic cfg_open;
  logic apply_want;

  // apply_pending_q is still set at the first edge of the synchronized reset, which discards it, so it
  // must not start the handshake there
  assign apply_want = apply_pending_q & hresetn_sync;

  btr_handshake_send u_cfg_send (
    .clk     (hclk),
    .clear_n (clear_n),
    .want    (apply_want | (need_config_sync & core_running_sync)),
    .ack     (cfg_ack),
    .req     (cfg_req),
    .start   (cfg_start),
    .open    (cfg_open)
  );

  assign apply_pending_next = (write_ctrl & hwdata[0]) | (apply_pending_q & ~cfg_start & hresetn_sync);
  assign apply_active_next = cfg_start ? apply_want : (apply_active_q & cfg_open);

  always_ff @(posedge hclk) begin
    apply_pending_q <= apply_pending_next;
  end

  // Kept through an hclk reset alone, like the handshake it reports on
  always_ff @(posedge hclk) begin
    if (!clear_n) begin
      apply_active_q <= 1'b0;
    end else begin
      apply_active_q <= apply_active_next;
    end
  end

  // Held copy, no reset of its own. With both resets asserted it loads the reset configuration, but
  // only once the handshake is closed, so that no capture in flight sees it change.
  always_ff @(posedge hclk) begin
    if (both_reset & ~cfg_open) begin
      held_cfg <= CFG_RESET;
    end else if (cfg_start & apply_want) begin
      held_cfg <= staging_q;
    end
  end

  // Snapshot handshake
  logic snapshot_pending_q;
  logic snapshot_pending_next;
  logic snapshot_start;
  logic snapshot_open;
  logic snapshot_busy_next;

  btr_handshake_send u_snapshot_send (
    .clk     (hclk),
    .clear_n (clear_n),
    .want    (snapshot_pending_q),
    .ack     (snapshot_ack),
    .req     (snapshot_req),
    .start   (snapshot_start),
    .open    (snapshot_open)
  );

  assign snapshot_pending_next = (write_ctrl & hwdata[1]) | (snapshot_pending_q & ~snapshot_start & hresetn_sync);
  assign snapshot_busy_next = snapshot_pending_next | snapshot_open | snapshot_start;

  always_ff @(posedge hclk) begin
    snapshot_pending_q <= snapshot_pending_next;
  end

  // Read data, taken at the end of the address phase
  logic [31:0] ctrl_value;
  logic [31:0] status_value;
  logic [31:0] local_value;
  logic        snapshot_selected;
  logic [31:0] rdata_next;
  logic [31:0] rdata_q;

  assign ctrl_value = {30'd0, snapshot_busy_next, apply_pending_next | apply_active_next};
  // CONFIG_VALID is taken as the core running with need_config answered, which saves a third core status line
  assign status_value = {28'd0, cfg_open, core_running_sync & ~need_config_sync, core_running_sync,
                         pll_lock_sync};

  always_comb begin
    local_value = '0;
    case (index)
      INDEX_ID: local_value = ID_VALUE;
      INDEX_VERSION: local_value = VERSION_VALUE;
      INDEX_CTRL: local_value = ctrl_value;
      INDEX_STATUS: local_value = status_value;
      INDEX_PLL_CTRL: local_value = {31'd0, pll_reset_next};
      INDEX_TRACK_CFG: local_value = {12'd0, max_misses_next, rnti_next};
      INDEX_DETECT_CFG: local_value = {21'd0, noise_shift_next, threshold_next};
      INDEX_ACS_UNITS: local_value = 32'(ACS_UNITS);
      default: begin
        if (index[5:2] == INDEX_CARRIER_CFG[5:2]) begin
          local_value = carrier_value[index[1:0]];
        end
      end
    endcase
  end

  // Snapshot words cross from the core only while no snapshot is requested or open, which is also
  // when CTRL.SNAPSHOT reads 0. The core resets only its valid flag, so a core reset reaches the read
  // data as this synchronized flag and never as a change of the words. The flag needs the core clock,
  // so the synchronized core reset also turns the words off, which covers power-up and a stopped PLL.
  assign status_index = index;
  assign snapshot_selected = (index >= INDEX_SNAPSHOT_FIRST) & (index <= INDEX_SNAPSHOT_LAST);

  always_comb begin
    rdata_next = '0;
    if (access_ok & ~hwrite) begin
      if (snapshot_selected) begin
        if (!snapshot_busy_next & snapshot_valid_sync & core_running_sync) begin
          rdata_next = status_rdata;
        end
      end else begin
        rdata_next = local_value;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= rdata_next;
    end
  end

  assign hrdata = rdata_q;

endmodule
