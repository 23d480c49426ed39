// Add-compare-select butterfly of the K=7 trellis
module btr_acs #(
  parameter int METRIC_BITS = 10
) (
  input  logic [METRIC_BITS-1:0] upper_metric,
  input  logic [METRIC_BITS-1:0] lower_metric,
  input  logic [5:0]             branch_metric,
  input  logic [5:0]             inverse_branch_metric,
  input  logic [6:0]             correlation,
  input  logic [6:0]             inverse_correlation,
  output logic [METRIC_BITS-1:0] even_metric,
  output logic [METRIC_BITS-1:0] odd_metric,
  output logic                   even_decision,
  output logic                   odd_decision
);

  // Metrics wrap modulo 2^METRIC_BITS. The spread between states stays below half the range, so the sign
  // of a wrapped difference orders two metrics correctly and no normalization is needed.
  logic [METRIC_BITS-1:0] upper_to_even;
  logic [METRIC_BITS-1:0] lower_to_even;
  logic [METRIC_BITS-1:0] upper_to_odd;
  logic [METRIC_BITS-1:0] lower_to_odd;
  logic [METRIC_BITS-1:0] even_difference;
  logic [METRIC_BITS-1:0] odd_difference;
  logic [METRIC_BITS-1:0] correlation_wide;
  logic [METRIC_BITS-1:0] inverse_correlation_wide;

  assign correlation_wide = {{(METRIC_BITS - 7){correlation[6]}}, correlation};
  assign inverse_correlation_wide = {{(METRIC_BITS - 7){inverse_correlation[6]}}, inverse_correlation};

  // Candidate metrics
  assign upper_to_even = upper_metric + METRIC_BITS'(branch_metric);
  assign lower_to_even = lower_metric + METRIC_BITS'(inverse_branch_metric);
  assign upper_to_odd = upper_metric + METRIC_BITS'(inverse_branch_metric);
  assign lower_to_odd = lower_metric + METRIC_BITS'(branch_metric);

  // Lower path wins only when strictly smaller
  assign even_difference = lower_metric - upper_metric + correlation_wide;
  assign odd_difference = lower_metric - upper_metric + inverse_correlation_wide;
  assign even_decision = even_difference[METRIC_BITS-1];
  assign odd_decision = odd_difference[METRIC_BITS-1];

  // Select
  assign even_metric = even_decision ? lower_to_even : upper_to_even;
  assign odd_metric = odd_decision ? lower_to_odd : upper_to_odd;

endmodule
