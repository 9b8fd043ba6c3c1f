// Booth multiplier of the Doppler unit with an added bias, reduced to a registered sum and carry word.
module uleq_doppler_multiplier (
  input logic clk,
  input logic signed [17:0] multiplicand,
  input logic [8:0] digit_one,
  input logic [8:0] digit_two,
  input logic [8:0] digit_negative,
  input logic [49:0] bias,
  output logic [49:0] sum,
  output logic [49:0] carry
);

  localparam int DIGITS = 9;
  localparam int WIDTH = 50;
  localparam int ROWS = DIGITS + 2;

  logic [WIDTH-1:0] rows [ROWS];
  logic [WIDTH-1:0] tree_sum;
  logic [WIDTH-1:0] tree_carry;

  // SIGN EXTENSION CONSTANT
  // Every row carries its inverted sign bit at bit 18 and no extension, which adds 2^18 per row; the
  // constant takes it back. Its lowest bit is 18, clear of the negation ones below it.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] constant;
    constant = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      constant = constant - (WIDTH'(1) << (18 + 2 * digit));
    end
    return constant;
  endfunction

  // BOOTH ROWS
  always_comb begin
    logic [18:0] selected;

    rows[DIGITS] = sign_constant();
    rows[DIGITS + 1] = bias;
    for (int digit = 0; digit < DIGITS; digit++) begin
      selected = '0;
      if (digit_one[digit]) begin
        selected = {multiplicand[17], multiplicand};
      end else if (digit_two[digit]) begin
        selected = {multiplicand, 1'b0};
      end
      selected = selected ^ {19{digit_negative[digit]}};
      selected[18] = ~selected[18];
      rows[digit] = WIDTH'(selected) << (2 * digit);
      rows[DIGITS][2 * digit] = digit_negative[digit];
    end
  end

  // REDUCTION
  uleq_carry_save_tree #(
    .ROWS(ROWS),
    .WIDTH(WIDTH)
  ) u_tree (
    .rows(rows),
    .sum(tree_sum),
    .carry(tree_carry)
  );

  always_ff @(posedge clk) begin
    sum <= tree_sum;
    carry <= tree_carry;
  end

endmodule
