// Burst state of one carrier: IDLE, ACTIVE or ENDING.
// In a cycle the blind decoder's result is taken first, the detection second and the frame
// strobe last. A result always concerns an earlier subframe than a detection that arrives with
// it, and a detection that arrives with a strobe belongs to a burst that was on air before it.
// An ENDING carrier goes back to IDLE at the strobe of the subframe after its end subframe.
// A detection with a power step is a start only if the carrier is idle once the decoder result
// and the symbol-0 return to idle are applied. An idle carrier without a start has the detector
// write its floor candidate.
module btr_tracker_carrier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  max_misses,

  // Detection
  input  logic        detect_valid,
  input  logic [3:0]  detect_subframe,
  input  logic [3:0]  detect_symbol,
  input  logic        detect_step,

  // Blind decoder result, decoded
  input  logic        result_valid,
  input  logic        result_next_subframe,
  input  logic        result_this_subframe,
  input  logic        result_continuing,
  input  logic [3:0]  result_end_subframe,

  // Frame strobe, with the end subframe it closes
  input  logic        strobe,
  input  logic [3:0]  strobe_end_subframe,

  output logic        start,
  output logic        floor_update,
  output logic        job,
  output logic        result_end,
  output logic        result_abort
);

  typedef enum logic [1:0] {
    IDLE,
    ACTIVE,
    ENDING
  } state_t;

  state_t     state;
  logic [3:0] end_subframe;
  logic [3:0] misses;

  state_t     result_state;
  logic [3:0] result_misses;
  logic [3:0] kept_end_subframe;
  state_t     detect_state;
  state_t     next_state;
  logic [3:0] next_misses;
  logic [3:0] miss_count;

  assign miss_count = misses == 4'd15 ? misses : misses + 4'd1;

  // Result
  always_comb begin
    result_state = state;
    result_misses = misses;
    kept_end_subframe = end_subframe;
    result_end = 1'b0;
    result_abort = 1'b0;
    if (result_valid && state == ACTIVE) begin
      if (result_next_subframe || result_this_subframe) begin
        result_end = 1'b1;
        result_state = ENDING;
        kept_end_subframe = result_end_subframe;
      end else if (result_continuing) begin
        result_misses = 4'd0;
      end else if (max_misses != 4'd0 && miss_count >= max_misses) begin
        result_abort = 1'b1;
        result_state = IDLE;
      end else begin
        result_misses = miss_count;
      end
    end
  end

  // Detection
  always_comb begin
    detect_state = result_state;
    next_misses = result_misses;
    start = 1'b0;
    job = 1'b0;
    floor_update = 1'b0;
    if (detect_valid && detect_symbol == 4'd0) begin
      if (result_state == ENDING && detect_subframe != kept_end_subframe) begin
        detect_state = IDLE;
      end
      if (detect_state == IDLE && detect_step) begin
        start = 1'b1;
        job = 1'b1;
      end else if (detect_state == IDLE) begin
        floor_update = 1'b1;
      end else if (detect_state == ACTIVE) begin
        job = 1'b1;
      end
    end else if (detect_valid && detect_symbol == 4'd7) begin
      if (result_state == IDLE && detect_step) begin
        start = 1'b1;
        job = 1'b1;
      end else if (result_state == IDLE) begin
        floor_update = 1'b1;
      end
    end
    if (start) begin
      detect_state = ACTIVE;
      next_misses = 4'd0;
    end
  end

  // Frame strobe
  always_comb begin
    next_state = detect_state;
    if (strobe && detect_state == ENDING && kept_end_subframe == strobe_end_subframe) begin
      next_state = IDLE;
    end
  end

  // State
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      end_subframe <= '0;
      misses <= '0;
    end else begin
      state <= next_state;
      end_subframe <= kept_end_subframe;
      misses <= next_misses;
    end
  end

endmodule
