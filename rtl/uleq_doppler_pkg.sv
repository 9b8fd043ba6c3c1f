// Operation encoding shared by the Doppler unit's sequencer and datapath.
package uleq_doppler_pkg;

  // MULTIPLIER OPERAND A
  typedef enum logic [3:0] {
    A_RSQRT,              // table value of the reciprocal square root
    A_CORRELATION_LOW,    // lag correlation bits 15:0, unsigned
    A_CORRELATION_HIGH,   // lag correlation bits 31:16
    A_LAG_RECIPROCAL,     // LAG_TABLE[rs2 - rs1]
    A_OMEGA,
    A_ALPHA,
    A_TWO_OPL,            // 2 * (16384 + sigma)
    A_RD_RE,
    A_RD_IM,
    A_N1_RE,
    A_N1_IM,
    A_N2_RE,
    A_N2_IM
  } operand_a_t;

  // MULTIPLIER OPERAND B
  typedef enum logic [2:0] {
    B_RSQRT,
    B_T2,
    B_R1_RE,
    B_R1_IM,
    B_R2_RE,
    B_R2_IM,
    B_SINE,
    B_COEFFICIENT
  } operand_b_t;

  // SMALL COEFFICIENTS ON OPERAND B
  typedef enum logic [2:0] {
    COEFFICIENT_MINUS_RS1,
    COEFFICIENT_MINUS_RS2,
    COEFFICIENT_LAG,      // rs2 - rs1
    COEFFICIENT_NEW,      // weight of the fitted value: 1, or 4 with no valid state
    COEFFICIENT_OLD       // weight of the state: 3, or 0 with no valid state
  } coefficient_t;

  // RIGHT SHIFT OF A SUM
  typedef enum logic [2:0] {
    SHIFT_0,
    SHIFT_2,
    SHIFT_15,
    SHIFT_16,
    SHIFT_RHO,            // 31 - 2k
    SHIFT_ALPHA,          // 16 - k
    SHIFT_WEIGHT          // 17 - 2k
  } shift_t;

  // LIMIT OF A RESULT
  typedef enum logic [1:0] {
    MODE_RAW,
    MODE_SAT,             // 16-bit saturation
    MODE_CLAMP,           // -32767 to 32767
    MODE_MAX1             // at least 1
  } mode_t;

  // RESULT DESTINATIONS
  typedef enum logic [4:0] {
    DEST_NONE,
    DEST_T2,
    DEST_C,               // RD_RE and R1_RE
    DEST_RD_IM,           // RD_IM and R2_IM
    DEST_R1_IM,
    DEST_R2_IM,
    DEST_N1_RE,
    DEST_N1_IM,
    DEST_N2_RE,
    DEST_N2_IM,
    DEST_PHASE1,
    DEST_PHASE2,
    DEST_PHASE_LAG,
    DEST_RSQRT,
    DEST_W1_RE,
    DEST_W1_IM,
    DEST_W2_RE,
    DEST_W2_IM,
    DEST_OMEGA,
    DEST_ALPHA
  } destination_t;

  // TABLE LOOKUPS
  typedef enum logic [1:0] {
    LOOKUP_SINE,
    LOOKUP_COSINE,
    LOOKUP_ARCCOS
  } lookup_kind_t;

  typedef enum logic [1:0] {
    PHASE_SELECT_1,
    PHASE_SELECT_2,
    PHASE_SELECT_LAG
  } phase_select_t;

  typedef enum logic [1:0] {
    TABLE_TO_SINE,
    TABLE_TO_R1_RE,
    TABLE_TO_R2_RE,
    TABLE_TO_RD_RE        // RD_RE and R1_RE
  } table_destination_t;

  // ONE PRODUCT AS DECODED
  typedef struct packed {
    logic valid;
    operand_a_t a;
    operand_b_t b;
    coefficient_t coefficient;
    logic negate;
    logic load;           // first product of a sum
    logic high;           // product weighted by 2^16
    logic bias30;         // sum starts at 2^30
    shift_t shift;
    mode_t mode;
    destination_t destination;
  } operation_t;

  // CONTROL OF THE MULTIPLY STAGE
  typedef struct packed {
    logic load;
    logic high;
    logic bias30;
    logic [4:0] amount;
  } multiply_control_t;

  // CONTROL OF THE RESULT STAGE
  typedef struct packed {
    logic valid;
    logic [4:0] amount;
    mode_t mode;
    destination_t destination;
  } result_control_t;

  // CONTROL OF A LOOKUP
  typedef struct packed {
    logic valid;
    lookup_kind_t kind;
    phase_select_t phase;
    table_destination_t destination;
  } lookup_t;

endpackage
