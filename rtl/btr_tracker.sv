// Burst tracker: per-carrier burst state driven by detections, decoded 1C results and frame strobes.
// Inputs are registered, then the carrier state machines give jobs, descriptors and events, the
// result's descriptor ahead of the detection's. Descriptors enter an eight-deep queue behind the
// port registers, and one that finds eight already held is dropped. Close requests to the blind
// decoder come from two windows per subframe, fed by the same detections one stage later. The
// detector learns in the next cycle whether a detection found its carrier idle without a start, and
// only then writes that carrier's floor.
module btr_tracker
  import lundy_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  cfg_t                cfg,

  // Detections
  input  logic                det_valid,
  input  logic [1:0]          det_carrier,
  input  logic [3:0]          det_subframe,
  input  logic [3:0]          det_symbol,
  input  logic                det_step,

  // Frame strobe
  input  logic                sf_start,
  input  logic [3:0]          sf_num,

  output logic                trk_floor,

  // Demapper jobs
  output logic                job_valid,
  input  logic                job_ready,
  output logic [1:0]          job_carrier,
  output logic [3:0]          job_subframe,
  output logic [3:0]          job_symbol,

  // Blind decoder
  output logic                close_valid,
  output logic [3:0]          close_subframe,
  output logic                close_half,
  output logic [3:0]          close_mask,
  input  logic                res_valid,
  input  logic [1:0]          res_carrier,
  input  logic [3:0]          res_subframe,
  input  logic                res_half,
  input  logic                res_found,
  input  logic [14:0]         res_payload,

  // Descriptors
  output logic                desc_valid,
  input  logic                desc_ready,
  output logic [31:0]         desc_data,

  // Events
  output logic [CARRIERS-1:0] ev_start,
  output logic [CARRIERS-1:0] ev_end,
  output logic [CARRIERS-1:0] ev_abort,
  output logic                ev_decode,
  output logic                ev_desc_drop
);

  localparam int QUEUE_DEPTH = 8;

  logic        detect_valid;
  logic [1:0]  detect_carrier;
  logic [3:0]  detect_subframe;
  logic [3:0]  detect_symbol;
  logic        detect_step;
  logic        result_valid;
  logic [1:0]  result_carrier;
  logic [3:0]  result_subframe;
  logic        result_found;
  logic [14:0] result_payload;
  logic        strobe;
  logic [3:0]  strobe_subframe;

  logic [3:0]  configuration;
  logic        result_next_subframe;
  logic        result_this_subframe;
  logic        result_continuing;
  logic [3:0]  next_subframe;
  logic [3:0]  end_subframe;
  logic [3:0]  end_symbol;
  logic        strobe_in_frame;
  logic [3:0]  strobe_end_subframe;

  logic [CARRIERS-1:0] enabled;
  logic [CARRIERS-1:0] start;
  logic [CARRIERS-1:0] job;
  logic [CARRIERS-1:0] result_end;
  logic [CARRIERS-1:0] result_abort;
  logic [CARRIERS-1:0] floor_update;

  logic        create;
  logic [1:0]  create_carrier;
  logic [3:0]  create_subframe;
  logic [3:0]  create_symbol;
  logic        seen_valid;
  logic [1:0]  seen_carrier;
  logic [3:0]  seen_subframe;
  logic        seen_half;
  logic        seen_strobe;
  logic [3:0]  seen_strobe_subframe;

  logic        result_push;
  logic [30:0] result_push_data;
  logic        detect_push;
  logic [29:0] detect_push_data;
  logic [1:0]  offered;
  logic [1:0]  push_count;
  logic [1:0]  dropped;
  logic [1:0]  drop_backlog;
  logic [4:0]  held;
  logic [31:0] queue_head;
  logic        queue_empty;
  logic [3:0]  queue_count;
  logic        port_ready;
  logic [1:0]  port_held;

  // Input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      detect_valid <= 1'b0;
      result_valid <= 1'b0;
      strobe <= 1'b0;
    end else begin
      detect_valid <= det_valid;
      result_valid <= res_valid;
      strobe <= sf_start;
    end
  end

  always_ff @(posedge clk) begin
    if (det_valid) begin
      detect_carrier <= det_carrier;
      detect_subframe <= det_subframe;
      detect_symbol <= det_symbol;
      detect_step <= det_step;
    end
    if (res_valid) begin
      result_carrier <= res_carrier;
      result_subframe <= res_subframe;
      result_found <= res_found;
      result_payload <= res_payload;
    end
    if (sf_start) begin
      strobe_subframe <= sf_num;
    end
  end

  // Subframe configuration field of the result
  assign configuration = result_payload[14:11];
  assign result_next_subframe = result_found && configuration <= 4'd6;
  assign result_continuing = result_found && configuration == 4'd7;
  assign result_this_subframe = result_found && configuration >= 4'd8 && configuration <= 4'd13;
  assign next_subframe = result_subframe == 4'(SUBFRAMES_PER_FRAME - 1) ? 4'd0 : result_subframe + 4'd1;
  assign end_subframe = result_next_subframe ? next_subframe : result_subframe;

  // Occupied symbols of the ending subframe
  always_comb begin
    case (configuration)
      4'd0: end_symbol = 4'd14;
      4'd1: end_symbol = 4'd12;
      4'd2: end_symbol = 4'd11;
      4'd3: end_symbol = 4'd10;
      4'd4: end_symbol = 4'd9;
      4'd5: end_symbol = 4'd6;
      4'd6: end_symbol = 4'd3;
      4'd8: end_symbol = 4'd12;
      4'd9: end_symbol = 4'd11;
      4'd10: end_symbol = 4'd10;
      4'd11: end_symbol = 4'd9;
      4'd12: end_symbol = 4'd6;
      4'd13: end_symbol = 4'd3;
      default: end_symbol = 4'd0;
    endcase
  end

  // End subframe closed by this strobe (none for a number above 9)
  assign strobe_in_frame = strobe && strobe_subframe < 4'(SUBFRAMES_PER_FRAME);
  assign strobe_end_subframe = strobe_subframe == 4'd0 ? 4'(SUBFRAMES_PER_FRAME - 1) : strobe_subframe - 4'd1;

  // Carrier state machines
  for (genvar carrier = 0; carrier < CARRIERS; carrier++) begin : gen_carrier
    assign enabled[carrier] = cfg.carrier[carrier].enable;

    btr_tracker_carrier u_carrier (
      .clk                  (clk),
      .rst_n                (rst_n),
      .max_misses           (cfg.max_misses),
      .detect_valid         (detect_valid && detect_carrier == 2'(carrier)),
      .detect_subframe      (detect_subframe),
      .detect_symbol        (detect_symbol),
      .detect_step          (detect_step),
      .result_valid         (result_valid && result_carrier == 2'(carrier)),
      .result_next_subframe (result_next_subframe),
      .result_this_subframe (result_this_subframe),
      .result_continuing    (result_continuing),
      .result_end_subframe  (end_subframe),
      .strobe               (strobe_in_frame),
      .strobe_end_subframe  (strobe_end_subframe),
      .start                (start[carrier]),
      .floor_update         (floor_update[carrier]),
      .job                  (job[carrier]),
      .result_end           (result_end[carrier]),
      .result_abort         (result_abort[carrier])
    );
  end

  // Descriptors, jobs and events of this cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_push <= 1'b0;
      detect_push <= 1'b0;
      create <= 1'b0;
      ev_start <= '0;
      ev_end <= '0;
      ev_abort <= '0;
      ev_decode <= 1'b0;
      trk_floor <= 1'b0;
    end else begin
      result_push <= |result_end || |result_abort;
      detect_push <= |start;
      create <= |job;
      ev_start <= start;
      ev_end <= result_end;
      ev_abort <= result_abort;
      ev_decode <= result_valid && result_found;
      trk_floor <= |floor_update;
    end
  end

  // Code bits that a push word always carries are added at the queue rather than held in these unreset
  // registers, where synthesis made them constants that the RTL check could not pair. END and ABORT
  // share the code's high bit.
  always_ff @(posedge clk) begin
    if (|result_end) begin
      result_push_data <= {DESC_END[0], result_carrier, end_subframe, end_symbol, configuration, 1'b0, result_payload};
    end else if (|result_abort) begin
      result_push_data <= {DESC_ABORT[0], result_carrier, result_subframe, 24'd0};
    end
    if (|start) begin
      detect_push_data <= {detect_carrier, detect_subframe, detect_symbol, 20'd0};
    end
    if (|job) begin
      create_carrier <= detect_carrier;
      create_subframe <= detect_subframe;
      create_symbol <= detect_symbol;
    end
  end

  // Jobs
  btr_tracker_job u_job (
    .clk             (clk),
    .rst_n           (rst_n),
    .create          (create),
    .create_carrier  (create_carrier),
    .create_subframe (create_subframe),
    .create_symbol   (create_symbol),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_carrier     (job_carrier),
    .job_subframe    (job_subframe),
    .job_symbol      (job_symbol)
  );

  // Close windows, one stage behind the detections
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_valid <= 1'b0;
      seen_strobe <= 1'b0;
    end else begin
      seen_valid <= detect_valid && (detect_symbol == 4'd0 || detect_symbol == 4'd7);
      seen_strobe <= strobe;
    end
  end

  always_ff @(posedge clk) begin
    seen_carrier <= detect_carrier;
    seen_subframe <= detect_subframe;
    seen_half <= detect_symbol == 4'd7;
    seen_strobe_subframe <= strobe_subframe;
  end

  btr_tracker_close u_close (
    .clk             (clk),
    .rst_n           (rst_n),
    .enabled         (enabled),
    .strobe          (seen_strobe),
    .strobe_subframe (seen_strobe_subframe),
    .seen_valid      (seen_valid),
    .seen_carrier    (seen_carrier),
    .seen_subframe   (seen_subframe),
    .seen_half       (seen_half),
    .seen_job        (create),
    .close_valid     (close_valid),
    .close_subframe  (close_subframe),
    .close_half      (close_half),
    .close_mask      (close_mask)
  );

  // Room left among the queue and the port registers
  assign held = 5'(queue_count) + 5'(port_held);
  assign offered = 2'(result_push) + 2'(detect_push);

  always_comb begin
    if (5'(offered) + held <= 5'(QUEUE_DEPTH)) begin
      push_count = offered;
    end else begin
      push_count = 2'(5'(QUEUE_DEPTH) - held);
    end
    dropped = offered - push_count;
  end

  btr_tracker_fifo #(
    .WIDTH (32),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push_count  (push_count),
    .push_first  (result_push ? {DESC_END[1], result_push_data} : {DESC_START, detect_push_data}),
    .push_second ({DESC_START, detect_push_data}),
    .pop         (!queue_empty && port_ready),
    .head        (queue_head),
    .empty       (queue_empty),
    .count       (queue_count)
  );

  btr_tracker_desc_port u_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (!queue_empty),
    .in_ready   (port_ready),
    .in_data    (queue_head),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .held       (port_held)
  );

  // Drop events, one pulse per lost descriptor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_backlog <= '0;
      ev_desc_drop <= 1'b0;
    end else begin
      ev_desc_drop <= drop_backlog != 2'd0 || dropped != 2'd0;
      drop_backlog <= drop_backlog + dropped - 2'(drop_backlog != 2'd0 || dropped != 2'd0);
    end
  end

endmodule
