// Close windows, one per half of the current subframe.
// A frame strobe closes any window still open and opens both halves of the new subframe. A
// window also closes once every enabled carrier has given its detection for the window's symbol.
// The mask holds the carriers that were given a job for that symbol.
module btr_tracker_close
  import lundy_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [CARRIERS-1:0] enabled,
  input  logic                strobe,
  input  logic [3:0]          strobe_subframe,
  input  logic                seen_valid,
  input  logic [1:0]          seen_carrier,
  input  logic [3:0]          seen_subframe,
  input  logic                seen_half,
  input  logic                seen_job,
  output logic                close_valid,
  output logic [3:0]          close_subframe,
  output logic                close_half,
  output logic [3:0]          close_mask
);

  localparam int CLOSE_WIDTH = 4 + 1 + CARRIERS;

  logic [1:0]                     window_open;
  logic [1:0][3:0]                window_subframe;
  logic [1:0][CARRIERS-1:0]       window_seen;
  logic [1:0][CARRIERS-1:0]       window_mask;
  logic [1:0][CARRIERS-1:0]       seen_now;
  logic [1:0][CARRIERS-1:0]       mask_now;
  logic [1:0]                     closing;
  logic [1:0][CLOSE_WIDTH-1:0]    close_entry;

  logic [1:0]                     push_count;
  logic [CLOSE_WIDTH-1:0]         push_first;
  logic [CLOSE_WIDTH-1:0]         head;
  logic                           empty;
  logic [2:0]                     count;

  // Window updates
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      seen_now[half] = window_seen[half];
      mask_now[half] = window_mask[half];
      if (seen_valid && window_open[half] && seen_half == 1'(half)
          && seen_subframe == window_subframe[half]) begin
        seen_now[half][seen_carrier] = 1'b1;
        mask_now[half][seen_carrier] = mask_now[half][seen_carrier] || seen_job;
      end
      closing[half] = window_open[half] && (strobe || (seen_now[half] & enabled) == enabled);
      close_entry[half] = {window_subframe[half], 1'(half), mask_now[half]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_open <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (strobe) begin
          window_open[half] <= 1'b1;
        end else if (closing[half]) begin
          window_open[half] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (strobe) begin
        window_subframe[half] <= strobe_subframe;
        window_seen[half] <= '0;
        window_mask[half] <= '0;
      end else begin
        window_seen[half] <= seen_now[half];
        window_mask[half] <= mask_now[half];
      end
    end
  end

  // Close queue, half 0 first; strobes come far apart, so it never fills
  always_comb begin
    push_count = 2'(closing[0]) + 2'(closing[1]);
    push_first = closing[0] ? close_entry[0] : close_entry[1];
    if (3'(push_count) > 3'd4 - count) begin
      push_count = 2'(3'd4 - count);
    end
  end

  btr_tracker_fifo #(
    .WIDTH (CLOSE_WIDTH),
    .DEPTH (4)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push_count  (push_count),
    .push_first  (push_first),
    .push_second (close_entry[1]),
    .pop         (!empty),
    .head        (head),
    .empty       (empty),
    .count       (count)
  );

  // Close outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= !empty;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {close_subframe, close_half, close_mask} <= '0;
    end else if (!empty) begin
      {close_subframe, close_half, close_mask} <= head;
    end
  end

endmodule
