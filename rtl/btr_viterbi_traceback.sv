// Traceback from the best state after pass 3, back through pass 3 and then pass 2
//
// One survivor word is read per cycle, from step 92 down to step 37. The state bit that selects a decision
// is known early for all but one index bit, so each word is narrowed in two pipeline stages (16:1, then
// 2:1) before the final 2:1 choice in the one-bit loop. Two virtual steps at the start rebuild the best
// state through the same pipeline. The shift register keeps the last 31 decisions, which are the bits of
// pass 2 with c(0) at the top.
module btr_viterbi_traceback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [5:0]  best_state,
  input  logic        parity,
  output logic        read_enable,
  output logic [6:0]  read_address,
  input  logic [63:0] read_data,
  output logic        done,
  output logic [30:0] decoded,
  output logic        busy
);

  localparam int READS = 56;
  localparam int LAST_CYCLE = READS + 3;

  logic       active;
  logic [5:0] cycle;
  logic [5:0] best;
  logic [3:0] narrow;
  logic [1:0] pair;
  logic [3:0] known;
  logic       newest;

  // The loop state is decoded[30:25], whose upper bits are already known for the next two words
  assign known = decoded[30:27];
  assign newest = decoded[30];
  assign busy = active || done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      cycle <= '0;
      done <= 1'b0;
    end else begin
      done <= active && (cycle == 6'(LAST_CYCLE));
      if (start) begin
        active <= 1'b1;
        cycle <= 6'd1;
      end else if (active) begin
        active <= (cycle != 6'(LAST_CYCLE));
        cycle <= cycle + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      best <= best_state;
    end
  end

  // Survivor reads, pass 3 region steps 30..0, then pass 2 region steps 30..6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_address <= '0;
    end else if (start) begin
      read_enable <= 1'b1;
      read_address <= {parity, 1'b1, 5'd30};
    end else if (read_enable) begin
      read_enable <= (cycle != 6'(READS));
      if (read_address[5:0] == 6'b100000) begin
        read_address <= {read_address[6], 1'b0, 5'd30};
      end else begin
        read_address <= read_address - 7'd1;
      end
    end
  end

  // Narrowing stages and the decision loop
  always_ff @(posedge clk) begin
    if (active && cycle == 6'd1) begin
      narrow <= {4{best[5]}};
      pair <= {2{best[4]}};
      decoded <= {best[3:0], 27'd0};
    end else if (active) begin
      for (int x = 0; x < 4; x++) begin
        narrow[x] <= read_data[{x[1:0], known}];
      end
      for (int y = 0; y < 2; y++) begin
        pair[y] <= narrow[{y[0], newest}];
      end
      decoded <= {pair[newest], decoded[30:1]};
    end
  end

endmodule
