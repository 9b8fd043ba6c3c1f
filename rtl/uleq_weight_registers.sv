// Interpolation weights of the twelve data symbols, written by the Doppler unit.
module uleq_weight_registers
  import uleq_pkg::*;
(
  input logic clk,
  input logic test_enable,
  input logic write,
  input logic [3:0] write_symbol,
  input weight_pair_t write_weight,
  input logic [3:0] read_symbol,
  output weight_pair_t read_weight
);

  // REGISTERS
  weight_pair_t weights [DATA_SYMBOLS];

  for (genvar symbol = 0; symbol < DATA_SYMBOLS; symbol++) begin : symbol_g
    logic gated_clock;
    weight_pair_t weight_q;

    uleq_clock_gate u_gate (
      .clk(clk),
      .enable(write && write_symbol == 4'(symbol)),
      .test_enable(test_enable),
      .gated_clock(gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      weight_q <= write_weight;
    end

    assign weights[symbol] = weight_q;
  end

  // READ PORT
  always_comb begin
    read_weight = '0;
    for (int symbol = 0; symbol < DATA_SYMBOLS; symbol++) begin
      if (read_symbol == 4'(symbol)) begin
        read_weight = weights[symbol];
      end
    end
  end

endmodule
