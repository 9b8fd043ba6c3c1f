// Integrated clock gate of the kit, enabled by the unit or by scan shift.
module uleq_clock_gate (
  input logic clk,
  input logic enable,
  input logic test_enable,
  output logic gated_clock
);

  ICGx1_ASAP7_75t_L u_cell (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clock)
  );

endmodule
