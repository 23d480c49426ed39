// Step-ordered soft sums and the branch metrics of the next trellis step
module btr_viterbi_branch (
  input  logic                  clk,
  input  logic                  load,
  input  logic [30:0][2:0][5:0] sums,
  input  logic                  sums_level8,
  input  logic                  advance,
  output logic [7:0][5:0]       branch_metric,
  output logic [7:0][6:0]       correlation
);

  logic [30:0][2:0][5:0] step_sums;
  logic                  level8;
  logic [2:0][4:0]       soft_sum;
  logic [2:0][3:0]       positive;
  logic [2:0][3:0]       negative;

  // Rotate once per trellis step, so the first step is back in front for the next pass
  always_ff @(posedge clk) begin
    if (load) begin
      step_sums <= sums;
      level8 <= sums_level8;
    end else if (advance) begin
      step_sums <= {step_sums[0], step_sums[30:1]};
    end
  end

  // AL8 sums are halved and AL4 sums limited, both to -15..15 (positive favours bit 0)
  for (genvar stream = 0; stream < 3; stream++) begin : g_stream
    logic [5:0] sum;

    assign sum = step_sums[0][stream];

    always_comb begin
      if (level8) begin
        soft_sum[stream] = sum[5:1];
      end else if (!sum[5] && sum[4]) begin
        soft_sum[stream] = 5'b01111;
      end else if (sum[5] && (!sum[4] || sum[3:0] == 4'd0)) begin
        soft_sum[stream] = 5'b10001;
      end else begin
        soft_sum[stream] = sum[4:0];
      end
    end

    assign positive[stream] = soft_sum[stream][4] ? 4'd0 : soft_sum[stream][3:0];
    assign negative[stream] = soft_sum[stream][4] ? 4'(-soft_sum[stream]) : 4'd0;
  end

  // Distance and correlation for every output pattern
  for (genvar pattern = 0; pattern < 8; pattern++) begin : g_pattern
    logic [2:0][5:0] distance_term;
    logic [2:0][6:0] correlation_term;

    for (genvar stream = 0; stream < 3; stream++) begin : g_term
      logic [6:0] wide;

      assign wide = {{2{soft_sum[stream][4]}}, soft_sum[stream]};

      if (((pattern >> stream) & 1) == 1) begin : g_one
        assign distance_term[stream] = 6'(positive[stream]);
        assign correlation_term[stream] = -wide;
      end else begin : g_zero
        assign distance_term[stream] = 6'(negative[stream]);
        assign correlation_term[stream] = wide;
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        branch_metric[pattern] <= distance_term[0] + distance_term[1] + distance_term[2];
        correlation[pattern] <= correlation_term[0] + correlation_term[1] + correlation_term[2];
      end
    end
  end

endmodule
