// Demapper jobs: one waiting job per carrier, a newer one replacing it, then the job register
module btr_tracker_job
  import lundy_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     create,
  input  logic [1:0]               create_carrier,
  input  logic [3:0]               create_subframe,
  input  logic [3:0]               create_symbol,
  output logic                     job_valid,
  input  logic                     job_ready,
  output logic [1:0]               job_carrier,
  output logic [3:0]               job_subframe,
  output logic [3:0]               job_symbol
);

  logic [CARRIERS-1:0]      waiting;
  logic [CARRIERS-1:0][3:0] waiting_subframe;
  logic [CARRIERS-1:0][3:0] waiting_symbol;
  logic                     load;
  logic [1:0]               select;

  assign load = !job_valid || job_ready;

  // Lowest waiting carrier
  always_comb begin
    select = '0;
    for (int carrier = CARRIERS - 1; carrier >= 0; carrier--) begin
      if (waiting[carrier]) begin
        select = 2'(carrier);
      end
    end
  end

  // Waiting jobs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      if (load) begin
        waiting[select] <= 1'b0;
      end
      if (create) begin
        waiting[create_carrier] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (create) begin
      waiting_subframe[create_carrier] <= create_subframe;
      waiting_symbol[create_carrier] <= create_symbol;
    end
  end

  // Job register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else if (load) begin
      job_valid <= |waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_carrier <= '0;
      job_subframe <= '0;
      job_symbol <= '0;
    end else if (load && |waiting) begin
      job_carrier <= select;
      job_subframe <= waiting_subframe[select];
      job_symbol <= waiting_symbol[select];
    end
  end

endmodule
