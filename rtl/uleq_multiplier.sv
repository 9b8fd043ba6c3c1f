// Signed multiplier: radix-4 Booth rows reduced to carry-save form, then the final adder.
module uleq_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int PRODUCT_WIDTH = A_WIDTH + B_WIDTH
) (
  input logic clock_partial,
  input logic clock_product,
  input logic signed [A_WIDTH-1:0] a,
  input logic signed [B_WIDTH-1:0] b,
  input logic negate,
  output logic signed [PRODUCT_WIDTH-1:0] product
);

  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROWS = DIGITS + 1;
  localparam int WIDTH = PRODUCT_WIDTH;

  // TREE SHAPE
  function automatic int rows_after(int count, int levels);
    int result;
    result = count;
    for (int level = 0; level < levels; level++) begin
      result = result / 3 * 2 + result % 3;
    end
    return result;
  endfunction

  function automatic int level_count(int count);
    int levels;
    levels = 0;
    while (rows_after(count, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  // SIGN CONSTANT
  // Each Booth row carries its sign as an inverted bit above the row, which is exact once the sum of
  // -2^(A_WIDTH+1) over all rows is added. That constant shares the last row with the negation ones.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] result;
    result = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      result = result - (WIDTH'(1) << (2 * digit + A_WIDTH + 1));
    end
    return result;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  initial begin
    assert (A_WIDTH + 1 > 2 * DIGITS - 2)
    else $error("negation ones overlap the sign constant: A_WIDTH %0d, B_WIDTH %0d", A_WIDTH, B_WIDTH);
  end

  // BOOTH ROWS
  // Negating every digit negates the product, which costs one XOR on the digit signs and none on the
  // selection path.
  logic signed [2*DIGITS-1:0] b_extended;
  logic [2*DIGITS:0] recoded;
  logic signed [A_WIDTH:0] single;
  logic signed [A_WIDTH:0] double;
  logic [WIDTH-1:0] rows [ROWS];

  assign b_extended = (2 * DIGITS)'(b);
  assign recoded = {b_extended, 1'b0};
  assign single = (A_WIDTH + 1)'(a);
  assign double = {a, 1'b0};

  always_comb begin
    logic [WIDTH-1:0] last_row;
    last_row = SIGN_CONSTANT;
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic [2:0] bits;
      logic one;
      logic two;
      logic negative;
      logic [A_WIDTH:0] selected;
      logic [A_WIDTH:0] partial;
      bits = recoded[2*digit +: 3];
      one = bits[1] ^ bits[0];
      two = (bits[2] ^ bits[1]) & ~(bits[1] ^ bits[0]);
      negative = bits[2] ^ negate;
      selected = ({(A_WIDTH + 1){one}} & single) | ({(A_WIDTH + 1){two}} & double);
      partial = selected ^ {(A_WIDTH + 1){negative}};
      rows[digit] = WIDTH'({~partial[A_WIDTH], partial}) << (2 * digit);
      last_row[2*digit] = negative;
    end
    rows[DIGITS] = last_row;
  end

  // CARRY-SAVE TREE
  for (genvar level = 0; level <= LEVELS; level++) begin : level_g
    localparam int COUNT = rows_after(ROWS, level);

    logic [WIDTH-1:0] row [COUNT];

    if (level == 0) begin : inputs_g
      assign row = rows;
    end else begin : adders_g
      localparam int PREVIOUS = rows_after(ROWS, level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : group_g
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;

        assign x = level_g[level-1].row[3*group];
        assign y = level_g[level-1].row[3*group+1];
        assign z = level_g[level-1].row[3*group+2];
        assign row[2*group] = x ^ y ^ z;
        assign row[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : pass_g
        assign row[2*GROUPS+rest] = level_g[level-1].row[3*GROUPS+rest];
      end
    end
  end

  // PARTIAL RANK
  logic [WIDTH-1:0] partial_sum_q;
  logic [WIDTH-1:0] partial_carry_q;

  always_ff @(posedge clock_partial) begin
    partial_sum_q <= level_g[LEVELS].row[0];
    partial_carry_q <= level_g[LEVELS].row[1];
  end

  // PRODUCT RANK
  always_ff @(posedge clock_product) begin
    product <= partial_sum_q + partial_carry_q;
  end

endmodule
