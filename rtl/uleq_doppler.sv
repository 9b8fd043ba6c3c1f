// Doppler model fit at slot end and interpolation weights at every subband start.
module uleq_doppler
  import uleq_pkg::*;
  import uleq_doppler_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic test_enable,

  // ELEMENT BUS AND CONFIGURATION
  // Only the carrier and the position flags of the element are read.
  /* verilator lint_off UNUSEDSIGNAL */
  input element_t element,
  /* verilator lint_on UNUSEDSIGNAL */
  input logic element_valid,
  input carrier_config_t shadow [CARRIERS],
  input logic [CARRIERS-1:0] model_clear,

  // LAG CORRELATION FROM THE FRONT END
  input logic signed [31:0] lag_re [CARRIERS],
  input logic signed [31:0] lag_im [CARRIERS],
  input logic [31:0] power [CARRIERS],
  input logic fit_request,
  input logic [2:0] fit_carrier,

  // WEIGHTS TO THE LANE
  input logic interp_subband_end,
  output logic weight_write,
  output logic [3:0] weight_symbol,
  output weight_pair_t weight,

  // MODEL STATE READBACK
  output logic [15:0] omega [CARRIERS],
  output logic signed [15:0] alpha [CARRIERS]
);

  // ELEMENT BUS EVENTS
  logic subband_start;
  logic subband_end;
  logic fit_trigger;

  assign subband_start = element_valid & (element.phase == PHASE_RS1) & element.symbol_first;
  assign subband_end = element_valid & (element.phase == PHASE_DATA) & element.subband_last;
  assign fit_trigger = element_valid & (element.phase == PHASE_RS2) & element.symbol_last
                       & element.short_subband;

  // LANE CLEARANCE
  // Subband ends accepted on the element bus that have not yet left the interpolation stage.
  logic [5:0] outstanding_q;
  logic lane_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding_q <= '0;
    end else if (subband_end & ~interp_subband_end) begin
      outstanding_q <= outstanding_q + 6'd1;
    end else if (~subband_end & interp_subband_end) begin
      outstanding_q <= outstanding_q - 6'd1;
    end
  end

  assign lane_clear = outstanding_q == '0;

  // REQUESTS
  logic fit_expected_q;         // last reference element of a subband 13 seen, its fit request not yet
  logic [2:0] expected_carrier_q;
  logic fit_dropped_q;          // state of the expected fit's carrier cleared before its request
  logic fit_drop;
  logic fit_pending_q;
  logic [2:0] fit_carrier_q;
  logic weights_pending_q;
  logic [2:0] weights_carrier_q;

  // JOB
  logic busy_q;
  logic job_fit_q;
  logic [2:0] job_carrier_q;
  logic cancel_q;               // state cleared while its fit ran
  logic fit_cleared;
  logic start_fit;
  logic start_weights;
  logic start;
  logic [2:0] start_carrier;
  logic abort;
  logic stall;
  logic advance;
  logic finish;

  // SEQUENCER OUTPUTS
  operation_t operation;
  multiply_control_t multiply_control;
  logic accumulate_load;
  result_control_t result_control;
  lookup_t lookup_request;
  lookup_t lookup_write;
  logic step_always;
  logic step_if_reference;
  logic correlation_advance;
  logic done;
  logic weights_ready;
  logic [3:0] weights_symbol;
  logic [3:0] rsqrt_shift;
  logic power_zero;
  logic [15:0] result_value;

  // ARBITRATION
  // One job at a time and none is preempted, except that a subband start abandons a running weight job:
  // its subband has then ended before any of its data, since a job ends well within the reference phase.
  // A weight job is not started in the cycle of a subband start, which would abandon it at once.
  // A waiting fit goes first, so that a weight job that follows it sees the fitted state. A fit of at most
  // 26 cycles ahead of a weight job of 243 keeps both within their deadlines.
  assign fit_cleared = model_clear[fit_carrier_q];
  assign start_fit = ~busy_q & fit_pending_q & ~fit_cleared;
  assign start_weights = ~busy_q & ~fit_pending_q & ~fit_expected_q & weights_pending_q & ~subband_start;
  assign start = start_fit | start_weights;
  assign start_carrier = start_fit ? fit_carrier_q : weights_carrier_q;
  assign abort = subband_start & busy_q & ~job_fit_q;

  // The engine stops with a symbol's last weight in its result stage until the lane is clear.
  assign stall = weights_ready & ~lane_clear;
  assign advance = busy_q & ~stall;
  assign finish = advance & done;

  // The fit request trails its subband's last reference element by the front end's latency. A subband
  // ended right there can be followed at once by another subband start, whose weight job must still wait
  // for the fit that the specification orders before it. A slot start that clears the carrier's state
  // in that gap, or in the request's own cycle, comes after the fit, so the fit is dropped.
  always_ff @(posedge clk) begin
    if (reset | fit_request) begin
      fit_expected_q <= 1'b0;
    end else if (fit_trigger) begin
      fit_expected_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      expected_carrier_q <= '0;
      fit_dropped_q <= 1'b0;
    end else if (fit_trigger) begin
      expected_carrier_q <= element.carrier;
      fit_dropped_q <= 1'b0;
    end else if (fit_expected_q & model_clear[expected_carrier_q]) begin
      fit_dropped_q <= 1'b1;
    end
  end

  assign fit_drop = fit_dropped_q | model_clear[fit_carrier];

  always_ff @(posedge clk) begin
    if (reset) begin
      fit_pending_q <= 1'b0;
      fit_carrier_q <= '0;
    end else if (fit_request) begin
      fit_pending_q <= ~fit_drop;
      fit_carrier_q <= fit_carrier;
    end else if (start_fit | fit_cleared) begin
      fit_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      weights_pending_q <= 1'b0;
      weights_carrier_q <= '0;
    end else if (subband_start) begin
      weights_pending_q <= 1'b1;
      weights_carrier_q <= element.carrier;
    end else if (start_weights) begin
      weights_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q <= 1'b0;
      job_fit_q <= 1'b0;
      job_carrier_q <= '0;
    end else if (start) begin
      busy_q <= 1'b1;
      job_fit_q <= start_fit;
      job_carrier_q <= start_carrier;
    end else if (finish | abort) begin
      busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | start) begin
      cancel_q <= 1'b0;
    end else if (busy_q & job_fit_q & model_clear[job_carrier_q]) begin
      cancel_q <= 1'b1;
    end
  end

  // WEIGHT WRITE
  always_ff @(posedge clk) begin
    if (reset) begin
      weight_write <= 1'b0;
      weight_symbol <= '0;
    end else begin
      weight_write <= busy_q & weights_ready & lane_clear & ~abort;
      weight_symbol <= weights_symbol;
    end
  end

  // FIT SNAPSHOT
  // The front end keeps a carrier's sums in place only while its fit request is high, so they are taken
  // then. No other request comes before this fit has ended.
  logic snapshot_clock;
  logic signed [31:0] snapshot_re_q;
  logic signed [31:0] snapshot_im_q;
  logic [31:0] snapshot_power_q;

  uleq_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(fit_request),
    .test_enable(test_enable),
    .gated_clock(snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot_re_q <= lag_re[fit_carrier];
    snapshot_im_q <= lag_im[fit_carrier];
    snapshot_power_q <= power[fit_carrier];
  end

  // CLOCK GATES
  logic engine_clock;
  logic state_clock;
  logic state_write;

  uleq_clock_gate u_engine_gate (
    .clk(clk),
    .enable(reset | start | advance),
    .test_enable(test_enable),
    .gated_clock(engine_clock)
  );

  assign state_write = advance & job_fit_q & ~cancel_q & ~model_clear[job_carrier_q] & result_control.valid
                       & ((result_control.destination == DEST_OMEGA)
                          | (result_control.destination == DEST_ALPHA));

  uleq_clock_gate u_state_gate (
    .clk(clk),
    .enable(reset | (|model_clear) | state_write),
    .test_enable(test_enable),
    .gated_clock(state_clock)
  );

  // MODEL STATE
  logic [CARRIERS-1:0] valid_q;

  always_ff @(posedge state_clock) begin
    for (int c = 0; c < CARRIERS; c++) begin
      if (reset | model_clear[c]) begin
        omega[c] <= '0;
        alpha[c] <= '0;
        valid_q[c] <= 1'b0;
      end else if (state_write & (job_carrier_q == 3'(c))) begin
        if (result_control.destination == DEST_OMEGA) begin
          omega[c] <= result_value;
        end else begin
          alpha[c] <= result_value;
          valid_q[c] <= 1'b1;
        end
      end
    end
  end

  // JOB PARAMETERS
  // A weight job that starts as its carrier's state is cleared takes the cleared state.
  logic start_clear;
  logic [15:0] start_omega;
  logic signed [15:0] start_alpha;
  logic start_valid;

  assign start_clear = model_clear[start_carrier];
  assign start_omega = start_clear ? '0 : omega[start_carrier];
  assign start_alpha = start_clear ? '0 : alpha[start_carrier];
  assign start_valid = ~start_clear & valid_q[start_carrier];

  // The configuration is selected whole before its fields are taken, which Icarus needs. Only rs1, rs2 and
  // sigma are read.
  /* verilator lint_off UNUSEDSIGNAL */
  carrier_config_t start_config;
  /* verilator lint_on UNUSEDSIGNAL */

  assign start_config = shadow[start_carrier];

  // ENGINE
  uleq_doppler_sequencer u_sequencer (
    .clk(engine_clock),
    .reset(reset),
    .start(start),
    .start_fit(start_fit),
    .rsqrt_shift(rsqrt_shift),
    .power_zero(power_zero),
    .operation(operation),
    .multiply_control(multiply_control),
    .accumulate_load(accumulate_load),
    .result_control(result_control),
    .lookup_request(lookup_request),
    .lookup_write(lookup_write),
    .step_always(step_always),
    .step_if_reference(step_if_reference),
    .correlation_advance(correlation_advance),
    .done(done),
    .weights_ready(weights_ready),
    .weights_symbol(weights_symbol)
  );

  uleq_doppler_datapath u_datapath (
    .clk(engine_clock),
    .running(busy_q),
    .start(start),
    .start_omega(start_omega),
    .start_alpha(start_alpha),
    .start_valid(start_valid),
    .start_rs1(start_config.rs1),
    .start_rs2(start_config.rs2),
    .start_sigma(start_config.regularization),
    .fit_lag_re(snapshot_re_q),
    .fit_lag_im(snapshot_im_q),
    .fit_power(snapshot_power_q),
    .operation(operation),
    .multiply_control(multiply_control),
    .accumulate_load(accumulate_load),
    .result_control(result_control),
    .lookup_request(lookup_request),
    .lookup_write(lookup_write),
    .step_always(step_always),
    .step_if_reference(step_if_reference),
    .correlation_advance(correlation_advance),
    .rsqrt_shift(rsqrt_shift),
    .power_zero(power_zero),
    .result_value(result_value),
    .weight(weight)
  );

  // DEADLINE CHECKS
  // A fit request follows reference symbol 2 of subband 13, so the next subband start comes at least
  // 1,872 data elements later. A fit still waiting or running at a subband start must therefore follow a
  // subband 13 ended early; otherwise the fit has missed its deadline.
  logic [10:0] data_since_fit_q;
  logic [8:0] weights_age_q;

  always_ff @(posedge clk) begin
    if (reset | fit_request) begin
      data_since_fit_q <= '0;
    end else if (element_valid & (element.phase == PHASE_DATA) & (data_since_fit_q != 11'd2047)) begin
      data_since_fit_q <= data_since_fit_q + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      weights_age_q <= '1;
    end else if (subband_start) begin
      weights_age_q <= 9'd1;
    end else if (weights_age_q != '1) begin
      weights_age_q <= weights_age_q + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (~reset) begin
      if (subband_start & (fit_pending_q | (busy_q & job_fit_q))) begin
        assert (data_since_fit_q < 11'd1872);
      end
      if (weight_write & (weight_symbol == 4'd11)) begin
        assert (weights_age_q <= 9'd312);
      end
      assert (~(fit_request & (fit_pending_q | (busy_q & job_fit_q))));
      assert (~(fit_request & ~fit_expected_q));
      assert (~(fit_request & (fit_carrier != expected_carrier_q)));
      assert (~(interp_subband_end & ~subband_end & (outstanding_q == '0)));
      assert (~(subband_end & ~interp_subband_end & (outstanding_q == '1)));
    end
  end

endmodule
