// Phase correction from the tracking file, decision, and the decision-directed update of the correction.
module uleq_lane_correct
  import uleq_pkg::*;
#(
  parameter int LANE_CYCLES = 1
) (
  input logic clk,
  input logic reset,
  input logic test_enable,

  // TRACKING READ
  input logic read_valid,
  input logic [4:0] read_index,
  input logic read_symbol_first,
  input logic [1:0] read_modulation,
  input logic [2:0] read_mu,
  output logic [4:0] tracking_read_index,
  input complex16_t tracking_read_data,

  // OPERANDS, ONE CYCLE AFTER THE READ
  input logic valid,
  input complex16_t equalized,
  input logic [15:0] gain,

  // OUTPUT ENTRY
  output logic complete,
  output logic [15:0] complete_gain,
  output complex16_t complete_value,

  // TRACKING WRITE
  output logic tracking_write_valid,
  output logic [4:0] tracking_write_index,
  output complex16_t tracking_write_data
);

  localparam int LATENCY = LANE_CYCLES + 2;

  // The loop runs from the read of c[j] to its update being readable: the correction rank, x c, the
  // decision rank, e conj(x) and the update rank.
  localparam int LOOP = 2 * LATENCY + 3;
  localparam int LOOP_LIMIT = 12;

  initial begin
    assert (LOOP <= LOOP_LIMIT)
    else $error("correction loop of %0d cycles exceeds %0d", LOOP, LOOP_LIMIT);
  end

  // LOOP POSITION
  // One bit and one index per cycle since the read, so every element in the loop has its exact distance.
  logic [LOOP:1] correct_valid_q;
  logic [4:0] correct_index_q [1:LOOP];

  always_ff @(posedge clk) begin
    if (reset) begin
      correct_valid_q <= '0;
    end else begin
      correct_valid_q <= {correct_valid_q[LOOP-1:1], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    correct_index_q[1] <= read_index;
    for (int distance = 2; distance <= LOOP; distance++) begin
      correct_index_q[distance] <= correct_index_q[distance-1];
    end
  end

  // CORRECTION RANK
  // Data symbol 0 of a pair starts from c = 1 in place of the stored entry.
  logic read_clock;
  complex16_t correct_correction_q;
  complex16_t correction;

  assign tracking_read_index = read_index;
  assign correction = read_symbol_first ? {16'sd0, 16'sd16384} : tracking_read_data;

  uleq_clock_gate u_gate_read (
    .clk(clk),
    .enable(read_valid),
    .test_enable(test_enable),
    .gated_clock(read_clock)
  );

  // Modulation and mu are taken at the read, together with the correction.
  logic [1:0] correct_read_modulation_q;
  logic [2:0] correct_read_mu_q;

  always_ff @(posedge read_clock) begin
    correct_correction_q <= correction;
    correct_read_modulation_q <= read_modulation;
    correct_read_mu_q <= read_mu;
  end

  // X' = SAT(RND(X C, 14))
  logic clock_partial;
  logic clock_product;
  logic clock_hold;
  logic clock_sum;
  logic select_imaginary_operand;
  logic corrected_enable;
  logic signed [15:0] corrected_re;
  logic signed [15:0] corrected_im;

  uleq_product_control #(
    .LANE_CYCLES(LANE_CYCLES)
  ) u_control_correct (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .valid(valid),
    .clock_partial(clock_partial),
    .clock_product(clock_product),
    .clock_hold(clock_hold),
    .clock_sum(clock_sum),
    .select_imaginary_operand(select_imaginary_operand),
    .sum_enable(corrected_enable),
    .result_valid(complete)
  );

  uleq_complex_multiplier #(
    .LANE_CYCLES(LANE_CYCLES),
    .TERMS(1),
    .SHIFT(14),
    .RESULT_WIDTH(16)
  ) u_correct (
    .clock_partial(clock_partial),
    .clock_product(clock_product),
    .clock_hold(clock_hold),
    .clock_sum(clock_sum),
    .select_imaginary_operand(select_imaginary_operand),
    .a_re(equalized.re),
    .a_im(equalized.im),
    .b_re(correct_correction_q.re),
    .b_im(correct_correction_q.im),
    .result_re(corrected_re),
    .result_im(corrected_im)
  );

  // SIDE RANKS OF THE CORRECTION
  logic [2:0] correct_clock;

  assign correct_clock = {clock_sum, clock_product, clock_partial};

  for (genvar rank = 0; rank < 3; rank++) begin : correct_g
    complex16_t correct_equalized_q;
    complex16_t correct_saved_q;
    logic [15:0] correct_gain_q;
    logic [1:0] correct_modulation_q;
    logic [2:0] correct_mu_q;

    if (rank == 0) begin : first_g
      always_ff @(posedge correct_clock[rank]) begin
        correct_equalized_q <= equalized;
        correct_saved_q <= correct_correction_q;
        correct_gain_q <= gain;
        correct_modulation_q <= correct_read_modulation_q;
        correct_mu_q <= correct_read_mu_q;
      end
    end else begin : next_g
      always_ff @(posedge correct_clock[rank]) begin
        correct_equalized_q <= correct_g[rank-1].correct_equalized_q;
        correct_saved_q <= correct_g[rank-1].correct_saved_q;
        correct_gain_q <= correct_g[rank-1].correct_gain_q;
        correct_modulation_q <= correct_g[rank-1].correct_modulation_q;
        correct_mu_q <= correct_g[rank-1].correct_mu_q;
      end
    end
  end

  assign complete_gain = correct_g[2].correct_gain_q;
  assign complete_value = {corrected_im, corrected_re};

  // DECISION RANK
  // e = sat(slice(x') - x') for both parts.
  logic decision_clock;
  logic signed [15:0] error_re;
  logic signed [15:0] error_im;
  complex16_t correct_error_q;
  complex16_t correct_decided_equalized_q;
  complex16_t correct_decided_saved_q;
  logic [7:0] correct_decided_shift_q;

  uleq_slicer u_slicer_re (
    .modulation(correct_g[2].correct_modulation_q),
    .value(corrected_re),
    .error(error_re)
  );

  uleq_slicer u_slicer_im (
    .modulation(correct_g[2].correct_modulation_q),
    .value(corrected_im),
    .error(error_im)
  );

  uleq_clock_gate u_gate_decision (
    .clk(clk),
    .enable(complete),
    .test_enable(test_enable),
    .gated_clock(decision_clock)
  );

  always_ff @(posedge decision_clock) begin
    correct_error_q <= {error_im, error_re};
    correct_decided_equalized_q <= correct_g[2].correct_equalized_q;
    correct_decided_saved_q <= correct_g[2].correct_saved_q;
    correct_decided_shift_q <= 8'b1 << correct_g[2].correct_mu_q;
  end

  // E CONJ(X)
  logic step_partial;
  logic step_product;
  logic step_hold;
  logic step_sum;
  logic step_select_operand;
  logic step_enable;
  logic step_valid;
  logic signed [33:0] step_re;
  logic signed [33:0] step_im;

  uleq_product_control #(
    .LANE_CYCLES(LANE_CYCLES)
  ) u_control_step (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .valid(correct_valid_q[LATENCY+2]),
    .clock_partial(step_partial),
    .clock_product(step_product),
    .clock_hold(step_hold),
    .clock_sum(step_sum),
    .select_imaginary_operand(step_select_operand),
    .sum_enable(step_enable),
    .result_valid(step_valid)
  );

  uleq_complex_multiplier #(
    .LANE_CYCLES(LANE_CYCLES),
    .TERMS(1),
    .CONJUGATE_0(1'b1)
  ) u_step (
    .clock_partial(step_partial),
    .clock_product(step_product),
    .clock_hold(step_hold),
    .clock_sum(step_sum),
    .select_imaginary_operand(step_select_operand),
    .a_re(correct_error_q.re),
    .a_im(correct_error_q.im),
    .b_re(correct_decided_equalized_q.re),
    .b_im(correct_decided_equalized_q.im),
    .result_re(step_re),
    .result_im(step_im)
  );

  // SIDE RANKS OF THE STEP
  logic [2:0] step_clock;

  assign step_clock = {step_sum, step_product, step_partial};

  for (genvar rank = 0; rank < 3; rank++) begin : step_g
    complex16_t correct_step_saved_q;
    logic [7:0] correct_step_shift_q;   // mu, one-hot

    if (rank == 0) begin : first_g
      always_ff @(posedge step_clock[rank]) begin
        correct_step_saved_q <= correct_decided_saved_q;
        correct_step_shift_q <= correct_decided_shift_q;
      end
    end else begin : next_g
      always_ff @(posedge step_clock[rank]) begin
        correct_step_saved_q <= step_g[rank-1].correct_step_saved_q;
        correct_step_shift_q <= step_g[rank-1].correct_step_shift_q;
      end
    end
  end

  // UPDATE RANK
  // c = sat(c + rnd(e conj(x), 14 + mu)). rnd(v, s) is (v >>> s) plus bit s-1 of v, and that bit enters
  // the adder as its carry. mu arrives one-hot, so the shift is one AND-OR level.
  function automatic logic signed [15:0] update(logic signed [15:0] saved, logic signed [33:0] step,
                                                logic [7:0] shift);
    logic [19:0] shifted;
    logic round;
    logic signed [21:0] sum;
    logic [5:0] high;
    shifted = '0;
    round = 1'b0;
    for (int mu = 0; mu < 8; mu++) begin
      shifted = shifted | ({20{shift[mu]}} & 20'(step >>> (14 + mu)));
      round = round | (shift[mu] & step[13 + mu]);
    end
    sum = {21'(saved), 1'b1} + {21'(signed'(shifted)), round};
    high = sum[21:16];
    if (high == '0 || high == '1) begin
      return sum[16:1];
    end
    return {sum[21], {15{~sum[21]}}};
  endfunction

  logic update_clock;
  complex16_t correct_update_q;

  uleq_clock_gate u_gate_update (
    .clk(clk),
    .enable(step_valid),
    .test_enable(test_enable),
    .gated_clock(update_clock)
  );

  always_ff @(posedge update_clock) begin
    correct_update_q.re <= update(step_g[2].correct_step_saved_q.re, step_re, step_g[2].correct_step_shift_q);
    correct_update_q.im <= update(step_g[2].correct_step_saved_q.im, step_im, step_g[2].correct_step_shift_q);
  end

  assign tracking_write_valid = correct_valid_q[LOOP];
  assign tracking_write_index = correct_index_q[LOOP];
  assign tracking_write_data = correct_update_q;

  // CHECKS
  // A read that uses the stored entry must find no earlier update of that entry still in the loop. The
  // update written in the same cycle is forwarded.
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int distance = 1; distance < LOOP; distance++) begin
        assert (!(read_valid && !read_symbol_first && correct_valid_q[distance]
                  && correct_index_q[distance] == read_index))
        else $error("correction loop: entry %0d read %0d cycles after its pending update was read, loop %0d",
                    read_index, distance, LOOP);
      end
      assert (correct_valid_q[LOOP-1] == step_valid)
      else $error("correction loop: update rank out of step with the loop position");
    end
  end

endmodule
