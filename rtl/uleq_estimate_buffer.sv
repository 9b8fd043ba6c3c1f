// Channel estimates of both reference symbols in two buffers of single-port SRAMs.
module uleq_estimate_buffer
  import uleq_pkg::*;
(
  input logic clk,
  input logic reset,

  // FRONT END
  input logic est_write_valid,
  input logic est_write_buffer,
  input logic est_write_symbol,
  input logic [7:0] est_write_address,
  input sample_t est_write_data,
  input logic est_read_valid,
  input logic est_read_buffer,
  input logic [7:0] est_read_address,
  output sample_t est_read_data,

  // LANE
  input logic lane_read_valid,
  input logic lane_read_buffer,
  input logic [7:0] lane_read_address,
  output sample_t lane_read_rs1,
  output sample_t lane_read_rs2
);

  // REQUEST DECODE
  logic [1:0] rs1_write;
  logic [1:0] rs2_write;
  logic [1:0] rs1_read;
  logic [1:0] rs1_primary;
  logic [1:0] lane_read;
  logic [7:0] rs1_address;

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      rs1_write[buffer] = est_write_valid & ~est_write_symbol & (est_write_buffer == buffer[0]);
      rs2_write[buffer] = est_write_valid & est_write_symbol & (est_write_buffer == buffer[0]);
      rs1_read[buffer] = est_read_valid & (est_read_buffer == buffer[0]);
      rs1_primary[buffer] = rs1_write[buffer] | rs1_read[buffer];
      lane_read[buffer] = lane_read_valid & (lane_read_buffer == buffer[0]);
    end
  end

  assign rs1_address = (est_write_valid & ~est_write_symbol) ? est_write_address : est_read_address;

  // MEMORIES
  sample_t rs1_a_data;
  sample_t rs1_b_data;
  sample_t rs2_a_data;
  sample_t rs2_b_data;

  uleq_sram_256x64 u_rs1_a (
    .clk(clk),
    .reset(reset),
    .primary_valid(rs1_primary[0]),
    .primary_write(rs1_write[0]),
    .primary_address(rs1_address),
    .primary_data(est_write_data),
    .secondary_valid(lane_read[0]),
    .secondary_address(lane_read_address),
    .read_data(rs1_a_data)
  );

  uleq_sram_256x64 u_rs1_b (
    .clk(clk),
    .reset(reset),
    .primary_valid(rs1_primary[1]),
    .primary_write(rs1_write[1]),
    .primary_address(rs1_address),
    .primary_data(est_write_data),
    .secondary_valid(lane_read[1]),
    .secondary_address(lane_read_address),
    .read_data(rs1_b_data)
  );

  uleq_sram_256x64 u_rs2_a (
    .clk(clk),
    .reset(reset),
    .primary_valid(rs2_write[0]),
    .primary_write(1'b1),
    .primary_address(est_write_address),
    .primary_data(est_write_data),
    .secondary_valid(lane_read[0]),
    .secondary_address(lane_read_address),
    .read_data(rs2_a_data)
  );

  uleq_sram_256x64 u_rs2_b (
    .clk(clk),
    .reset(reset),
    .primary_valid(rs2_write[1]),
    .primary_write(1'b1),
    .primary_address(est_write_address),
    .primary_data(est_write_data),
    .secondary_valid(lane_read[1]),
    .secondary_address(lane_read_address),
    .read_data(rs2_b_data)
  );

  // READ DATA SELECT
  logic [1:0] est_buffer_q;
  logic [1:0] lane_buffer_q;

  always_ff @(posedge clk) begin
    est_buffer_q <= {est_buffer_q[0], est_read_buffer};
    lane_buffer_q <= {lane_buffer_q[0], lane_read_buffer};
  end

  assign est_read_data = est_buffer_q[1] ? rs1_b_data : rs1_a_data;
  assign lane_read_rs1 = lane_buffer_q[1] ? rs1_b_data : rs1_a_data;
  assign lane_read_rs2 = lane_buffer_q[1] ? rs2_b_data : rs2_a_data;

  // FRONT END ACCESSES
  // The front end writes one buffer's RS1 word and reads it back in different cycles.
  front_end_single_access : assert property (@(posedge clk) disable iff (reset)
                                             !(|(rs1_write & rs1_read)))
    else $error("uleq_estimate_buffer: RS1 write and read-back in one cycle");

endmodule
