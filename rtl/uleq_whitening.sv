// Whitening factor engine: inverse Cholesky factor of each PRB pair's loaded covariance, one pair ahead.
module uleq_whitening
  import uleq_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic test_enable,

  // PAIR 0 FROM THE FRONT END
  input logic pair0_valid,
  input logic [2:0] pair0_carrier,
  input covariance_t pair0_covariance,

  // PAIR STARTS FROM THE LANE
  input logic pair_start,
  input logic [2:0] pair_start_carrier,
  input logic [3:0] pair_start_subband,
  input logic [3:0] pair_start_pair,
  input logic pair_start_last,
  input carrier_config_t shadow [CARRIERS],

  // COVARIANCE STORE
  output logic wht_read_valid,
  output logic [10:0] wht_read_index,
  input covariance_t wht_read_data,

  // FACTORS BY PAIR PARITY
  output whitening_factor_t factor [2]
);

  localparam int LAST_STEP = 21;

  // NEXT PAIR READ
  // The read goes out the cycle after a pair start and its word arrives two cycles later.
  logic [1:0] read_wait;
  logic read_target;
  logic [2:0] read_carrier;

  always_ff @(posedge clk) begin
    if (reset) begin
      wht_read_valid <= 1'b0;
      read_wait <= '0;
    end else begin
      wht_read_valid <= pair_start & ~pair_start_last;
      read_wait <= {read_wait[0], wht_read_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (pair_start) begin
      wht_read_index <= (11'(pair_start_carrier) << 7) + (11'(pair_start_carrier) << 3) + 11'(pair_start_carrier)
                        + (11'(pair_start_subband) << 3) + (11'(pair_start_subband) << 1)
                        + 11'(pair_start_pair) + 11'd1;
      read_target <= ~pair_start_pair[0];
      read_carrier <= pair_start_carrier;
    end
  end

  // SEQUENCE
  logic start;
  logic busy;
  logic [4:0] step;
  logic target;

  assign start = pair0_valid | read_wait[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= step != 5'(LAST_STEP);
      step <= step + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      target <= pair0_valid ? 1'b0 : read_target;
    end
  end

  // Jobs are at least a reference symbol apart in a legal stream, far more than the sequence takes.
  single_job : assert property (@(posedge clk) disable iff (reset) !(start && (busy || (pair0_valid && read_wait[1]))))
    else $error("uleq_whitening: a new pair arrived while the engine was busy");

  // CLOCK GATE
  logic engine_clock;

  uleq_clock_gate u_clock_gate (
    .clk(clk),
    .enable(start | busy),
    .test_enable(test_enable),
    .gated_clock(engine_clock)
  );

  // ARITHMETIC HELPERS
  function automatic logic signed [15:0] saturate16(logic signed [40:0] value);
    if (value > 41'sd32767) begin
      return 16'sd32767;
    end
    if (value < -41'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // w = sat(rnd(T, 14 - k)), formed as rnd(2T, 15 - k) so that the shift is never negative.
  function automatic logic signed [15:0] root_scale(logic [15:0] table_value, logic [3:0] shift);
    logic [16:0] doubled;
    logic [17:0] rounded;
    logic [17:0] scaled;
    doubled = {table_value, 1'b0};
    rounded = 18'(doubled);
    if (shift != 4'd15) begin
      rounded = rounded + (18'd1 << (4'd14 - shift));
    end
    scaled = rounded >> (4'd15 - shift);
    if (scaled > 18'd32767) begin
      return 16'sd32767;
    end
    return scaled[15:0];
  endfunction

  // OPERANDS
  covariance_t covariance;
  logic [15:0] loading;
  logic signed [17:0] loaded22;
  logic [31:0] root_argument;
  logic [15:0] root_table;
  logic [3:0] root_shift;
  logic signed [15:0] w11;
  logic signed [15:0] w22;
  complex16_t l21;
  logic signed [23:0] t_re;
  logic signed [23:0] t_im;
  logic signed [15:0] w21_re;
  logic [32:0] square_sum;

  // The whole shadow entry is selected first, since Icarus cannot take a member of an indexed array
  // element. Only its loading is read.
  /* verilator lint_off UNUSEDSIGNAL */
  carrier_config_t job_config;
  /* verilator lint_on UNUSEDSIGNAL */

  assign job_config = shadow[pair0_valid ? pair0_carrier : read_carrier];

  always_ff @(posedge engine_clock) begin
    if (start) begin
      covariance <= pair0_valid ? pair0_covariance : wht_read_data;
      loading <= job_config.loading;
    end
  end

  // MULTIPLIER
  // One product per cycle: operands registered, then carry-save words, then the product.
  logic signed [23:0] multiplicand;
  logic signed [15:0] multiplier;
  logic [39:0] product_sum;
  logic [39:0] product_carry;
  logic [39:0] product_sum_q;
  logic [39:0] product_carry_q;
  logic signed [39:0] product;

  always_ff @(posedge engine_clock) begin
    case (step)
      5'd4: begin
        multiplicand <= 24'(covariance.r21_re);
        multiplier <= w11;
      end
      5'd5: begin
        multiplicand <= 24'(covariance.r21_im);
        multiplier <= w11;
      end
      5'd8: begin
        multiplicand <= 24'(l21.re);
        multiplier <= l21.re;
      end
      5'd9: begin
        multiplicand <= 24'(l21.im);
        multiplier <= l21.im;
      end
      5'd10: begin
        multiplicand <= 24'(l21.re);
        multiplier <= w11;
      end
      5'd11: begin
        multiplicand <= 24'(l21.im);
        multiplier <= w11;
      end
      5'd17: begin
        multiplicand <= t_re;
        multiplier <= w22;
      end
      default: begin
        multiplicand <= t_im;
        multiplier <= w22;
      end
    endcase
  end

  uleq_product_pair #(
    .A_WIDTH(24),
    .B_WIDTH(16),
    .WIDTH(40)
  ) u_multiplier (
    .a0(multiplicand),
    .b0(multiplier),
    .a1('0),
    .b1('0),
    .subtract(1'b0),
    .sum(product_sum),
    .carry(product_carry)
  );

  always_ff @(posedge engine_clock) begin
    product_sum_q <= product_sum;
    product_carry_q <= product_carry;
    product <= product_sum_q + product_carry_q;
  end

  // RECIPROCAL SQUARE ROOT
  uleq_rsqrt_lookup #(
    .STAGES(2)
  ) u_rsqrt (
    .clk(engine_clock),
    .x(root_argument),
    .table_value(root_table),
    .shift(root_shift)
  );

  // STEPS
  logic signed [40:0] negated;
  logic signed [19:0] square_term;
  logic signed [19:0] remainder;

  assign negated = -41'(product) + 41'sd32768;
  assign square_term = 20'((34'(square_sum) + 34'd8192) >> 14);
  assign remainder = 20'(loaded22) - square_term;

  always_ff @(posedge engine_clock) begin
    case (step)
      5'd0: begin
        root_argument <= 32'(18'(covariance.r11) + 18'(loading));
        loaded22 <= 18'(covariance.r22) + 18'(loading);
      end
      5'd3: begin
        w11 <= root_scale(root_table, root_shift);
      end
      5'd7: begin
        l21.re <= saturate16((41'(product) + 41'sd512) >>> 10);
      end
      5'd8: begin
        l21.im <= saturate16((41'(product) + 41'sd512) >>> 10);
      end
      5'd11: begin
        square_sum <= 33'(product);
      end
      5'd12: begin
        square_sum <= square_sum + 33'(product);
      end
      5'd13: begin
        root_argument <= (remainder > 20'sd1) ? 32'(remainder) : 32'd1;
        t_re <= 24'((41'(product) + 41'sd128) >>> 8);
      end
      5'd14: begin
        t_im <= 24'((41'(product) + 41'sd128) >>> 8);
      end
      5'd16: begin
        w22 <= root_scale(root_table, root_shift);
      end
      5'd20: begin
        w21_re <= saturate16(negated >>> 16);
      end
      default: begin
      end
    endcase
  end

  // FACTOR
  whitening_factor_t result;

  assign result = {w11, w22, saturate16(negated >>> 16), w21_re};

  always_ff @(posedge engine_clock) begin
    if (busy && step == 5'(LAST_STEP)) begin
      if (target) begin
        factor[1] <= result;
      end else begin
        factor[0] <= result;
      end
    end
  end

endmodule
