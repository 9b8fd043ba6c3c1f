// Sum or difference of two signed products in carry-save form, with radix-4 Booth recoding of b.
module uleq_product_pair #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int WIDTH = 33
) (
  input logic signed [A_WIDTH-1:0] a0,
  input logic signed [B_WIDTH-1:0] b0,
  input logic signed [A_WIDTH-1:0] a1,
  input logic signed [B_WIDTH-1:0] b1,
  input logic subtract,             // a0 * b0 - a1 * b1
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  localparam int DIGITS = B_WIDTH / 2;
  localparam int ROWS = 2 * DIGITS + 2;

  logic [ROWS-1:0][WIDTH-1:0] rows;

  // BOOTH ROWS
  // Each row is the selected multiple of a, inverted for a negative digit, with its sign bit inverted and
  // no sign extension. The ones that complete the negations and the constant that restores the sign
  // extensions share the last two rows. The constant sits above bit A_WIDTH, clear of the ones, as long
  // as b is at most two bits wider than a.
  function automatic logic [WIDTH-1:0] booth_row(logic signed [A_WIDTH-1:0] multiplicand, logic [2:0] bits,
                                                 logic negate, int position);
    logic one;
    logic two;
    logic [A_WIDTH:0] selected;
    one = bits[1] ^ bits[0];
    two = (bits[2] ^ bits[1]) & ~(bits[1] ^ bits[0]);
    selected = '0;
    if (one) begin
      selected = {multiplicand[A_WIDTH-1], multiplicand};
    end else if (two) begin
      selected = {multiplicand, 1'b0};
    end
    if (bits[2] ^ negate) begin
      selected = ~selected;
    end
    selected[A_WIDTH] = ~selected[A_WIDTH];
    return WIDTH'(selected) << position;
  endfunction

  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] constant;
    constant = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      constant = constant - (WIDTH'(2) << (A_WIDTH + 2 * digit));
    end
    return constant;
  endfunction

  always_comb begin
    logic [B_WIDTH:0] extended0;
    logic [B_WIDTH:0] extended1;

    extended0 = {b0, 1'b0};
    extended1 = {b1, 1'b0};
    rows[2 * DIGITS] = sign_constant();
    rows[2 * DIGITS + 1] = '0;

    for (int digit = 0; digit < DIGITS; digit++) begin
      rows[digit] = booth_row(a0, extended0[2 * digit +: 3], 1'b0, 2 * digit);
      rows[DIGITS + digit] = booth_row(a1, extended1[2 * digit +: 3], subtract, 2 * digit);
      rows[2 * DIGITS][2 * digit] = extended0[2 * digit + 2];
      rows[2 * DIGITS + 1][2 * digit] = extended1[2 * digit + 2] ^ subtract;
    end
  end

  // REDUCTION
  uleq_carry_save_tree #(
    .ROWS(ROWS),
    .WIDTH(WIDTH)
  ) u_tree (
    .rows(rows),
    .sum(sum),
    .carry(carry)
  );

endmodule
