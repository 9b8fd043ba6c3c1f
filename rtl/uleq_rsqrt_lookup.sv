// Reciprocal square root table entry and normalization shift of a 32-bit argument, in one or two register stages.
module uleq_rsqrt_lookup
  import uleq_tables_pkg::*;
#(
  parameter int STAGES = 1
) (
  input logic clk,
  input logic [31:0] x,
  output logic [15:0] table_value,
  output logic [3:0] shift
);

  logic [31:0] argument;
  logic [31:10] by16;
  logic [31:18] by8;
  logic [31:22] by4;
  logic [3:0] pair_shift;
  logic [7:0] normalized;
  logic [7:0] table_index;
  logic [3:0] index_shift;

  // NORMALIZATION
  // A zero argument is taken as one. The shift k is the number of leading all-zero bit pairs, found by
  // halving so that the depth grows with the logarithm of the width. Each step keeps only the bits that
  // can still reach the table index.
  assign argument = {x[31:1], x[0] | (x == '0)};

  assign pair_shift[3] = argument[31:16] == '0;
  assign by16 = pair_shift[3] ? {argument[15:0], 6'd0} : argument[31:10];
  assign pair_shift[2] = by16[31:24] == '0;
  assign by8 = pair_shift[2] ? by16[23:10] : by16[31:18];
  assign pair_shift[1] = by8[31:28] == '0;
  assign by4 = pair_shift[1] ? by8[27:18] : by8[31:22];
  assign pair_shift[0] = by4[31:30] == '0;
  assign normalized = pair_shift[0] ? by4[29:22] : by4[31:24];

  // INDEX
  // With two stages the index and shift are registered before the table, because normalization and
  // table together do not fit one cycle at the slow corner.
  if (STAGES == 2) begin : index_register_g
    always_ff @(posedge clk) begin
      table_index <= normalized - 8'd64;
      index_shift <= pair_shift;
    end
  end else begin : index_direct_g
    assign table_index = normalized - 8'd64;
    assign index_shift = pair_shift;
  end

  // TABLE
  always_ff @(posedge clk) begin
    table_value <= rsqrt_table(table_index);
    shift <= index_shift;
  end

endmodule
