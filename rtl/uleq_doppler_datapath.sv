// Multiply-accumulate datapath, tables and work registers of the Doppler unit.
module uleq_doppler_datapath
  import uleq_pkg::*;
  import uleq_tables_pkg::*;
  import uleq_doppler_pkg::*;
(
  input logic clk,
  input logic running,
  input logic start,

  // JOB PARAMETERS
  input logic [15:0] start_omega,
  input logic signed [15:0] start_alpha,
  input logic start_valid,
  input logic [3:0] start_rs1,
  input logic [3:0] start_rs2,
  input logic [13:0] start_sigma,
  input logic signed [31:0] fit_lag_re,
  input logic signed [31:0] fit_lag_im,
  input logic [31:0] fit_power,

  // SEQUENCER
  // The operation's result fields and the lookups' other fields are used by the sequencer's own stages.
  /* verilator lint_off UNUSEDSIGNAL */
  input operation_t operation,
  input multiply_control_t multiply_control,
  input logic accumulate_load,
  input result_control_t result_control,
  input lookup_t lookup_request,
  input lookup_t lookup_write,
  /* verilator lint_on UNUSEDSIGNAL */
  input logic step_always,
  input logic step_if_reference,
  input logic correlation_advance,
  output logic [3:0] rsqrt_shift,
  output logic power_zero,

  // RESULTS
  output logic [15:0] result_value,
  output weight_pair_t weight
);

  // JOB REGISTERS
  logic [15:0] omega_q;
  logic signed [15:0] alpha_q;
  logic valid_q;
  logic [3:0] rs1_q;
  logic [3:0] rs2_q;
  logic [13:0] sigma_q;
  logic imaginary_q;            // the fit's products have moved on to lag_im
  logic [31:0] rsqrt_input_q;

  // WORK REGISTERS
  // RD_RE, R1_RE, R2_RE and SINE hold a table magnitude with its sign apart, which the multiplier folds
  // into its own negation.
  logic [15:0] t2_q;
  logic [15:0] rd_re_q;
  logic rd_re_negative_q;
  logic [15:0] rd_im_q;
  logic [15:0] r1_re_q;
  logic r1_re_negative_q;
  logic [15:0] r1_im_q;
  logic [15:0] r2_re_q;
  logic r2_re_negative_q;
  logic [15:0] r2_im_q;
  logic [15:0] sine_q;
  logic sine_negative_q;
  logic [17:0] n1_re_q;
  logic [17:0] n1_im_q;
  logic [17:0] n2_re_q;
  logic [17:0] n2_im_q;
  logic [15:0] phase1_q;        // omega * (s - rs1)
  logic [15:0] phase2_q;        // omega * (s - rs2)
  logic [15:5] phase_lag_q;     // omega * (rs2 - rs1), as far as the tables read it
  logic [3:0] symbol_q;         // s

  // JOB START
  always_ff @(posedge clk) begin
    if (start) begin
      omega_q <= start_omega;
      alpha_q <= start_alpha;
      valid_q <= start_valid;
      rs1_q <= start_rs1;
      rs2_q <= start_rs2;
      sigma_q <= start_sigma;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      imaginary_q <= 1'b0;
    end else if (running & correlation_advance) begin
      imaginary_q <= 1'b1;
    end
  end

  // RECIPROCAL SQUARE ROOT
  logic [15:0] rsqrt_value;

  uleq_rsqrt_lookup #(
    .STAGES(2)
  ) u_rsqrt (
    .clk(clk),
    .x(rsqrt_input_q),
    .table_value(rsqrt_value),
    .shift(rsqrt_shift)
  );

  assign power_zero = rsqrt_input_q == '0;

  // OPERAND A
  logic [17:0] operand_a;
  logic a_negative;
  logic [31:0] correlation;
  logic [16:0] lag_reciprocal;

  assign correlation = imaginary_q ? fit_lag_im : fit_lag_re;
  assign lag_reciprocal = lag_table(rs2_q - rs1_q);

  // Codes beyond the enumeration select zero.
  always_comb begin
    operand_a = '0;
    a_negative = 1'b0;
    /* verilator lint_off CASEINCOMPLETE */
    case (operation.a)
      A_RSQRT: operand_a = {2'b00, rsqrt_value};
      A_CORRELATION_LOW: operand_a = {2'b00, correlation[15:0]};
      A_CORRELATION_HIGH: operand_a = {{2{correlation[31]}}, correlation[31:16]};
      A_LAG_RECIPROCAL: operand_a = {1'b0, lag_reciprocal};
      A_OMEGA: operand_a = {2'b00, omega_q};
      A_ALPHA: operand_a = {{2{alpha_q[15]}}, alpha_q};
      A_TWO_OPL: operand_a = {2'b00, 1'b1, sigma_q, 1'b0};
      A_RD_RE: begin
        operand_a = {{2{rd_re_q[15]}}, rd_re_q};
        a_negative = rd_re_negative_q;
      end
      A_RD_IM: operand_a = {{2{rd_im_q[15]}}, rd_im_q};
      A_N1_RE: operand_a = n1_re_q;
      A_N1_IM: operand_a = n1_im_q;
      A_N2_RE: operand_a = n2_re_q;
      A_N2_IM: operand_a = n2_im_q;
    endcase
    /* verilator lint_on CASEINCOMPLETE */
  end

  // OPERAND B
  logic [16:0] operand_b;
  logic b_negative;
  logic [16:0] coefficient;

  always_comb begin
    coefficient = '0;
    /* verilator lint_off CASEINCOMPLETE */
    case (operation.coefficient)
      COEFFICIENT_MINUS_RS1: coefficient = -{13'd0, rs1_q};
      COEFFICIENT_MINUS_RS2: coefficient = -{13'd0, rs2_q};
      COEFFICIENT_LAG: coefficient = {13'd0, rs2_q - rs1_q};
      COEFFICIENT_NEW: coefficient = valid_q ? 17'd1 : 17'd4;
      COEFFICIENT_OLD: coefficient = valid_q ? 17'd3 : 17'd0;
    endcase
    /* verilator lint_on CASEINCOMPLETE */
  end

  always_comb begin
    operand_b = '0;
    b_negative = 1'b0;
    case (operation.b)
      B_RSQRT: operand_b = {1'b0, rsqrt_value};
      B_T2: operand_b = {1'b0, t2_q};
      B_R1_RE: begin
        operand_b = {r1_re_q[15], r1_re_q};
        b_negative = r1_re_negative_q;
      end
      B_R1_IM: operand_b = {r1_im_q[15], r1_im_q};
      B_R2_RE: begin
        operand_b = {r2_re_q[15], r2_re_q};
        b_negative = r2_re_negative_q;
      end
      B_R2_IM: operand_b = {r2_im_q[15], r2_im_q};
      B_SINE: begin
        operand_b = {1'b0, sine_q};
        b_negative = sine_negative_q;
      end
      B_COEFFICIENT: operand_b = coefficient;
    endcase
  end

  // BOOTH RECODING
  logic [18:0] b_bits;
  logic negate;
  logic [8:0] digit_one;
  logic [8:0] digit_two;
  logic [8:0] digit_negative;

  assign b_bits = {operand_b[16], operand_b, 1'b0};
  assign negate = operation.negate ^ a_negative ^ b_negative;

  always_comb begin
    logic [2:0] bits;
    for (int digit = 0; digit < 9; digit++) begin
      bits = b_bits[2 * digit +: 3];
      digit_one[digit] = bits[1] ^ bits[0];
      digit_two[digit] = (bits[2] ^ bits[1]) & ~(bits[1] ^ bits[0]);
      digit_negative[digit] = bits[2] ^ negate;
    end
  end

  // OPERAND REGISTERS
  logic [17:0] multiplicand_q;
  logic [8:0] digit_one_q;
  logic [8:0] digit_two_q;
  logic [8:0] digit_negative_q;

  always_ff @(posedge clk) begin
    multiplicand_q <= operand_a;
    digit_one_q <= digit_one;
    digit_two_q <= digit_two;
    digit_negative_q <= digit_negative;
  end

  // PARTIAL PRODUCTS
  // The first product of a sum carries the sum's rounding bias, so the result stage only shifts. A
  // product weighted by 2^16 leaves the multiplier shifted.
  logic [49:0] bias;
  logic [49:0] product_sum;
  logic [49:0] product_carry;

  always_comb begin
    bias = '0;
    if (multiply_control.load & (multiply_control.amount != 5'd0)) begin
      bias[{1'b0, multiply_control.amount} - 6'd1] = 1'b1;
    end
    if (multiply_control.bias30) begin
      bias[30] = 1'b1;
    end
  end

  uleq_doppler_multiplier u_multiplier (
    .clk(clk),
    .multiplicand(multiplicand_q),
    .digit_one(digit_one_q),
    .digit_two(digit_two_q),
    .digit_negative(digit_negative_q),
    .bias(bias),
    .high(multiply_control.high),
    .sum(product_sum),
    .carry(product_carry)
  );

  // ACCUMULATE
  logic [49:0] accumulator_q;
  logic [49:0] addend;
  logic [49:0] merged_sum;
  logic [49:0] merged_carry;

  assign addend = accumulate_load ? '0 : accumulator_q;
  assign merged_sum = addend ^ product_sum ^ product_carry;
  assign merged_carry = ((addend & product_sum) | (addend & product_carry)
                         | (product_sum & product_carry)) << 1;

  always_ff @(posedge clk) begin
    accumulator_q <= merged_sum + merged_carry;
  end

  // RESULT
  logic signed [49:0] shifted;
  logic [31:0] value;
  logic result_write;

  assign shifted = $signed(accumulator_q) >>> result_control.amount;

  always_comb begin
    case (result_control.mode)
      MODE_SAT: begin
        if (shifted > 50'sd32767) begin
          value = 32'd32767;
        end else if (shifted < -50'sd32768) begin
          value = -32'd32768;
        end else begin
          value = shifted[31:0];
        end
      end
      MODE_CLAMP: begin
        if (shifted > 50'sd32767) begin
          value = 32'd32767;
        end else if (shifted < -50'sd32767) begin
          value = -32'd32767;
        end else begin
          value = shifted[31:0];
        end
      end
      MODE_MAX1: value = (shifted < 50'sd1) ? 32'd1 : shifted[31:0];
      default: value = shifted[31:0];
    endcase
  end

  assign result_write = running & result_control.valid;
  assign result_value = value[15:0];

  // TABLE INDEX
  logic [15:5] phase;
  logic [9:0] angle;
  logic [8:0] sine_index;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] arccos_sum;      // upper ten bits index the table
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0] table_index_q;
  logic table_arccos_q;
  logic table_negative_q;

  always_comb begin
    case (lookup_request.phase)
      PHASE_SELECT_2: phase = phase2_q[15:5];
      PHASE_SELECT_LAG: phase = phase_lag_q;
      default: phase = phase1_q[15:5];
    endcase
    angle = phase[15:6] + {9'd0, phase[5]};
    if (lookup_request.kind == LOOKUP_COSINE) begin
      angle[9:8] = angle[9:8] + 2'd1;
    end
    sine_index = angle[8] ? 9'd256 - {1'b0, angle[7:0]} : {1'b0, angle[7:0]};
  end

  assign arccos_sum = {rd_re_q[15], rd_re_q} + 17'd32832;

  always_ff @(posedge clk) begin
    if (lookup_request.kind == LOOKUP_ARCCOS) begin
      table_index_q <= arccos_sum[16:7];
      table_arccos_q <= 1'b1;
      table_negative_q <= 1'b0;
    end else begin
      table_index_q <= {1'b0, sine_index};
      table_arccos_q <= 1'b0;
      table_negative_q <= angle[9];
    end
  end

  // TABLE READ
  logic [15:0] table_value;
  logic table_write;

  assign table_value = table_arccos_q ? arccos_table(table_index_q) : sine_table(table_index_q[8:0]);
  assign table_write = running & lookup_write.valid;

  // PHASE STEPS
  logic reference_symbol;
  logic step;

  assign reference_symbol = (symbol_q == rs1_q) | (symbol_q == rs2_q);
  assign step = running & (step_always | (step_if_reference & reference_symbol));

  always_ff @(posedge clk) begin
    if (start) begin
      symbol_q <= '0;
    end else if (step) begin
      symbol_q <= symbol_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (result_write & (result_control.destination == DEST_PHASE1)) begin
      phase1_q <= value[15:0];
    end else if (step) begin
      phase1_q <= phase1_q + omega_q;
    end
  end

  always_ff @(posedge clk) begin
    if (result_write & (result_control.destination == DEST_PHASE2)) begin
      phase2_q <= value[15:0];
    end else if (step) begin
      phase2_q <= phase2_q + omega_q;
    end
  end

  always_ff @(posedge clk) begin
    if (result_write & (result_control.destination == DEST_PHASE_LAG)) begin
      phase_lag_q <= value[15:5];
    end
  end

  // RESULT DESTINATIONS
  always_ff @(posedge clk) begin
    if (start) begin
      rsqrt_input_q <= fit_power;
    end else if (result_write & (result_control.destination == DEST_RSQRT)) begin
      rsqrt_input_q <= value;
    end
  end

  // T2 holds 2 * opl until its own value is formed, for the determinant's first product.
  always_ff @(posedge clk) begin
    if (start) begin
      t2_q <= {1'b1, start_sigma, 1'b0};
    end else if (result_write & (result_control.destination == DEST_T2)) begin
      t2_q <= value[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (result_write & (result_control.destination == DEST_C)) begin
      rd_re_q <= value[15:0];
      rd_re_negative_q <= 1'b0;
    end else if (table_write & (lookup_write.destination == TABLE_TO_RD_RE)) begin
      rd_re_q <= table_value;
      rd_re_negative_q <= table_negative_q;
    end
  end

  always_ff @(posedge clk) begin
    if (result_write & (result_control.destination == DEST_C)) begin
      r1_re_q <= value[15:0];
      r1_re_negative_q <= 1'b0;
    end else if (table_write & ((lookup_write.destination == TABLE_TO_R1_RE)
                                | (lookup_write.destination == TABLE_TO_RD_RE))) begin
      r1_re_q <= table_value;
      r1_re_negative_q <= table_negative_q;
    end
  end

  always_ff @(posedge clk) begin
    if (table_write & (lookup_write.destination == TABLE_TO_R2_RE)) begin
      r2_re_q <= table_value;
      r2_re_negative_q <= table_negative_q;
    end
  end

  always_ff @(posedge clk) begin
    if (table_write & (lookup_write.destination == TABLE_TO_SINE)) begin
      sine_q <= table_value;
      sine_negative_q <= table_negative_q;
    end
  end

  always_ff @(posedge clk) begin
    if (result_write & (result_control.destination == DEST_RD_IM)) begin
      rd_im_q <= value[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (result_write & (result_control.destination == DEST_R1_IM)) begin
      r1_im_q <= value[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (result_write & ((result_control.destination == DEST_R2_IM)
                        | (result_control.destination == DEST_RD_IM))) begin
      r2_im_q <= value[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (result_write) begin
      case (result_control.destination)
        DEST_N1_RE: n1_re_q <= value[17:0];
        DEST_N1_IM: n1_im_q <= value[17:0];
        DEST_N2_RE: n2_re_q <= value[17:0];
        DEST_N2_IM: n2_im_q <= value[17:0];
        default: ;
      endcase
    end
  end

  // WEIGHTS
  always_ff @(posedge clk) begin
    if (result_write) begin
      case (result_control.destination)
        DEST_W1_RE: weight.w1.re <= value[15:0];
        DEST_W1_IM: weight.w1.im <= value[15:0];
        DEST_W2_RE: weight.w2.re <= value[15:0];
        DEST_W2_IM: weight.w2.im <= value[15:0];
        default: ;
      endcase
    end
  end

  // RANGE CHECKS
  // Unlimited results fit their registers: the rounded numerators stay within 18 bits for every state
  // that a fit can leave.
  always_ff @(posedge clk) begin
    if (result_write & (result_control.mode == MODE_RAW)) begin
      case (result_control.destination)
        DEST_N1_RE, DEST_N1_IM, DEST_N2_RE, DEST_N2_IM: begin
          assert ((shifted >= -50'sd131072) && (shifted < 50'sd131072));
        end
        DEST_T2, DEST_OMEGA: begin
          assert ((shifted >= 50'sd0) && (shifted < 50'sd65536));
        end
        DEST_ALPHA: begin
          assert ((shifted >= -50'sd32768) && (shifted < 50'sd32768));
        end
        DEST_RSQRT: begin
          assert ((shifted >= 50'sd0) && (shifted < 50'sd4294967296));
        end
        default: ;
      endcase
    end
  end

endmodule
