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

  // TWO STEPS
  function automatic logic [30:0] x1_steps(input logic [30:0] state);
    return {state[4] ^ state[1], state[3] ^ state[0], state[30:2]};
  endfunction

  function automatic logic [30:0] x2_steps(input logic [30:0] state);
    return {state[4] ^ state[3] ^ state[2] ^ state[1], state[3] ^ state[2] ^ state[1] ^ state[0], state[30:2]};
  endfunction

  // JUMP ROWS
  // Row r of the 1,600-step advance, or of the advance and the two steps of the element that loads it,
  // as a mask of the c_init bits that it takes.
  function automatic logic [30:0] jump_row(input logic [4:0] row, input logic stepped);
    logic [30:0] column;
    logic [30:0] mask;
    for (int index = 0; index < 31; index++) begin
      column = pilot_x2_start(31'(1) << index);
      if (stepped) begin
        column = x2_steps(column);
      end
      mask[index] = column[row];
    end
    return mask;
  endfunction

  localparam logic [30:0] JUMP_ROW_0 = jump_row(5'd0, 1'b0);
  localparam logic [30:0] JUMP_ROW_1 = jump_row(5'd1, 1'b0);
  localparam logic [30:0] X1_LOADED = x1_steps(PILOT_X1_START);

  logic [30:0] x1_state [CARRIERS][2];
  logic [30:0] x2_state [CARRIERS][2];   // after the advance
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

  // STATE UPDATE COMMANDS
  // An element's own update is written one cycle after it leaves the bus, so the bus only drives these
  // commands and c_init. The wide state update and the full jump network work from the registered copies.
  // Like the states, the commands take no reset: a reset clears the element bus, and they follow it.
  logic load_q [CARRIERS][2];
  logic advance_q [CARRIERS][2];
  logic [30:0] c_init_q;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      for (int symbol = 0; symbol < 2; symbol++) begin
        load_q[c][symbol] <= step & start & (carrier == c[2:0]) & (reference_symbol == symbol[0]);
        advance_q[c][symbol] <= step & ~start & (carrier == c[2:0]) & (reference_symbol == symbol[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      c_init_q <= c_init;
    end
  end

  // STATE UPDATE
  // The rows are applied as reduction XORs, which synthesis builds as balanced trees. The package function's
  // XOR chains would stay chains, since ABC only maps them.
  logic [30:0] x2_loaded;
  logic [30:0] x1_written [CARRIERS][2];
  logic [30:0] x2_written [CARRIERS][2];

  for (genvar row = 0; row < 31; row++) begin : jump_g
    localparam logic [30:0] ROW = jump_row(5'(row), 1'b1);
    assign x2_loaded[row] = ^(c_init_q & ROW);
  end

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      for (int symbol = 0; symbol < 2; symbol++) begin
        if (load_q[c][symbol]) begin
          x1_written[c][symbol] = X1_LOADED;
          x2_written[c][symbol] = x2_loaded;
        end else if (advance_q[c][symbol]) begin
          x1_written[c][symbol] = x1_steps(x1_state[c][symbol]);
          x2_written[c][symbol] = x2_steps(x2_state[c][symbol]);
        end else begin
          x1_written[c][symbol] = x1_state[c][symbol];
          x2_written[c][symbol] = x2_state[c][symbol];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      for (int symbol = 0; symbol < 2; symbol++) begin
        x1_state[c][symbol] <= x1_written[c][symbol];
        x2_state[c][symbol] <= x2_written[c][symbol];
      end
    end
  end

  // PILOT BITS
  // The next element of a generator must see the update of the element before it, which is still being
  // written. A start takes rows 0 and 1 of the advance straight from the bus, and a generator being loaded
  // takes bits 0 and 1 of its loaded value, outside the generator select.
  logic [1:0] start_bits;
  logic [1:0] loaded_bits;
  logic [1:0] held_bits [CARRIERS][2];

  assign start_bits[0] = PILOT_X1_START[0] ^ (^(c_init & JUMP_ROW_0));
  assign start_bits[1] = PILOT_X1_START[1] ^ (^(c_init & JUMP_ROW_1));
  assign loaded_bits = X1_LOADED[1:0] ^ x2_loaded[1:0];

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      for (int symbol = 0; symbol < 2; symbol++) begin
        if (advance_q[c][symbol]) begin
          held_bits[c][symbol] = x1_state[c][symbol][3:2] ^ x2_state[c][symbol][3:2];
        end else begin
          held_bits[c][symbol] = x1_state[c][symbol][1:0] ^ x2_state[c][symbol][1:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pilot <= start_bits;
    end else if (load_q[carrier][reference_symbol]) begin
      pilot <= loaded_bits;
    end else begin
      pilot <= held_bits[carrier][reference_symbol];
    end
  end

endmodule
