// Normalization of the combined element by its gain, with a table reciprocal and one Newton step.
module uleq_lane_normalize
  import uleq_pkg::*;
  import uleq_tables_pkg::*;
#(
  parameter int LANE_CYCLES = 1
) (
  input logic clk,
  input logic reset,
  input logic test_enable,

  // OPERANDS
  input logic valid,
  input logic signed [33:0] combined_re,
  input logic signed [33:0] combined_im,
  input logic [32:0] power,
  input logic symbol_first,
  input logic [4:0] subcarrier,
  input logic [1:0] modulation,
  input logic [2:0] mu,

  // TRACKING READ, ONE CYCLE AHEAD OF THE RESULT
  output logic read_valid,
  output logic [4:0] read_index,
  output logic read_symbol_first,
  output logic [1:0] read_modulation,
  output logic [2:0] read_mu,

  // RESULT
  output logic result_valid,
  output complex16_t equalized,
  output logic [15:0] gain
);

  // VALID
  logic [7:1] normalize_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      normalize_valid_q <= '0;
    end else begin
      normalize_valid_q <= {normalize_valid_q[6:1], valid};
    end
  end

  // GATED CLOCKS
  logic [6:0] rank_enable;
  logic [6:0] rank_clock;

  assign rank_enable = {normalize_valid_q[6:1], valid};

  for (genvar rank = 0; rank < 7; rank++) begin : gate_g
    uleq_clock_gate u_gate (
      .clk(clk),
      .enable(rank_enable[rank]),
      .test_enable(test_enable),
      .gated_clock(rank_clock[rank])
    );
  end

  // LEADING ZEROS AND GAIN
  // The leading one is found as a one-hot position, which selects the mantissa and the shift in one
  // AND-OR level instead of a priority chain. Synthesis maps without restructuring, so the OR of the
  // bits above each position is built as a prefix tree and each output bit as a reduction; written as
  // running ORs over the positions, both stayed chains 14 cells deep.
  logic [47:0] power_extended;
  logic [32:0] above_prefix [7];
  logic [32:0] leading;
  logic [32:0] mantissa_column [16];
  logic [32:0] shift_column [6];
  logic [5:0] shift;
  logic [15:0] mantissa;
  logic [19:0] gain_rounded;
  logic [15:0] gain_saturated;

  assign power_extended = {power, 15'd0};
  assign above_prefix[0] = power;

  for (genvar level = 0; level < 6; level++) begin : prefix_g
    for (genvar position = 0; position < 33; position++) begin : position_g
      if (position + (1 << level) < 33) begin : pair_g
        assign above_prefix[level + 1][position] = above_prefix[level][position] | above_prefix[level][position + (1 << level)];
      end else begin : single_g
        assign above_prefix[level + 1][position] = above_prefix[level][position];
      end
    end
  end

  for (genvar position = 0; position < 33; position++) begin : leading_g
    if (position < 32) begin : inner_g
      assign leading[position] = power[position] & ~above_prefix[6][position + 1];
    end else begin : top_g
      assign leading[position] = power[position];
    end

    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : mantissa_g
      assign mantissa_column[bit_index][position] = power_extended[position + bit_index];
    end

    for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : shift_g
      assign shift_column[bit_index][position] = ((32 - position) >> bit_index) & 1;
    end
  end

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : mantissa_select_g
    assign mantissa[bit_index] = |(leading & mantissa_column[bit_index]);
  end

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : shift_select_g
    assign shift[bit_index] = |(leading & shift_column[bit_index]);
  end

  assign gain_rounded = 20'(power[32:14]) + 20'(power[13]);
  assign gain_saturated = gain_rounded > 20'd65535 ? 16'hffff : gain_rounded[15:0];

  // RANK A
  logic [5:0] normalize_shift_q;
  logic [15:0] normalize_mantissa_q;
  logic signed [33:0] normalize_combined_q [2];

  always_ff @(posedge rank_clock[0]) begin
    normalize_shift_q <= shift;
    normalize_mantissa_q <= mantissa;
    normalize_combined_q[0] <= combined_re;
    normalize_combined_q[1] <= combined_im;
  end

  // TABLE AND SCALING
  // gn = sat(rnd(g * 2^n, 18), 20). Only bits 17 to 38 of g * 2^n and a range flag are kept, because
  // every larger value saturates.
  logic [15:0] reciprocal;
  logic signed [16:0] negated;
  logic [21:0] scaled [2];
  logic out_of_range [2];
  logic negative [2];

  assign reciprocal = reciprocal_table(normalize_mantissa_q[14:7]);
  assign negated = -17'(normalize_mantissa_q);

  for (genvar part = 0; part < 2; part++) begin : part_g
    logic signed [65:0] shifted;
    logic [26:0] high;

    assign shifted = 66'(normalize_combined_q[part]) <<< normalize_shift_q;
    assign high = shifted[65:39];
    assign scaled[part] = shifted[38:17];
    assign out_of_range[part] = high != {27{shifted[38]}};
    assign negative[part] = shifted[65];
  end

  // RANK B
  logic [15:0] normalize_reciprocal_q;
  logic signed [16:0] normalize_negated_q;
  logic [21:0] normalize_scaled_q [2];
  logic normalize_range_q [2];
  logic normalize_negative_q [2];

  always_ff @(posedge rank_clock[1]) begin
    normalize_reciprocal_q <= reciprocal;
    normalize_negated_q <= negated;
    for (int part = 0; part < 2; part++) begin
      normalize_scaled_q[part] <= scaled[part];
      normalize_range_q[part] <= out_of_range[part];
      normalize_negative_q[part] <= negative[part];
    end
  end

  // ROUNDED NUMERATOR
  logic [1:0][19:0] numerator;

  for (genvar part = 0; part < 2; part++) begin : numerator_g
    logic signed [21:0] rounded;

    assign rounded = 22'(signed'(normalize_scaled_q[part][21:1])) + 22'(normalize_scaled_q[part][0]);

    always_comb begin
      if (normalize_range_q[part]) begin
        numerator[part] = normalize_negative_q[part] ? 20'sh80000 : 20'sh7ffff;
      end else if (rounded > 22'sh7ffff) begin
        numerator[part] = 20'sh7ffff;
      end else if (rounded < -22'sh80000) begin
        numerator[part] = 20'sh80000;
      end else begin
        numerator[part] = 20'(rounded);
      end
    end
  end

  // NEWTON STEP
  // t = 2^32 - m r0 lies within 2^22 of 2^31, so delta = t - 2^31 is the low 24 bits of -m r0, and
  // rnd(r0 t, 31) = r0 + rnd(r0 delta, 31).
  logic signed [23:0] delta;
  logic signed [40:0] correction;

  uleq_multiplier #(
    .A_WIDTH(17),
    .B_WIDTH(17),
    .PRODUCT_WIDTH(24)
  ) u_residual (
    .clock_partial(rank_clock[2]),
    .clock_product(rank_clock[3]),
    .a(normalize_negated_q),
    .b({1'b0, normalize_reciprocal_q}),
    .negate(1'b0),
    .product(delta)
  );

  uleq_multiplier #(
    .A_WIDTH(24),
    .B_WIDTH(17)
  ) u_step (
    .clock_partial(rank_clock[4]),
    .clock_product(rank_clock[5]),
    .a(delta),
    .b({1'b0, rank_g[3].copy_g.normalize_reciprocal_copy_q}),
    .negate(1'b0),
    .product(correction)
  );

  // RANK G
  logic signed [17:0] refined;
  logic [15:0] normalize_refined_q;

  assign refined = 18'(rank_g[5].copy_g.normalize_reciprocal_copy_q) + 18'(signed'(correction[40:31]))
                   + 18'(correction[30]);

  always_ff @(posedge rank_clock[6]) begin
    normalize_refined_q <= refined > 18'sd65535 ? 16'hffff : refined[15:0];
  end

  // SIDE RANKS A TO G
  // The numerator waits from rank C and the reciprocal from rank C to rank F.
  for (genvar rank = 0; rank < 7; rank++) begin : rank_g
    logic [15:0] normalize_gain_q;
    logic normalize_symbol_first_q;
    logic [4:0] normalize_subcarrier_q;
    logic [1:0] normalize_modulation_q;
    logic [2:0] normalize_mu_q;

    if (rank == 0) begin : first_g
      always_ff @(posedge rank_clock[rank]) begin
        normalize_gain_q <= gain_saturated;
        normalize_symbol_first_q <= symbol_first;
        normalize_subcarrier_q <= subcarrier;
        normalize_modulation_q <= modulation;
        normalize_mu_q <= mu;
      end
    end else begin : next_g
      always_ff @(posedge rank_clock[rank]) begin
        normalize_gain_q <= rank_g[rank-1].normalize_gain_q;
        normalize_symbol_first_q <= rank_g[rank-1].normalize_symbol_first_q;
        normalize_subcarrier_q <= rank_g[rank-1].normalize_subcarrier_q;
        normalize_modulation_q <= rank_g[rank-1].normalize_modulation_q;
        normalize_mu_q <= rank_g[rank-1].normalize_mu_q;
      end
    end

    if (rank >= 2) begin : numerator_g
      logic [1:0][19:0] normalize_numerator_q;

      if (rank == 2) begin : first_g
        always_ff @(posedge rank_clock[rank]) begin
          normalize_numerator_q <= numerator;
        end
      end else begin : next_g
        always_ff @(posedge rank_clock[rank]) begin
          normalize_numerator_q <= rank_g[rank-1].numerator_g.normalize_numerator_q;
        end
      end
    end

    if (rank >= 2 && rank <= 5) begin : copy_g
      logic [15:0] normalize_reciprocal_copy_q;

      if (rank == 2) begin : first_g
        always_ff @(posedge rank_clock[rank]) begin
          normalize_reciprocal_copy_q <= normalize_reciprocal_q;
        end
      end else begin : next_g
        always_ff @(posedge rank_clock[rank]) begin
          normalize_reciprocal_copy_q <= rank_g[rank-1].copy_g.normalize_reciprocal_copy_q;
        end
      end
    end
  end

  // X = SAT(RND(GN R1, 16))
  logic clock_partial;
  logic clock_product;
  logic clock_hold;
  logic clock_sum;
  logic select_imaginary_operand;
  logic signed [15:0] equalized_re;
  logic signed [15:0] equalized_im;

  uleq_product_control #(
    .LANE_CYCLES(LANE_CYCLES)
  ) u_control (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .valid(normalize_valid_q[7]),
    .clock_partial(clock_partial),
    .clock_product(clock_product),
    .clock_hold(clock_hold),
    .clock_sum(clock_sum),
    .select_imaginary_operand(select_imaginary_operand),
    .sum_enable(read_valid),
    .result_valid(result_valid)
  );

  uleq_complex_multiplier #(
    .LANE_CYCLES(LANE_CYCLES),
    .A_WIDTH(20),
    .B_WIDTH(17),
    .TERMS(1),
    .REAL_0(1'b1),
    .SHIFT(16),
    .RESULT_WIDTH(16)
  ) u_scale (
    .clock_partial(clock_partial),
    .clock_product(clock_product),
    .clock_hold(clock_hold),
    .clock_sum(clock_sum),
    .select_imaginary_operand(select_imaginary_operand),
    .a_re(rank_g[6].numerator_g.normalize_numerator_q[0]),
    .a_im(rank_g[6].numerator_g.normalize_numerator_q[1]),
    .b_re({1'b0, normalize_refined_q}),
    .b_im(17'd0),
    .result_re(equalized_re),
    .result_im(equalized_im)
  );

  assign equalized = {equalized_im, equalized_re};

  // SIDE RANKS OF THE SCALING
  // The tracking read takes its fields from the product rank, one cycle before the result.
  logic [2:0] scale_clock;

  assign scale_clock = {clock_sum, clock_product, clock_partial};

  for (genvar rank = 0; rank < 3; rank++) begin : scaling_g
    logic [15:0] normalize_scale_gain_q;

    if (rank == 0) begin : first_g
      always_ff @(posedge scale_clock[rank]) begin
        normalize_scale_gain_q <= rank_g[6].normalize_gain_q;
      end
    end else begin : next_g
      always_ff @(posedge scale_clock[rank]) begin
        normalize_scale_gain_q <= scaling_g[rank-1].normalize_scale_gain_q;
      end
    end

    if (rank < 2) begin : read_g
      logic normalize_scale_symbol_first_q;
      logic [4:0] normalize_scale_subcarrier_q;
      logic [1:0] normalize_scale_modulation_q;
      logic [2:0] normalize_scale_mu_q;

      if (rank == 0) begin : first_g
        always_ff @(posedge scale_clock[rank]) begin
          normalize_scale_symbol_first_q <= rank_g[6].normalize_symbol_first_q;
          normalize_scale_subcarrier_q <= rank_g[6].normalize_subcarrier_q;
          normalize_scale_modulation_q <= rank_g[6].normalize_modulation_q;
          normalize_scale_mu_q <= rank_g[6].normalize_mu_q;
        end
      end else begin : next_g
        always_ff @(posedge scale_clock[rank]) begin
          normalize_scale_symbol_first_q <= scaling_g[rank-1].read_g.normalize_scale_symbol_first_q;
          normalize_scale_subcarrier_q <= scaling_g[rank-1].read_g.normalize_scale_subcarrier_q;
          normalize_scale_modulation_q <= scaling_g[rank-1].read_g.normalize_scale_modulation_q;
          normalize_scale_mu_q <= scaling_g[rank-1].read_g.normalize_scale_mu_q;
        end
      end
    end
  end

  assign read_index = scaling_g[1].read_g.normalize_scale_subcarrier_q;
  assign read_symbol_first = scaling_g[1].read_g.normalize_scale_symbol_first_q;
  assign read_modulation = scaling_g[1].read_g.normalize_scale_modulation_q;
  assign read_mu = scaling_g[1].read_g.normalize_scale_mu_q;
  assign gain = scaling_g[2].normalize_scale_gain_q;

endmodule
