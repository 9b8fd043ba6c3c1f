// Reciprocal square root table entry and normalization shift of a 32-bit argument, one register stage.
module uleq_rsqrt_lookup
  import uleq_tables_pkg::*;
(
  input logic clk,
  input logic [31:0] x,
  output logic [15:0] table_value,
  output logic [3:0] shift
);

  logic [31:0] argument;
  logic [3:0] pair_shift;
  logic [7:0] normalized;

  // NORMALIZATION
  // A zero argument is taken as one. The shift k is the number of leading all-zero bit pairs.
  always_comb begin
    argument = x;
    if (x == '0) begin
      argument = 32'd1;
    end
    pair_shift = 4'd15;
    for (int pair = 0; pair < 16; pair++) begin
      if (argument[2 * pair +: 2] != 2'b00) begin
        pair_shift = 4'(15 - pair);
      end
    end
    normalized = 8'((argument << {pair_shift, 1'b0}) >> 24);
  end

  // TABLE
  always_ff @(posedge clk) begin
    table_value <= rsqrt_table(normalized - 8'd64);
    shift <= pair_shift;
  end

endmodule
