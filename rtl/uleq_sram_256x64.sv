// Single-port 256x64 SRAM macro with two requesters and a registered read port.
module uleq_sram_256x64 (
  input logic clk,
  input logic reset,

  // PRIMARY REQUESTER
  input logic primary_valid,
  input logic primary_write,
  input logic [7:0] primary_address,
  input logic [63:0] primary_data,

  // SECONDARY REQUESTER, READ ONLY
  input logic secondary_valid,
  input logic [7:0] secondary_address,

  // READ DATA, TWO CYCLES AFTER THE REQUEST
  output logic [63:0] read_data
);

  logic enable;
  logic write;
  logic [7:0] address;
  logic [63:0] macro_data;
  logic read_q;

  // PORT REQUEST
  // The primary requester wins; the assertion below checks that the two never meet.
  assign enable = primary_valid | secondary_valid;
  assign write = primary_valid & primary_write;
  assign address = primary_valid ? primary_address : secondary_address;

  fakeram_256x64 u_macro (
    .rd_out(macro_data),
    .addr_in(address),
    .we_in(write),
    .wd_in(primary_data),
    .clk(clk),
    .ce_in(enable)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      read_q <= 1'b0;
    end else begin
      read_q <= enable & ~write;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      read_data <= macro_data;
    end
  end

  // SINGLE ACCESS PER CYCLE
  single_access : assert property (@(posedge clk) disable iff (reset) !(primary_valid && secondary_valid))
    else $error("uleq_sram_256x64: two requests in one cycle at %m");

endmodule
