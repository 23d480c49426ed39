// Control demapper records shared by its submodules
package btr_demap_pkg;

  // Flow control
  localparam int TAG_DEPTH = 8;
  localparam int BEAT_DEPTH = 4;
  localparam int ESTIMATES_IN_FLIGHT = 2;

  // Fixed point
  localparam int ESTIMATE_BITS = 6;
  localparam int PCFICH_SCALE = 7;
  localparam int PDCCH_SCALE = -7;

  // Ring words
  localparam logic [8:0] EXPONENT_WORD_BASE = 9'd300;

  // One outstanding ring read. An estimate beat carries its RB's CRS sign bits in
  // quadruplet[3:0].
  typedef struct packed {
    logic       exponent;
    logic       estimate;
    logic [1:0] position;
    logic       first_symbol;
    logic       need;
    logic       last;
    logic [7:0] quadruplet;
    logic [3:0] beat_low;
  } tag_t;

  // One ring beat waiting for the combiner
  typedef struct packed {
    logic [127:0] data;
    logic [5:0]   exponents;
    logic         first_symbol;
    logic [1:0]   position;
    logic         need;
    logic         last;
    logic [7:0]   quadruplet;
  } beat_t;

  // Channel estimate of one RB: g[antenna][port] as I and Q, with its shift
  typedef struct packed {
    logic [1:0][1:0][1:0][ESTIMATE_BITS-1:0] g;
    logic [3:0]                              shift;
  } estimate_t;

endpackage
