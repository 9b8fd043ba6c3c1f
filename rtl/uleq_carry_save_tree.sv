// Reduction of a set of addends to a sum and a carry word with rows of full adders.
module uleq_carry_save_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 32
) (
  input logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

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

  // LEVELS OF FULL ADDERS
  for (genvar level = 0; level <= LEVELS; level++) begin : stage
    localparam int COUNT = rows_after(ROWS, level);

    logic [COUNT-1:0][WIDTH-1:0] row;

    if (level == 0) begin : inputs
      assign row = rows;
    end else begin : adders
      localparam int PREVIOUS = rows_after(ROWS, level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      logic [PREVIOUS-1:0][WIDTH-1:0] addend;

      assign addend = stage[level - 1].row;

      always_comb begin
        for (int group = 0; group < GROUPS; group++) begin
          row[2 * group] = addend[3 * group] ^ addend[3 * group + 1] ^ addend[3 * group + 2];
          row[2 * group + 1] = ((addend[3 * group] & addend[3 * group + 1])
                               | (addend[3 * group] & addend[3 * group + 2])
                               | (addend[3 * group + 1] & addend[3 * group + 2])) << 1;
        end
        for (int rest = 0; rest < PREVIOUS % 3; rest++) begin
          row[2 * GROUPS + rest] = addend[3 * GROUPS + rest];
        end
      end
    end
  end

  // RESULT
  assign sum = stage[LEVELS].row[0];

  if (rows_after(ROWS, LEVELS) == 2) begin : two_rows
    assign carry = stage[LEVELS].row[1];
  end else begin : one_row
    assign carry = '0;
  end

endmodule
