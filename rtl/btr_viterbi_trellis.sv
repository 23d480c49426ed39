// Path metrics and ACS butterflies of one Viterbi engine
//
// The 64 path metrics are updated by ACS_UNITS/2 butterflies, one group of ACS_UNITS states per cycle, so a
// trellis step takes 64/ACS_UNITS cycles. Butterfly j reads states j and j+32 and writes 2j and 2j+1. With
// several groups, states ACS_UNITS/2 to 31 are written before a later group of the same step has read them,
// so their new metrics wait in holding registers until the last group commits them.
module btr_viterbi_trellis #(
  parameter int ACS_UNITS = 64,
  parameter int METRIC_BITS = 10,
  localparam int GROUPS = 64 / ACS_UNITS,
  localparam int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clear,
  input  logic [GROUP_BITS-1:0]       group,
  input  logic [7:0][5:0]             branch_metric,
  input  logic [7:0][6:0]             correlation,
  output logic [63:0][METRIC_BITS-1:0] metric,
  output logic [ACS_UNITS-1:0]        decision
);

  localparam int BUTTERFLIES = ACS_UNITS / 2;

  // Output pattern of the transition from state j with input 0 (G0 = 133, G1 = 171, G2 = 165 octal)
  function automatic logic [2:0] upper_pattern(input logic [5:0] state);
    upper_pattern[0] = ^(state & 6'b110110);
    upper_pattern[1] = ^(state & 6'b100111);
    upper_pattern[2] = ^(state & 6'b101011);
  endfunction

  logic [BUTTERFLIES-1:0][METRIC_BITS-1:0] even_metric;
  logic [BUTTERFLIES-1:0][METRIC_BITS-1:0] odd_metric;
  logic [BUTTERFLIES-1:0]                  even_decision;
  logic [BUTTERFLIES-1:0]                  odd_decision;

  // Butterflies
  for (genvar unit = 0; unit < BUTTERFLIES; unit++) begin : g_unit
    logic [GROUPS-1:0][METRIC_BITS-1:0] upper_choice;
    logic [GROUPS-1:0][METRIC_BITS-1:0] lower_choice;
    logic [GROUPS-1:0][5:0]             branch_choice;
    logic [GROUPS-1:0][5:0]             inverse_branch_choice;
    logic [GROUPS-1:0][6:0]             correlation_choice;
    logic [GROUPS-1:0][6:0]             inverse_correlation_choice;
    logic [GROUP_BITS-1:0]              index;

    for (genvar member = 0; member < GROUPS; member++) begin : g_member
      localparam int STATE = member * BUTTERFLIES + unit;
      localparam logic [2:0] PATTERN = upper_pattern(6'(STATE));

      assign upper_choice[member] = metric[STATE];
      assign lower_choice[member] = metric[STATE + 32];
      assign branch_choice[member] = branch_metric[PATTERN];
      assign inverse_branch_choice[member] = branch_metric[~PATTERN];
      assign correlation_choice[member] = correlation[PATTERN];
      assign inverse_correlation_choice[member] = correlation[~PATTERN];
    end

    assign index = (GROUPS == 1) ? '0 : group;

    btr_acs #(
      .METRIC_BITS (METRIC_BITS)
    ) u_acs (
      .upper_metric          (upper_choice[index]),
      .lower_metric          (lower_choice[index]),
      .branch_metric         (branch_choice[index]),
      .inverse_branch_metric (inverse_branch_choice[index]),
      .correlation           (correlation_choice[index]),
      .inverse_correlation   (inverse_correlation_choice[index]),
      .even_metric           (even_metric[unit]),
      .odd_metric            (odd_metric[unit]),
      .even_decision         (even_decision[unit]),
      .odd_decision          (odd_decision[unit])
    );

    assign decision[2 * unit] = even_decision[unit];
    assign decision[2 * unit + 1] = odd_decision[unit];
  end

  // Path metric registers
  for (genvar state = 0; state < 64; state++) begin : g_state
    localparam int OWNER = state / ACS_UNITS;
    localparam int UNIT = (state % ACS_UNITS) / 2;
    localparam bit HELD = (state >= BUTTERFLIES) && (state < 32);
    logic [METRIC_BITS-1:0] result;
    logic                   owner_active;

    assign result = (state % 2 == 1) ? odd_metric[UNIT] : even_metric[UNIT];
    assign owner_active = (GROUPS == 1) || (group == GROUP_BITS'(OWNER));

    if (HELD) begin : g_held
      logic [METRIC_BITS-1:0] held_metric;
      logic                   last_group;

      assign last_group = (group == GROUP_BITS'(GROUPS - 1));

      always_ff @(posedge clk) begin
        if (owner_active) begin
          held_metric <= result;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
          metric[state] <= '0;
        end else if (last_group) begin
          metric[state] <= held_metric;
        end
      end
    end else begin : g_direct
      always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
          metric[state] <= '0;
        end else if (owner_active) begin
          metric[state] <= result;
        end
      end
    end
  end

endmodule
