// Interpolation of the whitened estimates to the element's data symbol.
module uleq_lane_interpolate
  import uleq_pkg::*;
#(
  parameter int LANE_CYCLES = 1
) (
  input logic clk,
  input logic reset,
  input logic test_enable,

  // WEIGHTS, TAKEN ONE CYCLE AHEAD OF THE OPERANDS
  input logic weight_capture,
  input weight_pair_t weight,
  input logic weight_last,
  output logic interp_subband_end,

  // OPERANDS
  input logic valid,
  input sample_t whitened1,
  input sample_t whitened2,
  input sample_t whitened_sample,
  input logic symbol_first,
  input logic [4:0] subcarrier,
  input logic [1:0] modulation,
  input logic [2:0] mu,

  // RESULT
  output logic result_valid,
  output sample_t interpolated,
  output sample_t result_sample,
  output logic result_symbol_first,
  output logic [4:0] result_subcarrier,
  output logic [1:0] result_modulation,
  output logic [2:0] result_mu
);

  // WEIGHT RANK
  // Once the subband's last element holds its weights here, the Doppler unit may write the next ones.
  logic weight_clock;
  weight_pair_t interpolate_weight_q;
  logic interpolate_subband_end_q;

  uleq_clock_gate u_gate_weight (
    .clk(clk),
    .enable(weight_capture),
    .test_enable(test_enable),
    .gated_clock(weight_clock)
  );

  always_ff @(posedge weight_clock) begin
    interpolate_weight_q <= weight;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      interpolate_subband_end_q <= 1'b0;
    end else begin
      interpolate_subband_end_q <= weight_capture && weight_last;
    end
  end

  assign interp_subband_end = interpolate_subband_end_q;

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

  // W1 U1 + W2 U2 PER ANTENNA
  complex16_t [1:0] first;
  complex16_t [1:0] second;
  complex16_t [1:0] antennas;

  assign first[0] = whitened1.antenna0;
  assign first[1] = whitened1.antenna1;
  assign second[0] = whitened2.antenna0;
  assign second[1] = whitened2.antenna1;

  for (genvar antenna = 0; antenna < 2; antenna++) begin : antenna_g
    logic signed [15:0] part_re;
    logic signed [15:0] part_im;

    uleq_complex_multiplier #(
      .LANE_CYCLES(LANE_CYCLES),
      .TERMS(2),
      .SHIFT(14),
      .RESULT_WIDTH(16)
    ) u_interpolate (
      .clock_partial(clock_partial),
      .clock_product(clock_product),
      .clock_hold(clock_hold),
      .clock_sum(clock_sum),
      .select_imaginary_operand(select_imaginary_operand),
      .a_re({second[antenna].re, first[antenna].re}),
      .a_im({second[antenna].im, first[antenna].im}),
      .b_re({interpolate_weight_q.w2.re, interpolate_weight_q.w1.re}),
      .b_im({interpolate_weight_q.w2.im, interpolate_weight_q.w1.im}),
      .result_re(part_re),
      .result_im(part_im)
    );

    assign antennas[antenna] = {part_im, part_re};
  end

  assign interpolated = {antennas[1], antennas[0]};

  // SIDE RANKS
  logic [2:0] side_clock;

  assign side_clock = {clock_sum, clock_product, clock_partial};

  for (genvar rank = 0; rank < 3; rank++) begin : side_g
    sample_t interpolate_sample_q;
    logic interpolate_symbol_first_q;
    logic [4:0] interpolate_subcarrier_q;
    logic [1:0] interpolate_modulation_q;
    logic [2:0] interpolate_mu_q;

    if (rank == 0) begin : first_g
      always_ff @(posedge side_clock[rank]) begin
        interpolate_sample_q <= whitened_sample;
        interpolate_symbol_first_q <= symbol_first;
        interpolate_subcarrier_q <= subcarrier;
        interpolate_modulation_q <= modulation;
        interpolate_mu_q <= mu;
      end
    end else begin : next_g
      always_ff @(posedge side_clock[rank]) begin
        interpolate_sample_q <= side_g[rank-1].interpolate_sample_q;
        interpolate_symbol_first_q <= side_g[rank-1].interpolate_symbol_first_q;
        interpolate_subcarrier_q <= side_g[rank-1].interpolate_subcarrier_q;
        interpolate_modulation_q <= side_g[rank-1].interpolate_modulation_q;
        interpolate_mu_q <= side_g[rank-1].interpolate_mu_q;
      end
    end
  end

  assign result_sample = side_g[2].interpolate_sample_q;
  assign result_symbol_first = side_g[2].interpolate_symbol_first_q;
  assign result_subcarrier = side_g[2].interpolate_subcarrier_q;
  assign result_modulation = side_g[2].interpolate_modulation_q;
  assign result_mu = side_g[2].interpolate_mu_q;

endmodule
