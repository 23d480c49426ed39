// Lundy-BTR shared parameters and types
package lundy_pkg;

  // Blind decoder size
  localparam int ACS_UNITS = 16;

  // Air interface
  localparam int CARRIERS = 4;
  localparam int ANTENNAS = 2;
  localparam int SUBCARRIERS = 1200;
  localparam int BEATS_PER_SYMBOL = 300;
  localparam int SYMBOLS_PER_SUBFRAME = 14;
  localparam int SUBFRAMES_PER_FRAME = 10;

  // Symbol ring
  localparam int RING_SLOTS = 3;
  localparam int RING_BANKS = 16;
  localparam int BANKS_PER_CARRIER = 4;
  localparam int SLOT_WORDS = 80;
  localparam int EXPONENT_WORDS = 19;
  localparam int EXPONENT_BASE = 75;
  localparam int READ_WORDS = BEATS_PER_SYMBOL + EXPONENT_WORDS;

  // Control channel
  localparam int SOFT_WIDTH = 4;
  localparam int SOFT_QUADRUPLETS = 144;
  localparam int CCE_MAX = 16;
  localparam int PAYLOAD_BITS = 15;
  localparam int CRC_BITS = 16;
  localparam int CODE_BLOCK_BITS = PAYLOAD_BITS + CRC_BITS;

  // PLL dividers: 19.2 MHz / 5 * 256 = 983.04 MHz
  localparam logic [2:0] PLL_DIV_REF = 3'd5;
  localparam logic [8:0] PLL_DIV_FB = 9'd256;

  // Descriptor types
  localparam logic [1:0] DESC_START = 2'd1;
  localparam logic [1:0] DESC_END = 2'd2;
  localparam logic [1:0] DESC_ABORT = 2'd3;

  typedef struct packed {
    logic       enable;
    logic       two_crs_ports;
    logic [1:0] phich_ng;
    logic [8:0] cell_id;
  } carrier_cfg_t;

  typedef struct packed {
    carrier_cfg_t [CARRIERS-1:0] carrier;
    logic [15:0] rnti;
    logic [3:0]  max_misses;
    logic [7:0]  threshold;
    logic [2:0]  noise_shift;
  } cfg_t;

  // Reset configuration: enable, two_crs_ports, phich_ng, cell_id
  localparam carrier_cfg_t CARRIER_CFG_RESET = {1'b0, 1'b0, 2'd2, 9'd0};

  // carrier, rnti, max_misses, threshold, noise_shift
  localparam cfg_t CFG_RESET = {{CARRIERS{CARRIER_CFG_RESET}}, 16'hFFFC, 4'd10, 8'd24, 3'd3};

endpackage
