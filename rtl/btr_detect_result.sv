// Power step test and noise floor update, one carrier at a time
// The floor F is kept in eighths of the metric M. A pending result is a power step when
// F * THRESHOLD - 32 M is negative, and the floor candidate is F + ((8 M - F) >>> NOISE_SHIFT). The wide
// arithmetic runs digit-serially through one 13-bit adder on two rotating 39-bit registers, and
// the shift is done one bit per cycle, so a result takes 37 to 44 cycles. Past the warm-up the
// tracker decides whether the candidate is written, from its state when it takes the result.
module btr_detect_result (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   pending,
  input  logic [99:0]  metrics,
  input  logic [3:0]   initialised,
  input  logic [3:0]   settled,
  input  logic [3:0]   enables,
  input  logic         floor_update,
  input  logic [7:0]   threshold,
  input  logic [2:0]   noise_shift,
  output logic         running,
  output logic         done,
  output logic [1:0]   done_carrier,
  output logic         result_valid,
  output logic         result_step,
  output logic [111:0] floors
);

  localparam int DIGIT = 13;
  localparam int WIDTH = 3 * DIGIT;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_MULTIPLY,
    PHASE_DECIDE,
    PHASE_DIFFERENCE,
    PHASE_SHIFT,
    PHASE_ADD,
    PHASE_REPORT,
    PHASE_AWAIT
  } phase_t;

  phase_t           phase;
  logic [WIDTH-1:0] value;
  logic [WIDTH-1:0] operand;
  logic             carry;
  logic [1:0]       digit;
  logic [2:0]       step;
  logic [1:0]       carrier;
  logic [7:0]       factor;
  logic [2:0]       shift;
  logic             first;
  logic             warm;
  logic             power_step;
  logic [27:0]      floor [4];

  // Next carrier, and the metric and floor of the carrier in hand
  logic [1:0]  next_carrier;
  logic [1:0]  selected;
  logic [24:0] metric;

  always_comb begin
    next_carrier = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (pending[c]) begin
        next_carrier = 2'(c);
      end
    end
  end

  assign selected = (phase == PHASE_IDLE) ? next_carrier : carrier;
  assign metric = metrics[25*selected +: 25];

  // Digit adder
  logic             subtract;
  logic [DIGIT-1:0] addend;
  logic             carry_in;
  logic [DIGIT:0]   digit_sum;
  logic [WIDTH-1:0] operand_rotated;
  logic             last_digit;

  assign subtract = phase == PHASE_DIFFERENCE;

  always_comb begin
    if (phase == PHASE_MULTIPLY && !factor[step]) begin
      addend = '0;
    end else if (subtract) begin
      addend = ~operand[DIGIT-1:0];
    end else begin
      addend = operand[DIGIT-1:0];
    end
  end

  // The multiply starts from ~(32 M), so its first carry completes the negation
  always_comb begin
    if (digit != 2'd0) begin
      carry_in = carry;
    end else if (phase == PHASE_MULTIPLY) begin
      carry_in = step == 3'd0;
    end else begin
      carry_in = subtract;
    end
  end

  assign digit_sum = {1'b0, value[DIGIT-1:0]} + {1'b0, addend} + (DIGIT+1)'(carry_in);
  assign operand_rotated = {operand[DIGIT-1:0], operand[WIDTH-1:DIGIT]};
  assign last_digit = digit == 2'd2;

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      digit <= 2'd0;
      step <= 3'd0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (pending != 4'd0) begin
            phase <= PHASE_MULTIPLY;
          end
          digit <= 2'd0;
          step <= 3'd0;
        end
        PHASE_MULTIPLY: begin
          digit <= last_digit ? 2'd0 : digit + 2'd1;
          if (last_digit) begin
            step <= step + 3'd1;
            if (step == 3'd7) begin
              phase <= PHASE_DECIDE;
            end
          end
        end
        PHASE_DECIDE: begin
          phase <= PHASE_DIFFERENCE;
          step <= shift;
        end
        PHASE_DIFFERENCE: begin
          digit <= last_digit ? 2'd0 : digit + 2'd1;
          if (last_digit) begin
            phase <= PHASE_SHIFT;
          end
        end
        PHASE_SHIFT: begin
          if (step == 3'd0) begin
            phase <= PHASE_ADD;
          end else begin
            step <= step - 3'd1;
          end
        end
        PHASE_ADD: begin
          digit <= last_digit ? 2'd0 : digit + 2'd1;
          if (last_digit) begin
            phase <= PHASE_REPORT;
          end
        end
        PHASE_REPORT: begin
          phase <= PHASE_AWAIT;
          step <= 3'd0;
        end
        PHASE_AWAIT: begin
          step <= step + 3'd1;
          if (step == 3'd2) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // Datapath
  always_ff @(posedge clk) begin
    case (phase)
      PHASE_IDLE: begin
        carrier <= next_carrier;
        value <= ~{9'd0, metric, 5'd0};
        operand <= {11'd0, floor[next_carrier]};
        factor <= threshold;
        shift <= noise_shift;
        first <= !initialised[next_carrier];
        warm <= !settled[next_carrier];
      end
      PHASE_MULTIPLY: begin
        value <= {digit_sum[DIGIT-1:0], value[WIDTH-1:DIGIT]};
        carry <= digit_sum[DIGIT];
        operand <= last_digit ? {operand_rotated[WIDTH-2:0], 1'b0} : operand_rotated;
      end
      PHASE_DECIDE: begin
        power_step <= !warm && value[WIDTH-1];
        value <= {11'd0, metric, 3'd0};
        operand <= {11'd0, floor[carrier]};
      end
      PHASE_DIFFERENCE, PHASE_ADD: begin
        value <= {digit_sum[DIGIT-1:0], value[WIDTH-1:DIGIT]};
        carry <= digit_sum[DIGIT];
        operand <= operand_rotated;
      end
      PHASE_SHIFT: begin
        if (step != 3'd0) begin
          value <= {value[WIDTH-1], value[WIDTH-1:1]};
        end
      end
      default: begin
      end
    endcase
  end

  // Floors: the first result sets, the warm-up results always update, later ones as the tracker decides.
  // The tracker's decision arrives in the third cycle after the report, through the result register,
  // the tracker's input register and its decision register, so the candidate is held in value until
  // then and the next result cannot read a stale floor.
  logic commit;

  assign commit = phase == PHASE_AWAIT && step == 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        floor[c] <= 28'd0;
      end
    end else if (commit && enables[carrier]) begin
      if (first) begin
        floor[carrier] <= {metric, 3'd0};
      end else if (warm || floor_update) begin
        floor[carrier] <= value[27:0];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      floors[28*c +: 28] = floor[c];
    end
  end

  assign running = phase != PHASE_IDLE;
  assign done = phase == PHASE_REPORT;
  assign done_carrier = carrier;
  assign result_valid = done && enables[carrier];
  assign result_step = power_step;

endmodule
