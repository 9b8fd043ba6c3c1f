// Reset synchronizer of one clock domain.
module uleq_reset_sync (
  input logic clk,
  input logic reset_n,
  input logic scan_mode,
  output logic reset,
  output logic reset_early,     // one edge ahead of reset, on and off
  output logic ready
);

  logic clear_n;
  logic [1:0] release_q;
  logic release_stage;
  logic hold_q;
  logic reset_q;

  // ASYNCHRONOUS STAGES
  // The clear is held off in scan mode and the pin is passed through instead, so the tester drives the
  // domain's reset through the two timed stages below.
  assign clear_n = reset_n | scan_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      release_q <= 2'b00;
    end else begin
      release_q <= {release_q[0], 1'b1};
    end
  end

  assign release_stage = scan_mode ? reset_n : release_q[1];

  // TIMED STAGES
  always_ff @(posedge clk) begin
    hold_q <= ~release_stage;
    reset_q <= hold_q;
  end

  assign reset = reset_q;
  assign reset_early = hold_q;

  // PORT READY
  // Falls with the asynchronous stage. It rises one cycle before the synchronous reset is released, when
  // every ready flop of the domain has already been cleared, and leaves the heavily loaded reset net alone.
  assign ready = release_stage & ~hold_q;

endmodule
