// Descriptor port registers with a skid entry, so that desc_ready only loads these flops
module btr_tracker_desc_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [31:0] desc_data,
  output logic [1:0]  held
);

  logic        skid_valid;
  logic [31:0] skid_data;
  logic        accept;
  logic        load;
  logic        skid_next;

  assign accept = in_valid && in_ready;
  assign load = !desc_valid || desc_ready;
  assign skid_next = load ? 1'b0 : skid_valid || accept;
  assign held = 2'(desc_valid) + 2'(skid_valid);

  // Valid flags and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (load) begin
        desc_valid <= skid_valid || accept;
      end
      skid_valid <= skid_next;
      in_ready <= !skid_next;
    end
  end

  // Port register and skid entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_data <= '0;
    end else if (load && (skid_valid || accept)) begin
      desc_data <= skid_valid ? skid_data : in_data;
    end
    if (!load && accept) begin
      skid_data <= in_data;
    end
  end

endmodule
