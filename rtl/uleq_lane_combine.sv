// Combining of both antennas and the gain, exact before normalization.
module uleq_lane_combine
  import uleq_pkg::*;
#(
  parameter int LANE_CYCLES = 1
) (
  input logic clk,
  input logic reset,
  input logic test_enable,

  // OPERANDS
  input logic valid,
  input sample_t interpolated,
  input sample_t whitened_sample,
  input logic symbol_first,
  input logic [4:0] subcarrier,
  input logic [1:0] modulation,
  input logic [2:0] mu,

  // RESULT
  output logic result_valid,
  output logic signed [33:0] combined_re,
  output logic signed [33:0] combined_im,
  output logic [32:0] power,
  output logic result_symbol_first,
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

  // G = CONJ(HT0) V0 + CONJ(HT1) V1
  uleq_complex_multiplier #(
    .LANE_CYCLES(LANE_CYCLES),
    .TERMS(2),
    .CONJUGATE_0(1'b1),
    .CONJUGATE_1(1'b1)
  ) u_combine (
    .clock_partial(clock_partial),
    .clock_product(clock_product),
    .clock_hold(clock_hold),
    .clock_sum(clock_sum),
    .select_imaginary_operand(select_imaginary_operand),
    .a_re({whitened_sample.antenna1.re, whitened_sample.antenna0.re}),
    .a_im({whitened_sample.antenna1.im, whitened_sample.antenna0.im}),
    .b_re({interpolated.antenna1.re, interpolated.antenna0.re}),
    .b_im({interpolated.antenna1.im, interpolated.antenna0.im}),
    .result_re(combined_re),
    .result_im(combined_im)
  );

  // P = |HT0|^2 + |HT1|^2
  logic signed [33:0] power_sum;
  logic signed [33:0] power_unused;

  uleq_complex_multiplier #(
    .LANE_CYCLES(LANE_CYCLES),
    .TERMS(1),
    .NORM(1'b1)
  ) u_power (
    .clock_partial(clock_partial),
    .clock_product(clock_product),
    .clock_hold(clock_hold),
    .clock_sum(clock_sum),
    .select_imaginary_operand(select_imaginary_operand),
    .a_re(interpolated.antenna0.re),
    .a_im(interpolated.antenna0.im),
    .b_re(interpolated.antenna1.re),
    .b_im(interpolated.antenna1.im),
    .result_re(power_sum),
    .result_im(power_unused)
  );

  assign power = power_sum[32:0];

  always_ff @(posedge clk) begin
    if (!reset && result_valid) begin
      assert (power_sum[33] !== 1'b1)
      else $error("negative gain %0d", power_sum);
    end
  end

  // SIDE RANKS
  logic [2:0] side_clock;

  assign side_clock = {clock_sum, clock_product, clock_partial};

  for (genvar rank = 0; rank < 3; rank++) begin : side_g
    logic combine_symbol_first_q;
    logic [4:0] combine_subcarrier_q;
    logic [1:0] combine_modulation_q;
    logic [2:0] combine_mu_q;

    if (rank == 0) begin : first_g
      always_ff @(posedge side_clock[rank]) begin
        combine_symbol_first_q <= symbol_first;
        combine_subcarrier_q <= subcarrier;
        combine_modulation_q <= modulation;
        combine_mu_q <= mu;
      end
    end else begin : next_g
      always_ff @(posedge side_clock[rank]) begin
        combine_symbol_first_q <= side_g[rank-1].combine_symbol_first_q;
        combine_subcarrier_q <= side_g[rank-1].combine_subcarrier_q;
        combine_modulation_q <= side_g[rank-1].combine_modulation_q;
        combine_mu_q <= side_g[rank-1].combine_mu_q;
      end
    end
  end

  assign result_symbol_first = side_g[2].combine_symbol_first_q;
  assign result_subcarrier = side_g[2].combine_subcarrier_q;
  assign result_modulation = side_g[2].combine_modulation_q;
  assign result_mu = side_g[2].combine_mu_q;

endmodule
