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
            .negate(RE_NEGATIVE[SLOT]),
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
            .negate(IM_NEGATIVE[SLOT]),
            .product(im_products[SLOT])
          );
        end else begin : half_rate_g
          logic signed [PRODUCT_WIDTH-1:0] product;
          logic [A_WIDTH-1:0] shared_a;
          logic [B_WIDTH-1:0] shared_b;
          logic shared_negate;

          assign shared_a = select_imaginary_operand ? im_a : re_a;
          assign shared_b = select_imaginary_operand ? im_b : re_b;
          assign shared_negate = select_imaginary_operand ? IM_NEGATIVE[SLOT] : RE_NEGATIVE[SLOT];

          uleq_multiplier #(
            .A_WIDTH(A_WIDTH),
            .B_WIDTH(B_WIDTH)
          ) u_shared (
            .clock_partial(clock_partial),
            .clock_product(clock_product),
            .a(shared_a),
            .b(shared_b),
            .negate(shared_negate),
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
  // The sum is in range when every bit above the result's sign bit equals it.
  localparam logic signed [EXACT_WIDTH-1:0] ROUND = SHIFT > 0 ? EXACT_WIDTH'(1) <<< (SHIFT - 1) : '0;

  function automatic logic signed [RESULT_WIDTH-1:0] round_saturate(logic signed [EXACT_WIDTH-1:0] value);
    logic signed [SHIFTED_WIDTH-1:0] shifted;
    logic [SHIFTED_WIDTH-1:0] bits;
    logic in_range;
    shifted = SHIFTED_WIDTH'(value >>> SHIFT);
    if (SHIFTED_WIDTH <= RESULT_WIDTH) begin
      return RESULT_WIDTH'(shifted);
    end
    bits = shifted;
    in_range = bits[SHIFTED_WIDTH-1:RESULT_WIDTH-1] == '0 || bits[SHIFTED_WIDTH-1:RESULT_WIDTH-1] == '1;
    if (in_range) begin
      return RESULT_WIDTH'(shifted);
    end
    return {bits[SHIFTED_WIDTH-1], {(RESULT_WIDTH - 1){~bits[SHIFTED_WIDTH-1]}}};
  endfunction

  // Adds one product of every used slot to a start value. The signs are already in the products.
  function automatic logic signed [EXACT_WIDTH-1:0] slot_sum(logic [SLOTS-1:0][PRODUCT_WIDTH-1:0] products,
                                                           logic signed [EXACT_WIDTH-1:0] start);
    logic signed [EXACT_WIDTH-1:0] total;
    total = start;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (USED[slot]) begin
        total = total + EXACT_WIDTH'(signed'(products[slot]));
      end
    end
    return total;
  endfunction

  // SUM RANK
  if (LANE_CYCLES == 1) begin : full_rate_sum_g
    if (NORM) begin : norm_g
      always_ff @(posedge clock_sum) begin
        result_re <= round_saturate(slot_sum(im_products, slot_sum(re_products, ROUND)));
      end

      assign result_im = '0;
    end else begin : complex_g
      always_ff @(posedge clock_sum) begin
        result_re <= round_saturate(slot_sum(re_products, ROUND));
        result_im <= round_saturate(slot_sum(im_products, ROUND));
      end
    end
  end else begin : half_rate_sum_g
    // The real part is formed one cycle ahead of the imaginary part and waits in the hold register, so
    // both leave together and stay for the two cycles of the element.
    if (NORM) begin : norm_g
      logic signed [EXACT_WIDTH-1:0] hold_q;

      always_ff @(posedge clock_hold) begin
        hold_q <= slot_sum(re_products, '0);
      end

      always_ff @(posedge clock_sum) begin
        result_re <= round_saturate(slot_sum(re_products, hold_q + ROUND));
      end

      assign result_im = '0;
    end else begin : complex_g
      logic signed [RESULT_WIDTH-1:0] hold_q;

      always_ff @(posedge clock_hold) begin
        hold_q <= round_saturate(slot_sum(re_products, ROUND));
      end

      always_ff @(posedge clock_sum) begin
        result_re <= hold_q;
        result_im <= round_saturate(slot_sum(re_products, ROUND));
      end
    end
  end

endmodule
