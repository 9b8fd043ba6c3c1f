// Data lane: whitening, interpolation, combining, normalization and phase tracking of each data element.
module uleq_lane
  import uleq_pkg::*;
#(
  parameter int LANE_CYCLES = 1,
  parameter int INPUT_LATENCY = 2         // cycles from an s_axis transfer to its element bus cycle
) (
  input logic clk,
  input logic reset,
  input logic test_enable,

  // ELEMENT BUS
  input element_t element,
  input logic element_valid,

  // ESTIMATE BUFFER
  output logic lane_read_valid,
  output logic lane_read_buffer,
  output logic [7:0] lane_read_address,
  input sample_t lane_read_rs1,
  input sample_t lane_read_rs2,

  // WHITENING UNIT
  input whitening_factor_t factor [2],
  output logic pair_start,
  output logic [2:0] pair_start_carrier,
  output logic [3:0] pair_start_subband,
  output logic [3:0] pair_start_pair,
  output logic pair_start_last,

  // DOPPLER UNIT
  input logic weight_write,
  input logic [3:0] weight_symbol,
  input weight_pair_t weight,
  output logic interp_subband_end,

  // INPUT STAGE
  output logic lane_room,

  // OUTPUT STREAM
  output logic [63:0] m_axis_tdata,
  output logic m_axis_tvalid,
  output logic m_axis_tlast,
  input logic m_axis_tready,
  input logic port_ready
);

  // DEPTH AND ROOM
  // An element on the bus in cycle 0 is read from the estimate buffer in cycle LANE_HEAD_DELAY and
  // completes its output entry in cycle LANE_DEPTH. The entry is reserved when the element is on the
  // bus, so the FIFO holds everything in flight, and lane_room also covers the elements that the input
  // stage may still deliver after seeing it low.
  localparam int PRODUCT_LATENCY = LANE_CYCLES + 2;
  localparam int LANE_DEPTH = LANE_HEAD_DELAY + SRAM_READ_LATENCY + 1 + 5 * PRODUCT_LATENCY + 7;
  localparam int ROOM_MARGIN = (INPUT_LATENCY + 3 + LANE_CYCLES - 1) / LANE_CYCLES;
  localparam int FIFO_DEPTH = (LANE_DEPTH + 1 + LANE_CYCLES - 1) / LANE_CYCLES + ROOM_MARGIN;

  // HEAD
  logic head_valid;
  sample_t head_estimate1;
  sample_t head_estimate2;
  sample_t head_sample;
  whitening_factor_t head_whitening;
  logic [3:0] head_symbol;
  logic [4:0] head_subcarrier;
  logic [1:0] head_modulation;
  logic [2:0] head_mu;
  logic head_last;

  uleq_lane_head #(
    .LANE_CYCLES(LANE_CYCLES)
  ) u_head (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .element(element),
    .element_valid(element_valid),
    .lane_read_valid(lane_read_valid),
    .lane_read_buffer(lane_read_buffer),
    .lane_read_address(lane_read_address),
    .lane_read_rs1(lane_read_rs1),
    .lane_read_rs2(lane_read_rs2),
    .factor(factor),
    .pair_start(pair_start),
    .pair_start_carrier(pair_start_carrier),
    .pair_start_subband(pair_start_subband),
    .pair_start_pair(pair_start_pair),
    .pair_start_last(pair_start_last),
    .valid(head_valid),
    .estimate1(head_estimate1),
    .estimate2(head_estimate2),
    .sample(head_sample),
    .whitening(head_whitening),
    .data_symbol(head_symbol),
    .subcarrier(head_subcarrier),
    .modulation(head_modulation),
    .mu(head_mu),
    .last(head_last)
  );

  // WHITENING
  logic weight_capture;
  logic [3:0] weight_read_symbol;
  logic weight_last;
  logic whiten_valid;
  sample_t whitened1;
  sample_t whitened2;
  sample_t whitened_sample;
  logic whiten_symbol_first;
  logic [4:0] whiten_subcarrier;
  logic [1:0] whiten_modulation;
  logic [2:0] whiten_mu;

  uleq_lane_whiten #(
    .LANE_CYCLES(LANE_CYCLES)
  ) u_whiten (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .valid(head_valid),
    .estimate1(head_estimate1),
    .estimate2(head_estimate2),
    .sample(head_sample),
    .whitening(head_whitening),
    .data_symbol(head_symbol),
    .subcarrier(head_subcarrier),
    .modulation(head_modulation),
    .mu(head_mu),
    .last(head_last),
    .weight_capture(weight_capture),
    .weight_symbol(weight_read_symbol),
    .weight_last(weight_last),
    .result_valid(whiten_valid),
    .whitened1(whitened1),
    .whitened2(whitened2),
    .whitened_sample(whitened_sample),
    .symbol_first(whiten_symbol_first),
    .result_subcarrier(whiten_subcarrier),
    .result_modulation(whiten_modulation),
    .result_mu(whiten_mu)
  );

  // WEIGHT REGISTERS
  weight_pair_t weight_read;

  uleq_weight_registers u_weights (
    .clk(clk),
    .test_enable(test_enable),
    .write(weight_write),
    .write_symbol(weight_symbol),
    .write_weight(weight),
    .read_symbol(weight_read_symbol),
    .read_weight(weight_read)
  );

  // INTERPOLATION
  logic interpolate_valid;
  sample_t interpolated;
  sample_t interpolate_sample;
  logic interpolate_symbol_first;
  logic [4:0] interpolate_subcarrier;
  logic [1:0] interpolate_modulation;
  logic [2:0] interpolate_mu;

  uleq_lane_interpolate #(
    .LANE_CYCLES(LANE_CYCLES)
  ) u_interpolate (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .weight_capture(weight_capture),
    .weight(weight_read),
    .weight_last(weight_last),
    .interp_subband_end(interp_subband_end),
    .valid(whiten_valid),
    .whitened1(whitened1),
    .whitened2(whitened2),
    .whitened_sample(whitened_sample),
    .symbol_first(whiten_symbol_first),
    .subcarrier(whiten_subcarrier),
    .modulation(whiten_modulation),
    .mu(whiten_mu),
    .result_valid(interpolate_valid),
    .interpolated(interpolated),
    .result_sample(interpolate_sample),
    .result_symbol_first(interpolate_symbol_first),
    .result_subcarrier(interpolate_subcarrier),
    .result_modulation(interpolate_modulation),
    .result_mu(interpolate_mu)
  );

  // COMBINING
  logic combine_valid;
  logic signed [33:0] combined_re;
  logic signed [33:0] combined_im;
  logic [32:0] power;
  logic combine_symbol_first;
  logic [4:0] combine_subcarrier;
  logic [1:0] combine_modulation;
  logic [2:0] combine_mu;

  uleq_lane_combine #(
    .LANE_CYCLES(LANE_CYCLES)
  ) u_combine (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .valid(interpolate_valid),
    .interpolated(interpolated),
    .whitened_sample(interpolate_sample),
    .symbol_first(interpolate_symbol_first),
    .subcarrier(interpolate_subcarrier),
    .modulation(interpolate_modulation),
    .mu(interpolate_mu),
    .result_valid(combine_valid),
    .combined_re(combined_re),
    .combined_im(combined_im),
    .power(power),
    .result_symbol_first(combine_symbol_first),
    .result_subcarrier(combine_subcarrier),
    .result_modulation(combine_modulation),
    .result_mu(combine_mu)
  );

  // NORMALIZATION
  logic read_valid;
  logic [4:0] read_index;
  logic read_symbol_first;
  logic [1:0] read_modulation;
  logic [2:0] read_mu;
  logic normalize_valid;
  complex16_t equalized;
  logic [15:0] gain;

  uleq_lane_normalize #(
    .LANE_CYCLES(LANE_CYCLES)
  ) u_normalize (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .valid(combine_valid),
    .combined_re(combined_re),
    .combined_im(combined_im),
    .power(power),
    .symbol_first(combine_symbol_first),
    .subcarrier(combine_subcarrier),
    .modulation(combine_modulation),
    .mu(combine_mu),
    .read_valid(read_valid),
    .read_index(read_index),
    .read_symbol_first(read_symbol_first),
    .read_modulation(read_modulation),
    .read_mu(read_mu),
    .result_valid(normalize_valid),
    .equalized(equalized),
    .gain(gain)
  );

  // CORRECTION AND TRACKING
  logic [4:0] tracking_read_index;
  complex16_t tracking_read_data;
  logic tracking_write_valid;
  logic [4:0] tracking_write_index;
  complex16_t tracking_write_data;
  logic complete;
  logic [15:0] complete_gain;
  complex16_t complete_value;

  uleq_lane_correct #(
    .LANE_CYCLES(LANE_CYCLES)
  ) u_correct (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .read_valid(read_valid),
    .read_index(read_index),
    .read_symbol_first(read_symbol_first),
    .read_modulation(read_modulation),
    .read_mu(read_mu),
    .tracking_read_index(tracking_read_index),
    .tracking_read_data(tracking_read_data),
    .valid(normalize_valid),
    .equalized(equalized),
    .gain(gain),
    .complete(complete),
    .complete_gain(complete_gain),
    .complete_value(complete_value),
    .tracking_write_valid(tracking_write_valid),
    .tracking_write_index(tracking_write_index),
    .tracking_write_data(tracking_write_data)
  );

  uleq_tracking_file u_tracking (
    .clk(clk),
    .test_enable(test_enable),
    .read_index(tracking_read_index),
    .read_data(tracking_read_data),
    .write_valid(tracking_write_valid),
    .write_index(tracking_write_index),
    .write_data(tracking_write_data)
  );

  // OUTPUT
  logic data_element;

  assign data_element = element_valid && element.phase == PHASE_DATA;

  uleq_output_fifo #(
    .DEPTH(FIFO_DEPTH),
    .MARGIN(ROOM_MARGIN)
  ) u_output_fifo (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .allocate(data_element),
    .allocate_tag(element.tag),
    .allocate_last(element.subband_last),
    .complete(complete),
    .complete_gain(complete_gain),
    .complete_value(complete_value),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .port_ready(port_ready),
    .room(lane_room)
  );

endmodule
