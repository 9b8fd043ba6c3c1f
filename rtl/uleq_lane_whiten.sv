// Whitening of both reference estimates and of the element by the factor of its pair.
module uleq_lane_whiten
  import uleq_pkg::*;
#(
  parameter int LANE_CYCLES = 1
) (
  input logic clk,
  input logic reset,
  input logic test_enable,

  // OPERANDS
  input logic valid,
  input sample_t estimate1,
  input sample_t estimate2,
  input sample_t sample,
  input whitening_factor_t whitening,
  input logic [3:0] data_symbol,
  input logic [4:0] subcarrier,
  input logic [1:0] modulation,
  input logic [2:0] mu,
  input logic last,

  // WEIGHT READ, ONE CYCLE AHEAD OF THE RESULT
  output logic weight_capture,
  output logic [3:0] weight_symbol,
  output logic weight_last,

  // RESULT
  output logic result_valid,
  output sample_t whitened1,
  output sample_t whitened2,
  output sample_t whitened_sample,
  output logic symbol_first,
  output logic [4:0] result_subcarrier,
  output logic [1:0] result_modulation,
  output logic [2:0] result_mu
);

  // CONTROL
  logic clock_partial;
  logic clock_product;
  logic clock_hold;
  logic clock_sum;
  logic select_imaginary_operand;
  logic sum_enable;

  uleq_product_control #(
    .LANE_CYCLES(LANE_CYCLES)
  ) u_control (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .valid(valid),
    .clock_partial(clock_partial),
    .clock_product(clock_product),
    .clock_hold(clock_hold),
    .clock_sum(clock_sum),
    .select_imaginary_operand(select_imaginary_operand),
    .sum_enable(sum_enable),
    .result_valid(result_valid)
  );

  // W TIMES EACH VECTOR
  // (W v)0 = w11 v0 and (W v)1 = w21 v0 + w22 v1, each rounded by 14 bits and saturated once.
  sample_t [2:0] vectors;
  sample_t [2:0] whitened;

  assign vectors[0] = estimate1;
  assign vectors[1] = estimate2;
  assign vectors[2] = sample;

  for (genvar vector = 0; vector < 3; vector++) begin : vector_g
    logic signed [15:0] antenna0_re;
    logic signed [15:0] antenna0_im;
    logic signed [15:0] antenna1_re;
    logic signed [15:0] antenna1_im;

    uleq_complex_multiplier #(
      .LANE_CYCLES(LANE_CYCLES),
      .TERMS(1),
      .REAL_0(1'b1),
      .SHIFT(14),
      .RESULT_WIDTH(16)
    ) u_antenna0 (
      .clock_partial(clock_partial),
      .clock_product(clock_product),
      .clock_hold(clock_hold),
      .clock_sum(clock_sum),
      .select_imaginary_operand(select_imaginary_operand),
      .a_re(vectors[vector].antenna0.re),
      .a_im(vectors[vector].antenna0.im),
      .b_re(whitening.w11),
      .b_im(16'd0),
      .result_re(antenna0_re),
      .result_im(antenna0_im)
    );

    uleq_complex_multiplier #(
      .LANE_CYCLES(LANE_CYCLES),
      .TERMS(2),
      .REAL_1(1'b1),
      .SHIFT(14),
      .RESULT_WIDTH(16)
    ) u_antenna1 (
      .clock_partial(clock_partial),
      .clock_product(clock_product),
      .clock_hold(clock_hold),
      .clock_sum(clock_sum),
      .select_imaginary_operand(select_imaginary_operand),
      .a_re({vectors[vector].antenna1.re, vectors[vector].antenna0.re}),
      .a_im({vectors[vector].antenna1.im, vectors[vector].antenna0.im}),
      .b_re({whitening.w22, whitening.w21.re}),
      .b_im({16'd0, whitening.w21.im}),
      .result_re(antenna1_re),
      .result_im(antenna1_im)
    );

    assign whitened[vector] = {antenna1_im, antenna1_re, antenna0_im, antenna0_re};
  end

  assign whitened1 = whitened[0];
  assign whitened2 = whitened[1];
  assign whitened_sample = whitened[2];

  // SIDE RANKS
  logic [2:0] side_clock;

  assign side_clock = {clock_sum, clock_product, clock_partial};

  for (genvar rank = 0; rank < 3; rank++) begin : side_g
    logic [3:0] whiten_symbol_q;
    logic [4:0] whiten_subcarrier_q;
    logic [1:0] whiten_modulation_q;
    logic [2:0] whiten_mu_q;

    if (rank == 0) begin : first_g
      always_ff @(posedge side_clock[rank]) begin
        whiten_symbol_q <= data_symbol;
        whiten_subcarrier_q <= subcarrier;
        whiten_modulation_q <= modulation;
        whiten_mu_q <= mu;
      end
    end else begin : next_g
      always_ff @(posedge side_clock[rank]) begin
        whiten_symbol_q <= side_g[rank-1].whiten_symbol_q;
        whiten_subcarrier_q <= side_g[rank-1].whiten_subcarrier_q;
        whiten_modulation_q <= side_g[rank-1].whiten_modulation_q;
        whiten_mu_q <= side_g[rank-1].whiten_mu_q;
      end
    end
  end

  // The subband's last element is only needed up to the weight read.
  logic whiten_last_partial_q;
  logic whiten_last_product_q;

  always_ff @(posedge clock_partial) begin
    whiten_last_partial_q <= last;
  end

  always_ff @(posedge clock_product) begin
    whiten_last_product_q <= whiten_last_partial_q;
  end

  assign weight_capture = sum_enable;
  assign weight_symbol = side_g[1].whiten_symbol_q;
  assign weight_last = whiten_last_product_q;
  assign symbol_first = side_g[2].whiten_symbol_q == 4'd0;
  assign result_subcarrier = side_g[2].whiten_subcarrier_q;
  assign result_modulation = side_g[2].whiten_modulation_q;
  assign result_mu = side_g[2].whiten_mu_q;

endmodule
