// Step counter and fixed schedule of the Doppler unit's fit and weight jobs.
module uleq_doppler_sequencer
  import uleq_doppler_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic start,
  input logic start_fit,
  input logic [3:0] rsqrt_shift,
  input logic power_zero,

  // DATAPATH CONTROL
  output operation_t operation,
  output multiply_control_t multiply_control,
  output logic accumulate_load,
  output result_control_t result_control,
  output lookup_t lookup_request,
  output lookup_t lookup_write,
  output logic step_always,
  output logic step_if_reference,
  output logic correlation_advance,

  // JOB CONTROL
  output logic done,
  output logic weights_ready,
  output logic [3:0] weights_symbol
);

  localparam logic [3:0] PROLOGUE = 4'd15;
  localparam logic [3:0] LAST_PERIOD = 4'd12;
  localparam logic [4:0] PERIOD_END = 5'd17;
  localparam logic NEW_SUM = 1'b1;
  localparam logic ADD = 1'b0;

  // STEP COUNTERS
  // A fit counts slots only. A weight job runs a prologue and then periods of 18 slots: in period n the
  // weights of data symbol n - 1 are finished, the numerators of symbol n are summed and the tables and
  // correlation of symbol n + 1 are read.
  logic fit_q;
  logic [4:0] slot_q;
  logic [3:0] period_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      fit_q <= 1'b0;
      slot_q <= '0;
      period_q <= PROLOGUE;
    end else if (start) begin
      fit_q <= start_fit;
      slot_q <= '0;
      period_q <= PROLOGUE;
    end else if (~fit_q & (slot_q == PERIOD_END)) begin
      slot_q <= '0;
      period_q <= period_q + 4'd1;
    end else begin
      slot_q <= slot_q + 5'd1;
    end
  end

  // Products are decoded one slot before they issue, and a job ends in the slot that writes its last
  // result: the alpha state at slot 24, the last weights at slot 7 of the last period.
  assign done = fit_q ? (((slot_q == 5'd1) & power_zero) | (slot_q == 5'd24))
                      : ((period_q == LAST_PERIOD) & (slot_q == 5'd7));

  // DECODE HELPERS
  function automatic operation_t product(logic load, operand_a_t a, operand_b_t b, shift_t shift);
    operation_t result;
    result = '0;
    result.valid = 1'b1;
    result.load = load;
    result.a = a;
    result.b = b;
    result.shift = shift;
    return result;
  endfunction

  function automatic lookup_t lookup(lookup_kind_t kind, phase_select_t phase,
                                     table_destination_t destination);
    lookup_t result;
    result.valid = 1'b1;
    result.kind = kind;
    result.phase = phase;
    result.destination = destination;
    return result;
  endfunction

  // FIT SCHEDULE
  operation_t fit_operation;
  lookup_t fit_lookup;
  logic fit_correlation_advance;

  always_comb begin
    fit_operation = '0;
    fit_lookup = '0;
    fit_correlation_advance = 1'b0;
    case (slot_q)
      5'd1: begin
        fit_operation = product(NEW_SUM, A_RSQRT, B_RSQRT, SHIFT_16);
        fit_operation.destination = DEST_T2;
      end

      // rho
      5'd5: fit_operation = product(NEW_SUM, A_CORRELATION_LOW, B_T2, SHIFT_RHO);
      5'd6: begin
        fit_operation = product(ADD, A_CORRELATION_HIGH, B_T2, SHIFT_RHO);
        fit_operation.high = 1'b1;
        fit_operation.mode = MODE_CLAMP;
        fit_operation.destination = DEST_C;
        fit_correlation_advance = 1'b1;
      end
      5'd7: fit_operation = product(NEW_SUM, A_CORRELATION_LOW, B_T2, SHIFT_RHO);
      5'd8: begin
        fit_operation = product(ADD, A_CORRELATION_HIGH, B_T2, SHIFT_RHO);
        fit_operation.high = 1'b1;
        fit_operation.mode = MODE_SAT;
        fit_operation.destination = DEST_RD_IM;
      end

      // 2^30 - c^2 and theta
      5'd10: begin
        fit_operation = product(NEW_SUM, A_RD_RE, B_R1_RE, SHIFT_0);
        fit_operation.negate = 1'b1;
        fit_operation.bias30 = 1'b1;
        fit_operation.destination = DEST_RSQRT;
        fit_lookup = lookup(LOOKUP_ARCCOS, PHASE_SELECT_1, TABLE_TO_SINE);
      end

      // omega_m and alpha_m
      // The lookup takes two cycles, so T and k of the slot 10 input are read from slot 16 on.
      5'd12: begin
        fit_operation = product(NEW_SUM, A_LAG_RECIPROCAL, B_SINE, SHIFT_16);
        fit_operation.destination = DEST_N1_RE;
      end
      5'd16: begin
        fit_operation = product(NEW_SUM, A_RD_IM, B_RSQRT, SHIFT_ALPHA);
        fit_operation.mode = MODE_CLAMP;
        fit_operation.destination = DEST_N1_IM;
      end

      // Filter as rnd(3 x + x_m, 2), or rnd(4 x_m, 2) with no valid state.
      // The alpha sum starts with the old state, since alpha_m can be read only from slot 20 on.
      5'd17: begin
        fit_operation = product(NEW_SUM, A_N1_RE, B_COEFFICIENT, SHIFT_2);
        fit_operation.coefficient = COEFFICIENT_NEW;
      end
      5'd18: begin
        fit_operation = product(ADD, A_OMEGA, B_COEFFICIENT, SHIFT_2);
        fit_operation.coefficient = COEFFICIENT_OLD;
        fit_operation.destination = DEST_OMEGA;
      end
      5'd19: begin
        fit_operation = product(NEW_SUM, A_ALPHA, B_COEFFICIENT, SHIFT_2);
        fit_operation.coefficient = COEFFICIENT_OLD;
      end
      5'd20: begin
        fit_operation = product(ADD, A_N1_IM, B_COEFFICIENT, SHIFT_2);
        fit_operation.coefficient = COEFFICIENT_NEW;
        fit_operation.destination = DEST_ALPHA;
      end
      default: ;
    endcase
  end

  // WEIGHT PROLOGUE
  operation_t prologue_operation;
  lookup_t prologue_lookup;
  logic prologue_step;

  always_comb begin
    prologue_operation = '0;
    prologue_lookup = '0;
    prologue_step = 1'b0;
    case (slot_q)
      5'd0: begin
        prologue_operation = product(NEW_SUM, A_OMEGA, B_COEFFICIENT, SHIFT_0);
        prologue_operation.coefficient = COEFFICIENT_MINUS_RS2;
        prologue_operation.destination = DEST_PHASE2;
      end
      5'd1: begin
        prologue_operation = product(NEW_SUM, A_OMEGA, B_COEFFICIENT, SHIFT_0);
        prologue_operation.coefficient = COEFFICIENT_MINUS_RS1;
        prologue_operation.destination = DEST_PHASE1;
      end
      5'd2: begin
        prologue_operation = product(NEW_SUM, A_OMEGA, B_COEFFICIENT, SHIFT_0);
        prologue_operation.coefficient = COEFFICIENT_LAG;
        prologue_operation.destination = DEST_PHASE_LAG;
      end

      // Move s from 0 to the first data symbol.
      5'd5: prologue_step = 1'b1;
      5'd6: begin
        prologue_step = 1'b1;
        prologue_lookup = lookup(LOOKUP_SINE, PHASE_SELECT_LAG, TABLE_TO_SINE);
      end

      // R(D)
      5'd7: prologue_lookup = lookup(LOOKUP_COSINE, PHASE_SELECT_LAG, TABLE_TO_RD_RE);
      5'd8: begin
        prologue_operation = product(NEW_SUM, A_ALPHA, B_SINE, SHIFT_15);
        prologue_operation.mode = MODE_SAT;
        prologue_operation.destination = DEST_RD_IM;
      end

      // det; T2 and R1_RE hold 2 opl and RD_RE, R2_IM holds RD_IM
      5'd10: prologue_operation = product(NEW_SUM, A_TWO_OPL, B_T2, SHIFT_0);
      5'd11: begin
        prologue_operation = product(ADD, A_RD_RE, B_R1_RE, SHIFT_0);
        prologue_operation.negate = 1'b1;
      end
      5'd12: begin
        prologue_operation = product(ADD, A_RD_IM, B_R2_IM, SHIFT_0);
        prologue_operation.negate = 1'b1;
        prologue_operation.mode = MODE_MAX1;
        prologue_operation.destination = DEST_RSQRT;
      end
      default: ;
    endcase
  end

  // WEIGHT PERIOD
  operation_t period_operation;
  logic period_step_always;
  logic period_step_if_reference;
  logic weights_period;
  logic numerators_period;

  assign weights_period = period_q != 4'd0;
  assign numerators_period = period_q != LAST_PERIOD;

  always_comb begin
    period_operation = '0;
    period_step_always = 1'b0;
    period_step_if_reference = 1'b0;
    case (slot_q)
      // weights of symbol n - 1, or T2 in period 0
      5'd0: begin
        period_step_always = 1'b1;
        if (weights_period) begin
          period_operation = product(NEW_SUM, A_N1_RE, B_T2, SHIFT_WEIGHT);
          period_operation.mode = MODE_SAT;
          period_operation.destination = DEST_W1_RE;
        end else begin
          period_operation = product(NEW_SUM, A_RSQRT, B_RSQRT, SHIFT_16);
          period_operation.destination = DEST_T2;
        end
      end
      5'd1: begin
        period_step_if_reference = 1'b1;
        if (weights_period) begin
          period_operation = product(NEW_SUM, A_N1_IM, B_T2, SHIFT_WEIGHT);
          period_operation.mode = MODE_SAT;
          period_operation.destination = DEST_W1_IM;
        end
      end
      5'd2: begin
        period_step_if_reference = 1'b1;
        if (weights_period) begin
          period_operation = product(NEW_SUM, A_N2_RE, B_T2, SHIFT_WEIGHT);
          period_operation.mode = MODE_SAT;
          period_operation.destination = DEST_W2_RE;
        end
      end
      5'd3: begin
        if (weights_period) begin
          period_operation = product(NEW_SUM, A_N2_IM, B_T2, SHIFT_WEIGHT);
          period_operation.mode = MODE_SAT;
          period_operation.destination = DEST_W2_IM;
        end
      end

      // N1 = 2 opl R1 - R2 R(D)
      5'd4: period_operation = product(NEW_SUM, A_TWO_OPL, B_R1_RE, SHIFT_15);
      5'd5: begin
        period_operation = product(ADD, A_RD_RE, B_R2_RE, SHIFT_15);
        period_operation.negate = 1'b1;
      end
      5'd6: begin
        period_operation = product(ADD, A_RD_IM, B_R2_IM, SHIFT_15);
        period_operation.destination = DEST_N1_RE;
      end
      5'd7: period_operation = product(NEW_SUM, A_TWO_OPL, B_R1_IM, SHIFT_15);
      5'd8: begin
        period_operation = product(ADD, A_RD_IM, B_R2_RE, SHIFT_15);
        period_operation.negate = 1'b1;
      end
      5'd9: begin
        period_operation = product(ADD, A_RD_RE, B_R2_IM, SHIFT_15);
        period_operation.negate = 1'b1;
        period_operation.destination = DEST_N1_IM;
      end

      // N2 = 2 opl R2 - R1 conj(R(D))
      5'd10: period_operation = product(NEW_SUM, A_TWO_OPL, B_R2_RE, SHIFT_15);
      5'd11: begin
        period_operation = product(ADD, A_RD_RE, B_R1_RE, SHIFT_15);
        period_operation.negate = 1'b1;
      end
      5'd12: begin
        period_operation = product(ADD, A_RD_IM, B_R1_IM, SHIFT_15);
        period_operation.negate = 1'b1;
        period_operation.destination = DEST_N2_RE;
      end
      5'd13: period_operation = product(NEW_SUM, A_TWO_OPL, B_R2_IM, SHIFT_15);
      5'd14: begin
        period_operation = product(ADD, A_RD_RE, B_R1_IM, SHIFT_15);
        period_operation.negate = 1'b1;
      end
      5'd15: begin
        period_operation = product(ADD, A_RD_IM, B_R1_RE, SHIFT_15);
        period_operation.destination = DEST_N2_IM;
      end
      default: ;
    endcase
    if ((slot_q >= 5'd4) & ~numerators_period) begin
      period_operation = '0;
    end
  end

  // PERIOD TAIL
  // The last four slots of the prologue and of every period read the tables and form R1_IM and R2_IM for
  // the next symbol. R1_RE and R2_RE are replaced only after their last use at slots 15 and 10.
  operation_t tail_operation;
  lookup_t tail_lookup;

  always_comb begin
    tail_operation = '0;
    tail_lookup = '0;
    case (slot_q)
      5'd14: tail_lookup = lookup(LOOKUP_SINE, PHASE_SELECT_1, TABLE_TO_SINE);
      5'd15: tail_lookup = lookup(LOOKUP_SINE, PHASE_SELECT_2, TABLE_TO_SINE);
      5'd16: begin
        tail_lookup = lookup(LOOKUP_COSINE, PHASE_SELECT_1, TABLE_TO_R1_RE);
        tail_operation = product(NEW_SUM, A_ALPHA, B_SINE, SHIFT_15);
        tail_operation.mode = MODE_SAT;
        tail_operation.destination = DEST_R1_IM;
      end
      5'd17: begin
        tail_lookup = lookup(LOOKUP_COSINE, PHASE_SELECT_2, TABLE_TO_R2_RE);
        tail_operation = product(NEW_SUM, A_ALPHA, B_SINE, SHIFT_15);
        tail_operation.mode = MODE_SAT;
        tail_operation.destination = DEST_R2_IM;
      end
      default: ;
    endcase
  end

  // SELECTION
  operation_t operation_next;
  lookup_t lookup_next;
  logic step_always_next;
  logic step_if_reference_next;
  logic correlation_advance_next;
  logic tail_products;
  logic tail_lookups;

  assign tail_products = slot_q >= 5'd16;
  assign tail_lookups = slot_q >= 5'd14;

  always_comb begin
    operation_next = '0;
    lookup_next = '0;
    step_always_next = 1'b0;
    step_if_reference_next = 1'b0;
    correlation_advance_next = 1'b0;
    if (fit_q) begin
      operation_next = fit_operation;
      lookup_next = fit_lookup;
      correlation_advance_next = fit_correlation_advance;
    end else if (period_q == PROLOGUE) begin
      operation_next = tail_products ? tail_operation : prologue_operation;
      lookup_next = tail_lookups ? tail_lookup : prologue_lookup;
      step_if_reference_next = prologue_step;
    end else begin
      operation_next = tail_products ? tail_operation : period_operation;
      lookup_next = tail_lookup;
      step_always_next = period_step_always;
      step_if_reference_next = period_step_if_reference;
    end
  end

  // ISSUE REGISTER
  always_ff @(posedge clk) begin
    if (reset | start) begin
      operation <= '0;
      lookup_request <= '0;
      step_always <= 1'b0;
      step_if_reference <= 1'b0;
      correlation_advance <= 1'b0;
    end else begin
      operation <= operation_next;
      lookup_request <= lookup_next;
      step_always <= step_always_next;
      step_if_reference <= step_if_reference_next;
      correlation_advance <= correlation_advance_next;
    end
  end

  // SHIFT AMOUNT
  logic [4:0] amount;

  always_comb begin
    case (operation.shift)
      SHIFT_2: amount = 5'd2;
      SHIFT_15: amount = 5'd15;
      SHIFT_16: amount = 5'd16;
      SHIFT_RHO: amount = 5'd31 - {rsqrt_shift, 1'b0};
      SHIFT_ALPHA: amount = 5'd16 - {1'b0, rsqrt_shift};
      SHIFT_WEIGHT: amount = 5'd17 - {rsqrt_shift, 1'b0};
      default: amount = 5'd0;
    endcase
  end

  // CONTROL PIPELINE
  // Operands are registered in the issue cycle, the multiplier adds one stage and the accumulator one,
  // so a sum is in the result stage three cycles after its last product was issued.
  result_control_t multiply_result_q;
  result_control_t accumulate_result_q;

  always_ff @(posedge clk) begin
    if (reset | start) begin
      multiply_control <= '0;
      multiply_result_q <= '0;
      accumulate_load <= 1'b0;
      accumulate_result_q <= '0;
      result_control <= '0;
      lookup_write <= '0;
    end else begin
      multiply_control.load <= operation.load;
      multiply_control.high <= operation.high;
      multiply_control.bias30 <= operation.bias30;
      multiply_control.amount <= amount;
      multiply_result_q.valid <= operation.valid;
      multiply_result_q.amount <= amount;
      multiply_result_q.mode <= operation.mode;
      multiply_result_q.destination <= operation.destination;
      accumulate_load <= multiply_control.load;
      accumulate_result_q <= multiply_result_q;
      result_control <= accumulate_result_q;
      lookup_write <= lookup_request;
    end
  end

  assign weights_ready = result_control.valid & (result_control.destination == DEST_W2_IM);
  assign weights_symbol = period_q - 4'd1;

  // CHECKS
  // The weight shift stays positive for every state that a fit can leave (alpha within 32767, so the
  // determinant is at least 22,524). A product weighted by 2^16 never starts a sum, whose bias would
  // then be weighted too.
  always_ff @(posedge clk) begin
    if (~reset & operation.valid) begin
      if (operation.shift == SHIFT_WEIGHT) begin
        assert (rsqrt_shift <= 4'd8);
      end
      assert (~(operation.load & operation.high));
    end
  end

endmodule
