// Behavioural model of the kit's integrated clock gate for four-state simulation.
module ICGx1_ASAP7_75t_L (
  input logic CLK,
  input logic ENA,
  input logic SE,
  output logic GCLK
);

  logic enable_q;

  // LATCH, OPEN WHILE CLK IS LOW
  always_latch begin
    if (!CLK) begin
      enable_q = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_q;

endmodule
