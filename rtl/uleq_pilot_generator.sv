// Gold sequence generators of every carrier and reference symbol, two bits per reference element.
module uleq_pilot_generator
  import uleq_pkg::*;
  import uleq_tables_pkg::*;
(
  input logic clk,
  input logic reset,

  // REFERENCE ELEMENT ON THE BUS
  input logic step,
  input logic [2:0] carrier,
  input logic reference_symbol,   // 0 for RS1, 1 for RS2
  input logic slot_start,
  input logic [3:0] symbol_index,  // rs1 or rs2 of the carrier
  input logic [15:0] scrambling_id,

  // PILOT BITS, ONE CYCLE LATER
  output logic [1:0] pilot        // c(2m) in bit 0, c(2m+1) in bit 1
);

  // JUMP ROWS
  // The x2 states are kept before the 1,600-step advance. The jump matrix is a power of the step matrix,
  // so the two commute, and only the two pilot bits pass through it. A start then loads c_init as it is,
  // which keeps the wide jump network off the element bus.
  function automatic logic [30:0] jump_row(input logic [4:0] row);
    logic [30:0] column;
    logic [30:0] mask;
    for (int index = 0; index < 31; index++) begin
      column = pilot_x2_start(31'(1) << index);
      mask[index] = column[row];
    end
    return mask;
  endfunction

  localparam logic [30:0] JUMP_ROW_0 = jump_row(5'd0);
  localparam logic [30:0] JUMP_ROW_1 = jump_row(5'd1);

  logic [30:0] x1_state [CARRIERS][2];
  logic [30:0] x2_state [CARRIERS][2];   // before the advance
  logic [CARRIERS-1:0] rs2_start_pending;

  // START
  // Both generators of a carrier start at its slot start. The RS2 generator is idle until the slot's first
  // RS2 element, so it is loaded there instead.
  logic start;
  logic [30:0] c_init;

  assign start = slot_start | (reference_symbol & rs2_start_pending[carrier]);
  assign c_init = {7'd0, scrambling_id, 1'b0, symbol_index, carrier};

  always_ff @(posedge clk) begin
    if (reset) begin
      rs2_start_pending <= '0;
    end else if (step) begin
      if (slot_start) begin
        rs2_start_pending[carrier] <= 1'b1;
      end else if (reference_symbol) begin
        rs2_start_pending[carrier] <= 1'b0;
      end
    end
  end

  // TWO STEPS PER ELEMENT
  logic [30:0] x1;
  logic [30:0] x2;
  logic [30:0] x1_next;
  logic [30:0] x2_next;
  logic [1:0] x2_advanced;

  assign x1 = start ? PILOT_X1_START : x1_state[carrier][reference_symbol];
  assign x2 = start ? c_init : x2_state[carrier][reference_symbol];

  assign x1_next = {x1[4] ^ x1[1], x1[3] ^ x1[0], x1[30:2]};
  assign x2_next = {x2[4] ^ x2[3] ^ x2[2] ^ x2[1], x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:2]};

  always_ff @(posedge clk) begin
    if (step) begin
      x1_state[carrier][reference_symbol] <= x1_next;
      x2_state[carrier][reference_symbol] <= x2_next;
    end
  end

  // PILOT BITS
  // The rows are applied as reduction XORs, which synthesis builds as balanced trees. The package function's
  // XOR chains would stay chains, since ABC only maps them.
  assign x2_advanced[0] = ^(x2 & JUMP_ROW_0);
  assign x2_advanced[1] = ^(x2 & JUMP_ROW_1);

  always_ff @(posedge clk) begin
    pilot <= x1[1:0] ^ x2_advanced;
  end

endmodule
