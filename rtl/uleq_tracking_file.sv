// Correction of each subcarrier of the PRB pair in flight, with a write forwarded to a read of its entry.
module uleq_tracking_file
  import uleq_pkg::*;
(
  input logic clk,
  input logic test_enable,
  input logic [4:0] read_index,
  output complex16_t read_data,
  input logic write_valid,
  input logic [4:0] write_index,
  input complex16_t write_data
);

  localparam int ENTRIES = 24;

  // ENTRIES
  complex16_t entries [ENTRIES];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : entry_g
    logic gated_clock;
    complex16_t tracking_entry_q;

    uleq_clock_gate u_gate (
      .clk(clk),
      .enable(write_valid && write_index == 5'(entry)),
      .test_enable(test_enable),
      .gated_clock(gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      tracking_entry_q <= write_data;
    end

    assign entries[entry] = tracking_entry_q;
  end

  // READ PORT
  complex16_t stored;

  // An indexed read becomes a tree of multiplexers. A loop over the entries stayed a chain of 24 cells
  // in the mapped netlist, the worst path after placement.
  always_comb begin
    stored = '0;
    if (int'(read_index) < ENTRIES) begin
      stored = entries[read_index];
    end
  end

  assign read_data = write_valid && write_index == read_index ? write_data : stored;

endmodule
