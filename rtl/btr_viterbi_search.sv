// Best path metric after the last pass, a pairwise tree of two levels per cycle
//
// Only the upper bits of each metric are compared. Their wrapped spread stays below half their range, and
// a state within one step of that precision of the best is as good a start for the traceback.
module btr_viterbi_search #(
  parameter int METRIC_BITS = 10,
  parameter int COMPARE_BITS = 6
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         start,
  input  logic [63:0][METRIC_BITS-1:0] metric,
  output logic                         done,
  output logic [5:0]                   best_state,
  output logic                         busy
);

  logic [63:0][COMPARE_BITS-1:0] upper_bits;
  logic [15:0][COMPARE_BITS-1:0] first_metric;
  logic [15:0][1:0]              first_index;
  logic [3:0][COMPARE_BITS-1:0]  second_metric;
  logic [3:0][3:0]              second_index;
  logic                         first_valid;
  logic                         second_valid;

  // Upper entry wins only when strictly smaller, so ties go to the lower state
  function automatic logic upper_wins(input logic [COMPARE_BITS-1:0] lower, input logic [COMPARE_BITS-1:0] upper);
    logic [COMPARE_BITS-1:0] difference;
    difference = upper - lower;
    return difference[COMPARE_BITS-1];
  endfunction

  // Winner of four entries, index and metric
  function automatic logic [COMPARE_BITS+1:0] pick(input logic [3:0][COMPARE_BITS-1:0] entry);
    logic                    left;
    logic                    right;
    logic                    top;
    logic [COMPARE_BITS-1:0] left_metric;
    logic [COMPARE_BITS-1:0] right_metric;
    left = upper_wins(entry[0], entry[1]);
    right = upper_wins(entry[2], entry[3]);
    left_metric = left ? entry[1] : entry[0];
    right_metric = right ? entry[3] : entry[2];
    top = upper_wins(left_metric, right_metric);
    return {top, top ? right : left, top ? right_metric : left_metric};
  endfunction

  // Index alone, for the last level
  function automatic logic [1:0] pick_index(input logic [3:0][COMPARE_BITS-1:0] entry);
    logic left;
    logic right;
    left = upper_wins(entry[0], entry[1]);
    right = upper_wins(entry[2], entry[3]);
    if (upper_wins(left ? entry[1] : entry[0], right ? entry[3] : entry[2])) begin
      return {1'b1, right};
    end
    return {1'b0, left};
  endfunction

  logic [15:0][COMPARE_BITS+1:0] first_winner;
  logic [3:0][COMPARE_BITS+1:0]  second_winner;
  logic [1:0]                    third_index;

  for (genvar state = 0; state < 64; state++) begin : g_upper
    assign upper_bits[state] = metric[state][METRIC_BITS-1 -: COMPARE_BITS];
  end

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      first_winner[group] = pick(upper_bits[4 * group +: 4]);
    end
    for (int group = 0; group < 4; group++) begin
      second_winner[group] = pick(first_metric[4 * group +: 4]);
    end
    third_index = pick_index(second_metric);
  end

  // 64 to 16
  always_ff @(posedge clk) begin
    if (start) begin
      for (int group = 0; group < 16; group++) begin
        {first_index[group], first_metric[group]} <= first_winner[group];
      end
    end
  end

  // 16 to 4
  always_ff @(posedge clk) begin
    if (first_valid) begin
      for (int group = 0; group < 4; group++) begin
        second_metric[group] <= second_winner[group][COMPARE_BITS-1:0];
        second_index[group] <= {second_winner[group][COMPARE_BITS+1:COMPARE_BITS],
                                first_index[4 * group + int'(second_winner[group][COMPARE_BITS+1:COMPARE_BITS])]};
      end
    end
  end

  // 4 to 1
  always_ff @(posedge clk) begin
    if (second_valid) begin
      best_state <= {third_index, second_index[third_index]};
    end
  end

  assign busy = first_valid || second_valid || done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      first_valid <= start;
      second_valid <= first_valid;
      done <= second_valid;
    end
  end

endmodule
