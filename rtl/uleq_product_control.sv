// Valid timing and gated clocks of one complex product step in the lane.
module uleq_product_control #(
  parameter int LANE_CYCLES = 1
) (
  input logic clk,
  input logic reset,
  input logic test_enable,
  input logic valid,                     // first cycle of the operands
  output logic clock_partial,
  output logic clock_product,
  output logic clock_hold,
  output logic clock_sum,
  output logic select_imaginary_operand,
  output logic sum_enable,               // cycle before the result
  output logic result_valid              // first cycle of the result
);

  localparam int LATENCY = LANE_CYCLES + 2;
  localparam bit SHARED = LANE_CYCLES == 2;

  // VALID
  logic [LATENCY:1] valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[LATENCY-1:1], valid};
    end
  end

  assign sum_enable = valid_q[LATENCY-1];
  assign result_valid = valid_q[LATENCY];
  assign select_imaginary_operand = SHARED & valid_q[1];

  // GATED CLOCKS
  // At half rate the multiplier ranks run in both cycles of an element, the sum rank in the second.
  uleq_clock_gate u_gate_partial (
    .clk(clk),
    .enable(valid | (SHARED & valid_q[1])),
    .test_enable(test_enable),
    .gated_clock(clock_partial)
  );

  uleq_clock_gate u_gate_product (
    .clk(clk),
    .enable(valid_q[1] | (SHARED & valid_q[2])),
    .test_enable(test_enable),
    .gated_clock(clock_product)
  );

  uleq_clock_gate u_gate_sum (
    .clk(clk),
    .enable(sum_enable),
    .test_enable(test_enable),
    .gated_clock(clock_sum)
  );

  if (SHARED) begin : hold_g
    uleq_clock_gate u_gate_hold (
      .clk(clk),
      .enable(valid_q[2]),
      .test_enable(test_enable),
      .gated_clock(clock_hold)
    );
  end else begin : no_hold_g
    assign clock_hold = 1'b0;
  end

endmodule
