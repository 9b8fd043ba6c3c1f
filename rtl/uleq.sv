// Uplink equalizer with Doppler-spectrum tracking, top level.
module uleq #(
  parameter int LANE_CYCLES = 2
) (
  // CLOCKS AND RESETS
  input logic clk_core,
  input logic clk_cfg,
  input logic rst_core_n,
  input logic rst_cfg_n,

  // ELEMENT INPUT
  input logic [79:0] s_axis_tdata,
  input logic s_axis_tvalid,
  input logic s_axis_tlast,
  output logic s_axis_tready,

  // EQUALIZED OUTPUT
  output logic [63:0] m_axis_tdata,
  output logic m_axis_tvalid,
  output logic m_axis_tlast,
  input logic m_axis_tready,

  // REGISTER ACCESS
  input logic [11:0] s_axil_awaddr,
  input logic s_axil_awvalid,
  output logic s_axil_awready,
  input logic [31:0] s_axil_wdata,
  input logic [3:0] s_axil_wstrb,
  input logic s_axil_wvalid,
  output logic s_axil_wready,
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  input logic s_axil_bready,
  input logic [11:0] s_axil_araddr,
  input logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input logic s_axil_rready,

  // SCAN
  input logic scan_en,
  input logic scan_mode,
  // Read only once the flow has stitched the chains.
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  import uleq_pkg::*;

  // RESETS
  logic core_reset;
  logic core_ready;
  logic cfg_reset;
  logic cfg_reset_early;
  logic cfg_ready;

  // CONFIGURATION
  carrier_config_t bank_config [CARRIERS];
  logic [CARRIERS-1:0] apply_pending;
  logic [CARRIERS-1:0] apply_done;
  carrier_config_t shadow [CARRIERS];
  logic [CARRIERS-1:0] model_clear;
  logic lookup_start;
  logic [2:0] start_carrier;
  logic [2:0] lookup_carrier;
  logic lookup_enable;
  logic [1:0] lookup_modulation;
  logic [2:0] lookup_mu;
  logic lookup_first_slot;

  // STATUS AND COUNTERS
  logic position_lost;
  logic [31:0] elements_in;
  logic [31:0] elements_out;
  logic [31:0] elements_dropped;
  logic [31:0] framing_errors;

  // ELEMENT BUS
  element_t element;
  logic element_valid;
  logic lane_room;

  // ESTIMATE BUFFER
  logic est_write_valid;
  logic est_write_buffer;
  logic est_write_symbol;
  logic [7:0] est_write_address;
  sample_t est_write_data;
  logic est_read_valid;
  logic est_read_buffer;
  logic [7:0] est_read_address;
  sample_t est_read_data;
  logic lane_read_valid;
  logic lane_read_buffer;
  logic [7:0] lane_read_address;
  sample_t lane_read_rs1;
  sample_t lane_read_rs2;

  // COVARIANCE STORE
  logic cov_read_valid;
  logic [10:0] cov_read_index;
  covariance_t cov_read_data;
  logic cov_write_valid;
  logic [10:0] cov_write_index;
  covariance_t cov_write_data;
  logic wht_read_valid;
  logic [10:0] wht_read_index;
  covariance_t wht_read_data;

  // WHITENING
  logic pair0_valid;
  logic [2:0] pair0_carrier;
  covariance_t pair0_covariance;
  logic pair_start;
  logic [2:0] pair_start_carrier;
  logic [3:0] pair_start_subband;
  logic [3:0] pair_start_pair;
  logic pair_start_last;
  whitening_factor_t factor [2];

  // DOPPLER
  logic signed [31:0] lag_re [CARRIERS];
  logic signed [31:0] lag_im [CARRIERS];
  logic [31:0] power [CARRIERS];
  logic fit_request;
  logic [2:0] fit_carrier;
  logic interp_subband_end;
  logic weight_write;
  logic [3:0] weight_symbol;
  weight_pair_t weight;
  logic [15:0] omega [CARRIERS];
  logic signed [15:0] alpha [CARRIERS];

  // OUTPUT TRANSFERS
  logic output_transfer;

  // RESET SYNCHRONIZERS
  uleq_reset_sync u_reset_sync_core (
    .clk(clk_core),
    .reset_n(rst_core_n),
    .scan_mode(scan_mode),
    .reset(core_reset),
    .reset_early(),
    .ready(core_ready)
  );

  uleq_reset_sync u_reset_sync_cfg (
    .clk(clk_cfg),
    .reset_n(rst_cfg_n),
    .scan_mode(scan_mode),
    .reset(cfg_reset),
    .reset_early(cfg_reset_early),
    .ready(cfg_ready)
  );

  // REGISTER BANK
  uleq_register_bank #(
    .LANE_CYCLES(LANE_CYCLES)
  ) u_register_bank (
    .clk(clk_cfg),
    .reset(cfg_reset),
    .reset_early(cfg_reset_early),
    .port_ready(cfg_ready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .bank_config(bank_config),
    .apply_pending(apply_pending),
    .apply_done(apply_done),
    .shadow(shadow),
    .core_reset(core_reset),
    .position_lost(position_lost),
    .elements_in(elements_in),
    .elements_out(elements_out),
    .elements_dropped(elements_dropped),
    .framing_errors(framing_errors),
    .omega(omega),
    .alpha(alpha)
  );

  // CORE SHADOWS
  uleq_carrier_shadows u_shadows (
    .clk(clk_core),
    .reset(core_reset),
    .bank_config(bank_config),
    .apply_pending(apply_pending),
    .apply_done(apply_done),
    .lookup_start(lookup_start),
    .start_carrier(start_carrier),
    .lookup_carrier(lookup_carrier),
    .lookup_enable(lookup_enable),
    .lookup_modulation(lookup_modulation),
    .lookup_mu(lookup_mu),
    .lookup_first_slot(lookup_first_slot),
    .shadow(shadow),
    .model_clear(model_clear)
  );

  // INPUT STAGE
  uleq_input_stage #(
    .LANE_CYCLES(LANE_CYCLES)
  ) u_input (
    .clk(clk_core),
    .reset(core_reset),
    .port_ready(core_ready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .lane_room(lane_room),
    .lookup_start(lookup_start),
    .start_carrier(start_carrier),
    .lookup_carrier(lookup_carrier),
    .lookup_enable(lookup_enable),
    .lookup_modulation(lookup_modulation),
    .lookup_mu(lookup_mu),
    .lookup_first_slot(lookup_first_slot),
    .element(element),
    .element_valid(element_valid),
    .output_transfer(output_transfer),
    .position_lost(position_lost),
    .elements_in(elements_in),
    .elements_out(elements_out),
    .elements_dropped(elements_dropped),
    .framing_errors(framing_errors)
  );

  assign output_transfer = m_axis_tvalid & m_axis_tready;

  // REFERENCE FRONT END
  uleq_reference_frontend #(
    .LANE_CYCLES(LANE_CYCLES)
  ) u_frontend (
    .clk(clk_core),
    .reset(core_reset),
    .test_enable(scan_en),
    .element(element),
    .element_valid(element_valid),
    .shadow(shadow),
    .est_write_valid(est_write_valid),
    .est_write_buffer(est_write_buffer),
    .est_write_symbol(est_write_symbol),
    .est_write_address(est_write_address),
    .est_write_data(est_write_data),
    .est_read_valid(est_read_valid),
    .est_read_buffer(est_read_buffer),
    .est_read_address(est_read_address),
    .est_read_data(est_read_data),
    .cov_read_valid(cov_read_valid),
    .cov_read_index(cov_read_index),
    .cov_read_data(cov_read_data),
    .cov_write_valid(cov_write_valid),
    .cov_write_index(cov_write_index),
    .cov_write_data(cov_write_data),
    .pair0_valid(pair0_valid),
    .pair0_carrier(pair0_carrier),
    .pair0_covariance(pair0_covariance),
    .lag_re(lag_re),
    .lag_im(lag_im),
    .power(power),
    .fit_request(fit_request),
    .fit_carrier(fit_carrier)
  );

  // ESTIMATE BUFFER
  uleq_estimate_buffer u_estimates (
    .clk(clk_core),
    .reset(core_reset),
    .est_write_valid(est_write_valid),
    .est_write_buffer(est_write_buffer),
    .est_write_symbol(est_write_symbol),
    .est_write_address(est_write_address),
    .est_write_data(est_write_data),
    .est_read_valid(est_read_valid),
    .est_read_buffer(est_read_buffer),
    .est_read_address(est_read_address),
    .est_read_data(est_read_data),
    .lane_read_valid(lane_read_valid),
    .lane_read_buffer(lane_read_buffer),
    .lane_read_address(lane_read_address),
    .lane_read_rs1(lane_read_rs1),
    .lane_read_rs2(lane_read_rs2)
  );

  // COVARIANCE STORE
  uleq_covariance_store u_covariance (
    .clk(clk_core),
    .reset(core_reset),
    .cov_read_valid(cov_read_valid),
    .cov_read_index(cov_read_index),
    .cov_read_data(cov_read_data),
    .cov_write_valid(cov_write_valid),
    .cov_write_index(cov_write_index),
    .cov_write_data(cov_write_data),
    .wht_read_valid(wht_read_valid),
    .wht_read_index(wht_read_index),
    .wht_read_data(wht_read_data)
  );

  // WHITENING
  uleq_whitening u_whitening (
    .clk(clk_core),
    .reset(core_reset),
    .test_enable(scan_en),
    .pair0_valid(pair0_valid),
    .pair0_carrier(pair0_carrier),
    .pair0_covariance(pair0_covariance),
    .pair_start(pair_start),
    .pair_start_carrier(pair_start_carrier),
    .pair_start_subband(pair_start_subband),
    .pair_start_pair(pair_start_pair),
    .pair_start_last(pair_start_last),
    .shadow(shadow),
    .wht_read_valid(wht_read_valid),
    .wht_read_index(wht_read_index),
    .wht_read_data(wht_read_data),
    .factor(factor)
  );

  // DOPPLER
  uleq_doppler u_doppler (
    .clk(clk_core),
    .reset(core_reset),
    .test_enable(scan_en),
    .element(element),
    .element_valid(element_valid),
    .shadow(shadow),
    .model_clear(model_clear),
    .lag_re(lag_re),
    .lag_im(lag_im),
    .power(power),
    .fit_request(fit_request),
    .fit_carrier(fit_carrier),
    .interp_subband_end(interp_subband_end),
    .weight_write(weight_write),
    .weight_symbol(weight_symbol),
    .weight(weight),
    .omega(omega),
    .alpha(alpha)
  );

  // DATA LANE
  uleq_lane #(
    .LANE_CYCLES(LANE_CYCLES)
  ) u_lane (
    .clk(clk_core),
    .reset(core_reset),
    .test_enable(scan_en),
    .element(element),
    .element_valid(element_valid),
    .lane_read_valid(lane_read_valid),
    .lane_read_buffer(lane_read_buffer),
    .lane_read_address(lane_read_address),
    .lane_read_rs1(lane_read_rs1),
    .lane_read_rs2(lane_read_rs2),
    .factor(factor),
    .weight_write(weight_write),
    .weight_symbol(weight_symbol),
    .weight(weight),
    .pair_start(pair_start),
    .pair_start_carrier(pair_start_carrier),
    .pair_start_subband(pair_start_subband),
    .pair_start_pair(pair_start_pair),
    .pair_start_last(pair_start_last),
    .interp_subband_end(interp_subband_end),
    .lane_room(lane_room),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .port_ready(core_ready)
  );

  // SCAN OUTPUTS
  // Stitched by the flow after synthesis.
  assign scan_out = '0;

endmodule
