// Candidate loader: soft buffer reads, PDCCH descrambling and de-rate-matching into 93 soft sums
//
// A candidate spans 9 words per CCE, each word eight soft bits in transmission order. Bit k of the candidate
// adds into coded bit k mod 93 of the bit collection (TS 36.212, section 5.1.4.2). The 93 sums sit in a ring
// that rotates by eight each cycle, so the eight new bits always add into ring positions 0 to 7. Every
// candidate takes 72 rotations (AL4 adds zero in the second half), which leaves coded bit q at ring position
// (q - 18) mod 93 for either level.
module btr_viterbi_loader (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [7:0]            start_address,
  input  logic                  start_level8,
  input  logic                  start_select,
  input  logic [30:0]           start_x1,
  input  logic [30:0]           start_x2,
  input  logic                  take,
  output logic                  ready,
  output logic                  full,
  output logic                  level8,
  output logic                  read_enable,
  output logic                  read_select,
  output logic [7:0]            read_address,
  input  logic [31:0]           read_data_0,
  input  logic [31:0]           read_data_1,
  output logic [30:0][2:0][5:0] sums
);

  localparam int CODED_BITS = 93;
  localparam int ROTATIONS = 72;
  localparam int RING_OFFSET = (8 * ROTATIONS) % CODED_BITS;

  // Inter-column permutation of the sub-block interleaver for convolutional codes (TS 36.212, section 5.1.4.2.1)
  localparam int PERMUTATION [32] = '{
    1, 17, 9, 25, 5, 21, 13, 29, 3, 19, 11, 27, 7, 23, 15, 31,
    0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14, 30
  };

  // Position of coded bit (stream, step) in the bit collection, dummy bits removed
  function automatic int collected_position(input int coded_stream, input int coded_step);
    int position;
    int count;
    position = 0;
    count = 0;
    for (int column = 0; column < 32; column++) begin
      if (PERMUTATION[column] == coded_step + 1) begin
        position = count;
      end
      if (PERMUTATION[column] != 0) begin
        count++;
      end
    end
    return 31 * coded_stream + position;
  endfunction

  logic        issue_valid;
  logic        issue_last;
  logic [6:0]  issue_count;
  logic        data_valid;
  logic        data_real;
  logic        data_last;
  logic        data_select;
  logic        word_valid;
  logic        word_last;
  logic [31:0] word;
  logic [30:0] x1;
  logic [30:0] x2;
  logic [5:0]  ring [CODED_BITS];
  logic [7:0][5:0] accumulated;

  assign ready = !issue_valid && !data_valid && !word_valid && !full;

  // Read issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_last <= 1'b0;
      issue_count <= '0;
      read_enable <= 1'b0;
      read_select <= 1'b0;
      read_address <= '0;
      level8 <= 1'b0;
    end else if (start) begin
      issue_valid <= 1'b1;
      issue_last <= 1'b0;
      issue_count <= '0;
      read_enable <= 1'b1;
      read_select <= start_select;
      read_address <= start_address;
      level8 <= start_level8;
    end else if (issue_valid) begin
      if (issue_last) begin
        issue_valid <= 1'b0;
        read_enable <= 1'b0;
      end else begin
        read_enable <= level8 || (issue_count < 7'd35);
        issue_last <= (issue_count == 7'(ROTATIONS - 2));
      end
      issue_count <= issue_count + 7'd1;
      read_address <= read_address + 8'd1;
    end
  end

  // Read data, valid in the cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_real <= 1'b0;
      data_last <= 1'b0;
      data_select <= 1'b0;
      word_valid <= 1'b0;
      word_last <= 1'b0;
    end else begin
      data_valid <= issue_valid;
      data_real <= read_enable;
      data_last <= issue_valid && issue_last;
      data_select <= read_select;
      word_valid <= data_valid;
      word_last <= data_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!data_real) begin
      word <= '0;
    end else if (data_select) begin
      word <= read_data_1;
    end else begin
      word <= read_data_0;
    end
  end

  // Scrambling sequence, eight bits per word (TS 36.211, section 7.2)
  always_ff @(posedge clk) begin
    if (start) begin
      x1 <= start_x1;
      x2 <= start_x2;
    end else if (word_valid) begin
      x1[22:0] <= x1[30:8];
      x2[22:0] <= x2[30:8];
      for (int k = 0; k < 8; k++) begin
        x1[23 + k] <= x1[k + 3] ^ x1[k];
        x2[23 + k] <= x2[k + 3] ^ x2[k + 2] ^ x2[k + 1] ^ x2[k];
      end
    end
  end

  // Descramble and add with saturation to -30..30
  for (genvar j = 0; j < 8; j++) begin : g_bit
    logic [6:0] soft_bit;
    logic [6:0] descrambled;
    logic [6:0] total;

    assign soft_bit = {{3{word[4 * j + 3]}}, word[4 * j +: 4]};
    assign descrambled = (x1[j] ^ x2[j]) ? -soft_bit : soft_bit;
    assign total = {ring[j][5], ring[j]} + descrambled;

    always_comb begin
      if ($signed(total) > 7'sd30) begin
        accumulated[j] = 6'd30;
      end else if ($signed(total) < -7'sd30) begin
        accumulated[j] = -6'd30;
      end else begin
        accumulated[j] = total[5:0];
      end
    end
  end

  // Ring
  always_ff @(posedge clk) begin
    if (!rst_n || take) begin
      for (int p = 0; p < CODED_BITS; p++) begin
        ring[p] <= '0;
      end
    end else if (word_valid) begin
      for (int p = 0; p < CODED_BITS - 8; p++) begin
        ring[p] <= ring[p + 8];
      end
      for (int j = 0; j < 8; j++) begin
        ring[CODED_BITS - 8 + j] <= accumulated[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || take) begin
      full <= 1'b0;
    end else if (word_valid && word_last) begin
      full <= 1'b1;
    end
  end

  // Step order for the trellis
  for (genvar step = 0; step < 31; step++) begin : g_step
    for (genvar stream = 0; stream < 3; stream++) begin : g_stream
      localparam int PLACE = (collected_position(stream, step) + CODED_BITS - RING_OFFSET) % CODED_BITS;

      assign sums[step][stream] = ring[PLACE];
    end
  end

endmodule
