// Shared sizes and types of the equalizer.
package uleq_pkg;

  // SIZES
  localparam int CARRIERS = 8;
  localparam int PAIRS_PER_CARRIER = 137;
  localparam int PAIRS_PER_SUBBAND = 10;
  localparam int SUBBANDS_PER_SLOT = 14;
  localparam int SUBCARRIERS_FULL = 240;
  localparam int SUBCARRIERS_SHORT = 156;
  localparam int DATA_SYMBOLS = 12;

  // TIMING OF THE LANE HEAD
  // The lane reads the estimates LANE_HEAD_DELAY cycles after an element is on the element bus. The front
  // end makes its last SRAM access for an element at most FRONTEND_LATENCY cycles after it was on the bus.
  localparam int FRONTEND_LATENCY = 14;
  localparam int LANE_HEAD_DELAY = 16;
  localparam int SRAM_READ_LATENCY = 2;

  // PHASES
  typedef enum logic [1:0] {
    PHASE_RS1 = 2'd0,
    PHASE_RS2 = 2'd1,
    PHASE_DATA = 2'd2
  } phase_t;

  // MODULATIONS
  localparam logic [1:0] MODULATION_QPSK = 2'd0;
  localparam logic [1:0] MODULATION_16QAM = 2'd1;
  localparam logic [1:0] MODULATION_64QAM = 2'd2;

  // SAMPLES
  typedef struct packed {
    logic signed [15:0] im;
    logic signed [15:0] re;
  } complex16_t;

  typedef struct packed {
    complex16_t antenna1;
    complex16_t antenna0;
  } sample_t;

  // ELEMENT BUS FROM THE INPUT STAGE
  typedef struct packed {
    logic [15:0] tag;
    sample_t sample;
    logic [2:0] carrier;
    logic [3:0] subband;          // 0 to 13
    phase_t phase;
    logic [7:0] subcarrier;       // within the subband, 0 to 239
    logic [3:0] pair;             // within the subband, 0 to 9
    logic [4:0] pair_subcarrier;  // within the pair, 0 to 23
    logic [3:0] data_symbol;      // 0 to 11 in the data phase
    logic single_pair;            // pair 136, 12 subcarriers
    logic short_subband;          // subband 13, 156 subcarriers
    logic symbol_first;           // first subcarrier of a reference symbol
    logic symbol_last;            // last subcarrier of a reference symbol
    logic pair_last;              // last subcarrier of the pair in this symbol
    logic subband_last;           // last element of the subband
    logic buffer;                 // estimate buffer, toggles every subband
    logic slot_start;             // first element of subband 0
    logic first_slot;             // carrier's first-slot flag
    logic [1:0] modulation;
    logic [2:0] mu;
  } element_t;

  // CARRIER CONFIGURATION
  typedef struct packed {
    logic enable;
    logic [1:0] modulation;
    logic [3:0] rs1;
    logic [3:0] rs2;
    logic [2:0] mu;
    logic [15:0] scrambling_id;
    logic [15:0] loading;
    logic [13:0] regularization;
  } carrier_config_t;

  // Written as a concatenation in field order, since Icarus takes no named pattern for a packed struct.
  localparam carrier_config_t CARRIER_CONFIG_RESET = {
    1'b0,
    MODULATION_QPSK,
    4'd2,
    4'd11,
    3'd3,
    16'd0,
    16'd32,
    14'd1024
  };

  // WHITENING FACTOR
  typedef struct packed {
    logic signed [15:0] w11;
    logic signed [15:0] w22;
    complex16_t w21;
  } whitening_factor_t;

  // COVARIANCE WORD
  typedef struct packed {
    logic signed [15:0] r21_im;
    logic signed [15:0] r21_re;
    logic signed [15:0] r22;
    logic signed [15:0] r11;
  } covariance_t;

  // INTERPOLATION WEIGHTS OF ONE DATA SYMBOL
  typedef struct packed {
    complex16_t w2;
    complex16_t w1;
  } weight_pair_t;

endpackage
