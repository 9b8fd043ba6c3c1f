// Lane head: delay line to the estimate read, pair start, and the whitening operands.
module uleq_lane_head
  import uleq_pkg::*;
#(
  parameter int LANE_CYCLES = 1
) (
  input logic clk,
  input logic reset,
  input logic test_enable,

  // ELEMENT BUS
  input element_t element,
  input logic element_valid,

  // ESTIMATE READ
  output logic lane_read_valid,
  output logic lane_read_buffer,
  output logic [7:0] lane_read_address,
  input sample_t lane_read_rs1,
  input sample_t lane_read_rs2,
  input whitening_factor_t factor [2],

  // PAIR START
  output logic pair_start,
  output logic [2:0] pair_start_carrier,
  output logic [3:0] pair_start_subband,
  output logic [3:0] pair_start_pair,
  output logic pair_start_last,

  // WHITENING OPERANDS
  output logic valid,
  output sample_t estimate1,
  output sample_t estimate2,
  output sample_t sample,
  output whitening_factor_t whitening,
  output logic [3:0] data_symbol,
  output logic [4:0] subcarrier,
  output logic [1:0] modulation,
  output logic [2:0] mu,
  output logic last
);

  // Each rank holds an element for LANE_CYCLES cycles, so half rate needs half the ranks.
  localparam int READ_CYCLE = LANE_HEAD_DELAY;
  localparam int DATA_CYCLE = LANE_HEAD_DELAY + SRAM_READ_LATENCY;
  localparam int READ_RANK = READ_CYCLE / LANE_CYCLES;
  localparam int RANKS = DATA_CYCLE / LANE_CYCLES;

  initial begin
    assert (READ_CYCLE % LANE_CYCLES == 0 && DATA_CYCLE % LANE_CYCLES == 0)
    else $error("head delay %0d and read latency %0d must be multiples of LANE_CYCLES", READ_CYCLE,
                SRAM_READ_LATENCY);
  end

  // VALID
  logic data_valid;
  logic pair_first;
  logic [DATA_CYCLE+1:1] head_valid_q;
  logic [DATA_CYCLE:0] valid_at;

  assign data_valid = element_valid && element.phase == PHASE_DATA;
  assign pair_first = element.data_symbol == 4'd0 && element.pair_subcarrier == 5'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_q <= '0;
    end else begin
      head_valid_q <= {head_valid_q[DATA_CYCLE:1], data_valid};
    end
  end

  assign valid_at = {head_valid_q[DATA_CYCLE:1], data_valid};

  // DELAY LINE
  for (genvar rank = 1; rank <= RANKS; rank++) begin : rank_g
    logic gated_clock;
    sample_t head_sample_q;
    logic head_parity_q;
    logic [3:0] head_symbol_q;
    logic [4:0] head_subcarrier_q;
    logic [1:0] head_modulation_q;
    logic [2:0] head_mu_q;
    logic head_last_q;

    uleq_clock_gate u_gate (
      .clk(clk),
      .enable(valid_at[(rank - 1) * LANE_CYCLES]),
      .test_enable(test_enable),
      .gated_clock(gated_clock)
    );

    if (rank == 1) begin : bus_g
      always_ff @(posedge gated_clock) begin
        head_sample_q <= element.sample;
        head_parity_q <= element.pair[0];
        head_symbol_q <= element.data_symbol;
        head_subcarrier_q <= element.pair_subcarrier;
        head_modulation_q <= element.modulation;
        head_mu_q <= element.mu;
        head_last_q <= element.subband_last;
      end
    end else begin : shift_g
      always_ff @(posedge gated_clock) begin
        head_sample_q <= rank_g[rank-1].head_sample_q;
        head_parity_q <= rank_g[rank-1].head_parity_q;
        head_symbol_q <= rank_g[rank-1].head_symbol_q;
        head_subcarrier_q <= rank_g[rank-1].head_subcarrier_q;
        head_modulation_q <= rank_g[rank-1].head_modulation_q;
        head_mu_q <= rank_g[rank-1].head_mu_q;
        head_last_q <= rank_g[rank-1].head_last_q;
      end
    end

    // Address, buffer and pair start are needed only up to the read.
    if (rank <= READ_RANK) begin : address_g
      logic [7:0] head_address_q;
      logic head_buffer_q;
      logic head_pair_first_q;

      if (rank == 1) begin : bus_g
        always_ff @(posedge gated_clock) begin
          head_address_q <= element.subcarrier;
          head_buffer_q <= element.buffer;
          head_pair_first_q <= pair_first;
        end
      end else begin : shift_g
        always_ff @(posedge gated_clock) begin
          head_address_q <= rank_g[rank-1].address_g.head_address_q;
          head_buffer_q <= rank_g[rank-1].address_g.head_buffer_q;
          head_pair_first_q <= rank_g[rank-1].address_g.head_pair_first_q;
        end
      end
    end
  end

  // ESTIMATE READ
  assign lane_read_valid = head_valid_q[READ_CYCLE];
  assign lane_read_address = rank_g[READ_RANK].address_g.head_address_q;
  assign lane_read_buffer = rank_g[READ_RANK].address_g.head_buffer_q;

  // PAIR START
  // The pair's fields wait here from the element bus to the read. The next pair starts at least 144
  // elements later, so one register suffices.
  logic pair_clock;
  logic [2:0] head_pair_carrier_q;
  logic [3:0] head_pair_subband_q;
  logic [3:0] head_pair_index_q;
  logic head_pair_last_q;

  uleq_clock_gate u_gate_pair (
    .clk(clk),
    .enable(data_valid && pair_first),
    .test_enable(test_enable),
    .gated_clock(pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    head_pair_carrier_q <= element.carrier;
    head_pair_subband_q <= element.subband;
    head_pair_index_q <= element.pair;
    head_pair_last_q <= element.single_pair || element.pair == 4'(PAIRS_PER_SUBBAND - 1);
  end

  assign pair_start = head_valid_q[READ_CYCLE] && rank_g[READ_RANK].address_g.head_pair_first_q;
  assign pair_start_carrier = head_pair_carrier_q;
  assign pair_start_subband = head_pair_subband_q;
  assign pair_start_pair = head_pair_index_q;
  assign pair_start_last = head_pair_last_q;

  // OPERAND RANK
  // The estimates are registered again in the lane, a long way from the SRAM pins, together with the
  // factor of the element's pair.
  logic operand_clock;
  sample_t head_estimate1_q;
  sample_t head_estimate2_q;
  sample_t head_operand_sample_q;
  whitening_factor_t head_factor_q;
  logic [3:0] head_operand_symbol_q;
  logic [4:0] head_operand_subcarrier_q;
  logic [1:0] head_operand_modulation_q;
  logic [2:0] head_operand_mu_q;
  logic head_operand_last_q;

  uleq_clock_gate u_gate_operand (
    .clk(clk),
    .enable(head_valid_q[DATA_CYCLE]),
    .test_enable(test_enable),
    .gated_clock(operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    head_estimate1_q <= lane_read_rs1;
    head_estimate2_q <= lane_read_rs2;
    head_operand_sample_q <= rank_g[RANKS].head_sample_q;
    head_factor_q <= factor[rank_g[RANKS].head_parity_q];
    head_operand_symbol_q <= rank_g[RANKS].head_symbol_q;
    head_operand_subcarrier_q <= rank_g[RANKS].head_subcarrier_q;
    head_operand_modulation_q <= rank_g[RANKS].head_modulation_q;
    head_operand_mu_q <= rank_g[RANKS].head_mu_q;
    head_operand_last_q <= rank_g[RANKS].head_last_q;
  end

  assign valid = head_valid_q[DATA_CYCLE+1];
  assign estimate1 = head_estimate1_q;
  assign estimate2 = head_estimate2_q;
  assign sample = head_operand_sample_q;
  assign whitening = head_factor_q;
  assign data_symbol = head_operand_symbol_q;
  assign subcarrier = head_operand_subcarrier_q;
  assign modulation = head_operand_modulation_q;
  assign mu = head_operand_mu_q;
  assign last = head_operand_last_q;

  // CHECKS
  // A pair start on the bus while an earlier one still waits for its read would overwrite its fields.
  logic [READ_RANK:1] pair_flags;
  logic pair_waiting;

  for (genvar rank = 1; rank <= READ_RANK; rank++) begin : flag_g
    assign pair_flags[rank] = rank_g[rank].address_g.head_pair_first_q;
  end

  always_comb begin
    pair_waiting = 1'b0;
    for (int cycle = 1; cycle < READ_CYCLE; cycle++) begin
      logic flag;
      flag = pair_flags[(cycle + LANE_CYCLES - 1) / LANE_CYCLES];
      pair_waiting = pair_waiting || (head_valid_q[cycle] && flag);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(data_valid && pair_first && pair_waiting))
      else $error("pair start on the element bus while the previous one waits for its estimate read");
      assert (LANE_CYCLES == 1 || !(data_valid && head_valid_q[1]))
      else $error("data elements in consecutive cycles at half rate");
    end
  end

endmodule
