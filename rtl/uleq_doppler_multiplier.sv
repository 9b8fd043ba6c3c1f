// Booth multiplier of the Doppler unit with an added bias, reduced to a registered sum and carry word.
module uleq_doppler_multiplier (
  input logic clk,
  input logic signed [17:0] multiplicand,
  input logic [8:0] digit_one,
  input logic [8:0] digit_two,
  input logic [8:0] digit_negative,
  input logic [49:0] bias,
  input logic high,
  output logic [49:0] sum,
  output logic [49:0] carry
);

  localparam int DIGITS = 9;
  localparam int WIDTH = 50;
  localparam int ROWS = DIGITS + 2;

  logic [ROWS-1:0][WIDTH-1:0] rows;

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
  // Eleven rows reduce to two in five levels of full adders. The constant and the bias rows join at the
  // third level, behind the bias decode.
  function automatic logic [1:0][WIDTH-1:0] full_adders(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b,
                                                         logic [WIDTH-1:0] c);
    full_adders[0] = a ^ b ^ c;
    full_adders[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [5:0][WIDTH-1:0] level1;
  logic [3:0][WIDTH-1:0] level2;
  logic [3:0][WIDTH-1:0] level3;
  logic [1:0][WIDTH-1:0] level4;
  logic [1:0][WIDTH-1:0] level5;

  assign level1[1:0] = full_adders(rows[0], rows[1], rows[2]);
  assign level1[3:2] = full_adders(rows[3], rows[4], rows[5]);
  assign level1[5:4] = full_adders(rows[6], rows[7], rows[8]);
  assign level2[1:0] = full_adders(level1[0], level1[1], level1[2]);
  assign level2[3:2] = full_adders(level1[3], level1[4], level1[5]);
  assign level3[1:0] = full_adders(level2[0], level2[1], level2[2]);
  assign level3[3:2] = full_adders(level2[3], rows[DIGITS], rows[DIGITS + 1]);
  assign level4 = full_adders(level3[0], level3[1], level3[2]);
  assign level5 = full_adders(level4[0], level4[1], level3[3]);

  // PRODUCT WEIGHT
  always_ff @(posedge clk) begin
    if (high) begin
      sum <= level5[0] << 16;
      carry <= level5[1] << 16;
    end else begin
      sum <= level5[0];
      carry <= level5[1];
    end
  end

endmodule
