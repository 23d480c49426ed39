// Ring responses: tag match, exponent word, and routing of beats
//
// Responses are used in the cycle they arrive, without an input register, because every
// consumer registers them at once: the beat FIFO entry, the estimate lanes and the exponent
// word. The sequencer reloads the exponent word whenever the symbol or 16-beat group changes.
module btr_demap_response
  import btr_demap_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         flush,

  // Tags of accepted requests, in order
  input  logic         issued,
  input  tag_t         issued_tag,

  // Ring responses
  input  logic         dm_rsp_valid,
  input  logic [127:0] dm_rsp_data,
  input  logic         dm_rsp_error,

  // Outputs
  output logic         tag_retire,
  output logic         read_error,
  output logic         beat_push,
  output beat_t        beat,
  output logic         estimate_beat,
  output logic [127:0] estimate_data,
  output logic [5:0]   estimate_exponents,
  output logic [1:0]   estimate_position,
  output logic [3:0]   estimate_crs,
  output logic         idle
);

  // Outstanding tags
  tag_t tag;
  tag_t tag_unused;
  logic tag_valid_unused;
  logic tag_next_unused;
  logic tags_empty_unused;

  btr_demap_fifo #(
    .WIDTH ($bits(tag_t)),
    .DEPTH (TAG_DEPTH)
  ) u_tags (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (1'b0),
    .push       (issued),
    .push_data  (issued_tag),
    .pop        (dm_rsp_valid),
    .head       (tag),
    .next       (tag_unused),
    .head_valid (tag_valid_unused),
    .next_valid (tag_next_unused),
    .empty      (tags_empty_unused)
  );

  assign tag_retire = dm_rsp_valid;

  // Exponent word of the current symbol and 16-beat group
  logic [95:0] exponent_word;
  logic [5:0]  exponents;

  always_ff @(posedge clk) begin
    if (dm_rsp_valid && tag.exponent) begin
      exponent_word <= dm_rsp_data[95:0];
    end
  end

  assign exponents = exponent_word[6*tag.beat_low +: 6];

  // Routing
  logic deliver;

  assign deliver = dm_rsp_valid && !dm_rsp_error && !flush && !tag.exponent;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      read_error <= 1'b0;
    end else begin
      read_error <= dm_rsp_valid && dm_rsp_error;
    end
  end

  assign beat_push = deliver && !tag.estimate;
  assign beat.data = dm_rsp_data;
  assign beat.exponents = exponents;
  assign beat.first_symbol = tag.first_symbol;
  assign beat.position = tag.position;
  assign beat.need = tag.need;
  assign beat.last = tag.last;
  assign beat.quadruplet = tag.quadruplet;

  assign estimate_beat = deliver && tag.estimate;
  assign estimate_data = dm_rsp_data;
  assign estimate_exponents = exponents;
  assign estimate_position = tag.position;
  assign estimate_crs = tag.quadruplet[3:0];

  assign idle = !read_error;

endmodule
