// Sum of one or two complex products, rounded and saturated once, sharing its multipliers at half rate.
module uleq_complex_multiplier #(
  parameter int LANE_CYCLES = 1,
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int TERMS = 1,
  parameter bit CONJUGATE_0 = 1'b0,      // a times conj(b)
  parameter bit CONJUGATE_1 = 1'b0,
  parameter bit REAL_0 = 1'b0,           // b real
  parameter bit REAL_1 = 1'b0,
  parameter bit NORM = 1'b0,             // |a|^2 + |b|^2, one term
  parameter int SHIFT = 0,               // rounding shift of the sum
  parameter int RESULT_WIDTH = A_WIDTH + B_WIDTH + 2
) (
  input logic clock_partial,
  input logic clock_product,
  input logic clock_hold,
  input logic clock_sum,
  input logic select_imaginary_operand,
  input logic select_imaginary_sum,
  input logic [TERMS-1:0][A_WIDTH-1:0] a_re,
  input logic [TERMS-1:0][A_WIDTH-1:0] a_im,
  input logic [TERMS-1:0][B_WIDTH-1:0] b_re,
  input logic [TERMS-1:0][B_WIDTH-1:0] b_im,
  output logic signed [RESULT_WIDTH-1:0] result_re,
  output logic signed [RESULT_WIDTH-1:0] result_im
);

  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;
  localparam int EXACT_WIDTH = A_WIDTH + B_WIDTH + 2;
  localparam int SHIFTED_WIDTH = EXACT_WIDTH - SHIFT;
  localparam int SLOTS = 2 * TERMS;

  // PRODUCT TABLE
  // Slot 2*term+index holds one product of the real part and the matching product of the imaginary
  // part, so a shared multiplier takes the real operands first and the imaginary ones in the next cycle.
  // The norm gives |a|^2 as its real part and |b|^2 as its imaginary part, and sums both.
  function automatic logic [SLOTS-1:0] slot_mask(int kind);
    logic [SLOTS-1:0] mask;
    mask = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic conjugate;
      logic real_b;
      logic first;
      conjugate = slot < 2 ? CONJUGATE_0 : CONJUGATE_1;
      real_b = slot < 2 ? REAL_0 : REAL_1;
      first = slot % 2 == 0;
      case (kind)
        0: mask[slot] = !real_b || first;
        1: mask[slot] = !conjugate && !real_b && !NORM && !first;
        default: mask[slot] = conjugate && first;
      endcase
    end
    return mask;
  endfunction

  localparam logic [SLOTS-1:0] USED = slot_mask(0);
  localparam logic [SLOTS-1:0] RE_NEGATIVE = slot_mask(1);
  localparam logic [SLOTS-1:0] IM_NEGATIVE = slot_mask(2);

  logic [SLOTS-1:0][PRODUCT_WIDTH-1:0] re_products;
  logic [SLOTS-1:0][PRODUCT_WIDTH-1:0] im_products;

  for (genvar term = 0; term < TERMS; term++) begin : term_g
    localparam bit REAL_B = term == 0 ? REAL_0 : REAL_1;

    for (genvar index = 0; index < 2; index++) begin : slot_g
      localparam int SLOT = 2 * term + index;

      if (!REAL_B || index == 0) begin : multiply_g
        logic [A_WIDTH-1:0] re_a;
        logic [B_WIDTH-1:0] re_b;
        logic [A_WIDTH-1:0] im_a;
        logic [B_WIDTH-1:0] im_b;

        // OPERANDS
        if (REAL_B) begin : real_g
          assign re_a = a_re[term];
          assign re_b = b_re[term];
          assign im_a = a_im[term];
          assign im_b = b_re[term];
        end else if (NORM && index == 0) begin : norm_re_g
          assign re_a = a_re[term];
          assign re_b = a_re[term];
          assign im_a = b_re[term];
          assign im_b = b_re[term];
        end else if (NORM) begin : norm_im_g
          assign re_a = a_im[term];
          assign re_b = a_im[term];
          assign im_a = b_im[term];
          assign im_b = b_im[term];
        end else if (index == 0) begin : cross_re_g
          assign re_a = a_re[term];
          assign re_b = b_re[term];
          assign im_a = a_re[term];
          assign im_b = b_im[term];
        end else begin : cross_im_g
          assign re_a = a_im[term];
          assign re_b = b_im[term];
          assign im_a = a_im[term];
          assign im_b = b_re[term];
        end

        // MULTIPLIERS
        if (LANE_CYCLES == 1) begin : full_rate_g
          uleq_multiplier #(
            .A_WIDTH(A_WIDTH),
            .B_WIDTH(B_WIDTH)
          ) u_real (
            .clock_partial(clock_partial),
            .clock_product(clock_product),
            .a(re_a),
            .b(re_b),
            .product(re_products[SLOT])
          );

          uleq_multiplier #(
            .A_WIDTH(A_WIDTH),
            .B_WIDTH(B_WIDTH)
          ) u_imaginary (
            .clock_partial(clock_partial),
            .clock_product(clock_product),
            .a(im_a),
            .b(im_b),
            .product(im_products[SLOT])
          );
        end else begin : half_rate_g
          logic signed [PRODUCT_WIDTH-1:0] product;

          uleq_multiplier #(
            .A_WIDTH(A_WIDTH),
            .B_WIDTH(B_WIDTH)
          ) u_shared (
            .clock_partial(clock_partial),
            .clock_product(clock_product),
            .a(select_imaginary_operand ? im_a : re_a),
            .b(select_imaginary_operand ? im_b : re_b),
            .product(product)
          );

          assign re_products[SLOT] = product;
          assign im_products[SLOT] = product;
        end
      end else begin : unused_g
        assign re_products[SLOT] = '0;
        assign im_products[SLOT] = '0;
      end
    end
  end

  // ROUNDING AND SATURATION
  function automatic logic signed [RESULT_WIDTH-1:0] round_saturate(logic signed [EXACT_WIDTH-1:0] value);
    logic signed [SHIFTED_WIDTH-1:0] shifted;
    logic signed [SHIFTED_WIDTH-1:0] high;
    logic signed [SHIFTED_WIDTH-1:0] low;
    shifted = SHIFTED_WIDTH'(value >>> SHIFT);
    if (SHIFTED_WIDTH <= RESULT_WIDTH) begin
      return RESULT_WIDTH'(shifted);
    end
    high = SHIFTED_WIDTH'({1'b0, {(RESULT_WIDTH - 1){1'b1}}});
    low = -high - SHIFTED_WIDTH'(1);
    if (shifted > high) begin
      return RESULT_WIDTH'(high);
    end
    if (shifted < low) begin
      return RESULT_WIDTH'(low);
    end
    return RESULT_WIDTH'(shifted);
  endfunction

  localparam logic signed [EXACT_WIDTH-1:0] ROUND = SHIFT > 0 ? EXACT_WIDTH'(1) <<< (SHIFT - 1) : '0;

  // Sums one product of every used slot, with a product negated by inverting it and adding one.
  function automatic logic signed [EXACT_WIDTH-1:0] slot_sum(logic [SLOTS-1:0][PRODUCT_WIDTH-1:0] products,
                                                           logic [SLOTS-1:0] negative);
    logic signed [EXACT_WIDTH-1:0] total;
    logic signed [EXACT_WIDTH-1:0] extended;
    total = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (USED[slot]) begin
        extended = EXACT_WIDTH'(signed'(products[slot]));
        total = total + (negative[slot] ? ~extended : extended);
        total = total + EXACT_WIDTH'(negative[slot]);
      end
    end
    return total;
  endfunction

  // SUM RANK
  if (LANE_CYCLES == 1) begin : full_rate_sum_g
    logic signed [EXACT_WIDTH-1:0] re_sum;
    logic signed [EXACT_WIDTH-1:0] im_sum;

    assign re_sum = slot_sum(re_products, RE_NEGATIVE);
    assign im_sum = slot_sum(im_products, IM_NEGATIVE);

    if (NORM) begin : norm_g
      always_ff @(posedge clock_sum) begin
        result_re <= round_saturate(re_sum + im_sum + ROUND);
      end

      assign result_im = '0;
    end else begin : complex_g
      always_ff @(posedge clock_sum) begin
        result_re <= round_saturate(re_sum + ROUND);
        result_im <= round_saturate(im_sum + ROUND);
      end
    end
  end else begin : half_rate_sum_g
    // The real part is formed one cycle ahead of the imaginary part and waits in the hold register, so
    // both leave together and stay for the two cycles of the element.
    logic [SLOTS-1:0] negative;
    logic signed [EXACT_WIDTH-1:0] part_sum;

    assign negative = select_imaginary_sum ? IM_NEGATIVE : RE_NEGATIVE;
    assign part_sum = slot_sum(re_products, negative);

    if (NORM) begin : norm_g
      logic signed [EXACT_WIDTH-1:0] hold_q;

      always_ff @(posedge clock_hold) begin
        hold_q <= part_sum;
      end

      always_ff @(posedge clock_sum) begin
        result_re <= round_saturate(hold_q + part_sum + ROUND);
      end

      assign result_im = '0;
    end else begin : complex_g
      logic signed [RESULT_WIDTH-1:0] hold_q;

      always_ff @(posedge clock_hold) begin
        hold_q <= round_saturate(part_sum + ROUND);
      end

      always_ff @(posedge clock_sum) begin
        result_re <= hold_q;
        result_im <= round_saturate(part_sum + ROUND);
      end
    end
  end

endmodule
