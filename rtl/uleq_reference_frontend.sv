// Reference front end: descrambling, comb smoothing, pair covariance update and lag correlation.
module uleq_reference_frontend
  import uleq_pkg::*;
#(
  parameter int LANE_CYCLES = 1
) (
  input logic clk,
  input logic reset,
  input logic test_enable,

  // ELEMENT BUS
  // The front end reads the position fields of reference elements only.
  /* verilator lint_off UNUSEDSIGNAL */
  input element_t element,
  /* verilator lint_on UNUSEDSIGNAL */
  input logic element_valid,
  input carrier_config_t shadow [CARRIERS],

  // ESTIMATE BUFFER
  output logic est_write_valid,
  output logic est_write_buffer,
  output logic est_write_symbol,
  output logic [7:0] est_write_address,
  output sample_t est_write_data,
  output logic est_read_valid,
  output logic est_read_buffer,
  output logic [7:0] est_read_address,
  input sample_t est_read_data,

  // COVARIANCE STORE
  output logic cov_read_valid,
  output logic [10:0] cov_read_index,
  input covariance_t cov_read_data,
  output logic cov_write_valid,
  output logic [10:0] cov_write_index,
  output covariance_t cov_write_data,

  // WHITENING UNIT
  output logic pair0_valid,
  output logic [2:0] pair0_carrier,
  output covariance_t pair0_covariance,

  // DOPPLER UNIT
  output logic signed [31:0] lag_re [CARRIERS],
  output logic signed [31:0] lag_im [CARRIERS],
  output logic [31:0] power [CARRIERS],
  output logic fit_request,
  output logic [2:0] fit_carrier
);

  localparam int SUM_WIDTH = 38;   // 48 products of up to 2^31
  localparam int LAG_WIDTH = 36;   // four squares of up to 2^32 each
  localparam int ACTIVITY_CYCLES = 15;
  localparam bit SHARED = LANE_CYCLES == 2;

  // The previous subband's fit request comes at most 9 cycles after a slot start at full rate and 10 at
  // half rate, and the carrier's sums must stay in place through it.
  localparam int CLEAR_DELAY = SHARED ? 10 : 9;

  // Position of a reference element, carried with its sample.
  typedef struct packed {
    logic [2:0] carrier;
    logic [3:0] subband;
    logic [3:0] pair;
    logic [7:0] subcarrier;
    logic second;           // reference symbol 2
    logic buffer;
    logic first_slot;
    logic single_pair;
    logic short_subband;
    logic last_pair;        // pair 9, or pair 6 of the short subband
    logic [4:0] pair_subcarrier;
    logic pair_first;
    logic pair_last;
    logic symbol_first;
    logic symbol_last;
  } position_t;

  // Covariance sums of one pair.
  typedef struct packed {
    logic [SUM_WIDTH-1:0] a21_im;
    logic [SUM_WIDTH-1:0] a21_re;
    logic [SUM_WIDTH-1:0] a22;
    logic [SUM_WIDTH-1:0] a11;
  } pair_sums_t;

  // ARITHMETIC HELPERS
  function automatic logic signed [15:0] saturate16(logic signed [SUM_WIDTH:0] value);
    if (value > (SUM_WIDTH + 1)'(32767)) begin
      return 16'sd32767;
    end
    if (value < -(SUM_WIDTH + 1)'(32768)) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  function automatic complex16_t descramble(complex16_t y, logic [1:0] pilot);
    logic signed [17:0] real_sum;
    logic signed [17:0] imag_sum;
    complex16_t z;
    real_sum = (pilot[0] ? -18'(y.re) : 18'(y.re)) + (pilot[1] ? -18'(y.im) : 18'(y.im)) + 18'sd1;
    imag_sum = (pilot[0] ? -18'(y.im) : 18'(y.im)) + (pilot[1] ? 18'(y.re) : -18'(y.re)) + 18'sd1;
    z.re = saturate16((SUM_WIDTH + 1)'(real_sum >>> 1));
    z.im = saturate16((SUM_WIDTH + 1)'(imag_sum >>> 1));
    return z;
  endfunction

  function automatic logic signed [15:0] smooth(logic signed [15:0] left, logic signed [15:0] center,
                                                logic signed [15:0] right);
    logic signed [17:0] total;
    total = 18'(left) + (18'(center) <<< 1) + 18'(right) + 18'sd2;
    return 16'(total >>> 2);
  endfunction

  function automatic logic signed [15:0] residual(logic signed [15:0] z, logic signed [15:0] h);
    return saturate16((SUM_WIDTH + 1)'(z) - (SUM_WIDTH + 1)'(h));
  endfunction

  function automatic logic [10:0] pair_index(logic [2:0] carrier, logic [3:0] subband, logic [3:0] pair);
    return (11'(carrier) << 7) + (11'(carrier) << 3) + 11'(carrier) + (11'(subband) << 3)
           + (11'(subband) << 1) + 11'(pair);
  endfunction

  // CLOCK GATE
  // The datapath runs while reference elements are in flight and stops in the data phase.
  logic reference;
  logic [3:0] activity_count;
  logic clock_enable;
  logic frontend_clock;

  assign reference = element_valid & (element.phase != PHASE_DATA);

  always_ff @(posedge clk) begin
    if (reset) begin
      activity_count <= '0;
    end else if (reference) begin
      activity_count <= 4'(ACTIVITY_CYCLES);
    end else if (activity_count != '0) begin
      activity_count <= activity_count - 4'd1;
    end
  end

  assign clock_enable = reset | reference | (activity_count != '0);

  uleq_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(test_enable),
    .gated_clock(frontend_clock)
  );

  // PILOT SEQUENCE
  logic [1:0] pilot;
  logic second_on_bus;
  logic [3:0] symbol_index;
  // The whole shadow entry is selected first, since Icarus cannot take a member of an indexed array
  // element. Only the pilot fields are read.
  /* verilator lint_off UNUSEDSIGNAL */
  carrier_config_t bus_config;
  /* verilator lint_on UNUSEDSIGNAL */

  assign second_on_bus = element.phase == PHASE_RS2;
  assign bus_config = shadow[element.carrier];
  assign symbol_index = second_on_bus ? bus_config.rs2 : bus_config.rs1;

  uleq_pilot_generator u_pilot (
    .clk(frontend_clock),
    .reset(reset),
    .step(reference),
    .carrier(element.carrier),
    .reference_symbol(second_on_bus),
    .slot_start(element.slot_start),
    .symbol_index(symbol_index),
    .scrambling_id(bus_config.scrambling_id),
    .pilot(pilot)
  );

  // STAGE 1: DESCRAMBLING
  logic descramble_valid;
  sample_t descramble_sample;
  position_t descramble_position;
  position_t bus_position;

  always_comb begin
    bus_position.carrier = element.carrier;
    bus_position.subband = element.subband;
    bus_position.pair = element.pair;
    bus_position.subcarrier = element.subcarrier;
    bus_position.second = second_on_bus;
    bus_position.buffer = element.buffer;
    bus_position.first_slot = element.first_slot;
    bus_position.single_pair = element.single_pair;
    bus_position.short_subband = element.short_subband;
    bus_position.last_pair = element.pair == (element.short_subband ? 4'd6 : 4'd9);
    bus_position.pair_subcarrier = element.pair_subcarrier;
    bus_position.pair_first = element.pair_subcarrier == 5'd0;
    bus_position.pair_last = element.pair_last;
    bus_position.symbol_first = element.symbol_first;
    bus_position.symbol_last = element.symbol_last;
  end

  always_ff @(posedge frontend_clock) begin
    if (reset) begin
      descramble_valid <= 1'b0;
    end else begin
      descramble_valid <= reference;
    end
  end

  always_ff @(posedge frontend_clock) begin
    if (reference) begin
      descramble_sample <= element.sample;
      descramble_position <= bus_position;
    end
  end

  // STAGE 2: SMOOTHING WINDOW
  // An element completes the estimate of the subcarrier before it. The last element of a symbol also
  // completes its own, in the slot of the next symbol's first element, which has no event. At half rate
  // that slot comes two cycles after the last element, so that events stay two cycles apart.
  logic smooth_valid;
  sample_t smooth_z;
  position_t smooth_position;
  sample_t window_left;
  sample_t window_center;
  position_t window_position;
  logic symbol_end;
  logic symbol_end_q;
  logic flush;

  assign symbol_end = smooth_valid & smooth_position.symbol_last;

  always_ff @(posedge frontend_clock) begin
    if (reset) begin
      smooth_valid <= 1'b0;
      symbol_end_q <= 1'b0;
      flush <= 1'b0;
    end else begin
      smooth_valid <= descramble_valid;
      symbol_end_q <= symbol_end;
      flush <= SHARED ? symbol_end_q : symbol_end;
    end
  end

  always_ff @(posedge frontend_clock) begin
    if (descramble_valid) begin
      smooth_z.antenna0 <= descramble(descramble_sample.antenna0, pilot);
      smooth_z.antenna1 <= descramble(descramble_sample.antenna1, pilot);
      smooth_position <= descramble_position;
    end
  end

  always_ff @(posedge frontend_clock) begin
    if (smooth_valid) begin
      window_left <= window_center;
      window_center <= smooth_z;
      window_position <= smooth_position;
    end
  end

  // STAGE 3: ESTIMATE
  logic event_next;
  sample_t left;
  sample_t right;
  logic event_valid;
  sample_t event_h;
  sample_t event_z;
  position_t event_position;
  logic [10:0] event_index;

  assign event_next = flush | (smooth_valid & ~smooth_position.symbol_first);
  assign left = (window_position.subcarrier == 8'd0) ? window_center : window_left;
  assign right = flush ? window_center : smooth_z;

  flush_slot_free : assert property (@(posedge frontend_clock) disable iff (reset)
                                     !(flush && smooth_valid && !smooth_position.symbol_first))
    else $error("uleq_reference_frontend: symbol end meets the event of another element");

  always_ff @(posedge frontend_clock) begin
    if (reset) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= event_next;
    end
  end

  always_ff @(posedge frontend_clock) begin
    if (event_next) begin
      event_h.antenna0.re <= smooth(left.antenna0.re, window_center.antenna0.re, right.antenna0.re);
      event_h.antenna0.im <= smooth(left.antenna0.im, window_center.antenna0.im, right.antenna0.im);
      event_h.antenna1.re <= smooth(left.antenna1.re, window_center.antenna1.re, right.antenna1.re);
      event_h.antenna1.im <= smooth(left.antenna1.im, window_center.antenna1.im, right.antenna1.im);
      event_z <= window_center;
      event_position <= window_position;
      event_index <= pair_index(window_position.carrier, window_position.subband, window_position.pair);
    end
  end

  assign est_write_valid = event_valid;
  assign est_write_buffer = event_position.buffer;
  assign est_write_symbol = event_position.second;
  assign est_write_address = event_position.subcarrier;
  assign est_write_data = event_h;
  assign est_read_valid = event_valid & event_position.second;
  assign est_read_buffer = event_position.buffer;
  assign est_read_address = event_position.subcarrier;

  // STAGE 4: RESIDUAL
  logic residual_valid;
  sample_t residual_e;
  position_t residual_position;
  logic [10:0] residual_index;

  always_ff @(posedge frontend_clock) begin
    if (reset) begin
      residual_valid <= 1'b0;
    end else begin
      residual_valid <= event_valid;
    end
  end

  always_ff @(posedge frontend_clock) begin
    if (event_valid) begin
      residual_e.antenna0.re <= residual(event_z.antenna0.re, event_h.antenna0.re);
      residual_e.antenna0.im <= residual(event_z.antenna0.im, event_h.antenna0.im);
      residual_e.antenna1.re <= residual(event_z.antenna1.re, event_h.antenna1.re);
      residual_e.antenna1.im <= residual(event_z.antenna1.im, event_h.antenna1.im);
      residual_position <= event_position;
      residual_index <= event_index;
    end
  end

  // STAGE 5: RESIDUAL PRODUCTS
  // The running covariance of a pair is read here so that its word arrives with the filter input. The
  // partial sums that RS1 leaves for the next pair are read here too, at the pair's subcarriers 4 to 6.
  logic [3:0][SUM_WIDTH-1:0] product_sum;
  logic [3:0][SUM_WIDTH-1:0] product_carry;
  logic [3:0][SUM_WIDTH-1:0] product_sum_q;
  logic [3:0][SUM_WIDTH-1:0] product_carry_q;
  logic residual_second;
  logic product_last;
  logic accumulate_valid;
  // The whole position is staged here for readability; synthesis drops the fields that are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  position_t accumulate_position;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0] accumulate_index;

  if (SHARED) begin : shared_products_g
    // Each pair forms a power in the first cycle of the event and a cross product in the second. The terms
    // are ordered so that b stays and only a and the sign change.
    logic [1:0][SUM_WIDTH-1:0] pair_sum;
    logic [1:0][SUM_WIDTH-1:0] pair_carry;
    logic residual_swap;

    // The operand select has a flop of its own, which keeps the fanout of the register enables off the
    // multipliers' path.
    always_ff @(posedge frontend_clock) begin
      residual_swap <= residual_valid;
    end

    uleq_product_pair #(
      .WIDTH(SUM_WIDTH)
    ) u_antenna0 (
      .a0(residual_swap ? residual_e.antenna1.re : residual_e.antenna0.re),
      .b0(residual_e.antenna0.re),
      .a1(residual_swap ? residual_e.antenna1.im : residual_e.antenna0.im),
      .b1(residual_e.antenna0.im),
      .subtract(1'b0),
      .sum(pair_sum[0]),
      .carry(pair_carry[0])
    );

    uleq_product_pair #(
      .WIDTH(SUM_WIDTH)
    ) u_antenna1 (
      .a0(residual_swap ? residual_e.antenna0.re : residual_e.antenna1.im),
      .b0(residual_e.antenna1.im),
      .a1(residual_swap ? residual_e.antenna0.im : residual_e.antenna1.re),
      .b1(residual_e.antenna1.re),
      .subtract(residual_swap),
      .sum(pair_sum[1]),
      .carry(pair_carry[1])
    );

    assign product_sum = {pair_sum, pair_sum};
    assign product_carry = {pair_carry, pair_carry};
  end else begin : full_products_g
    uleq_product_pair #(
      .WIDTH(SUM_WIDTH)
    ) u_power0 (
      .a0(residual_e.antenna0.re),
      .b0(residual_e.antenna0.re),
      .a1(residual_e.antenna0.im),
      .b1(residual_e.antenna0.im),
      .subtract(1'b0),
      .sum(product_sum[0]),
      .carry(product_carry[0])
    );

    uleq_product_pair #(
      .WIDTH(SUM_WIDTH)
    ) u_power1 (
      .a0(residual_e.antenna1.re),
      .b0(residual_e.antenna1.re),
      .a1(residual_e.antenna1.im),
      .b1(residual_e.antenna1.im),
      .subtract(1'b0),
      .sum(product_sum[1]),
      .carry(product_carry[1])
    );

    uleq_product_pair #(
      .WIDTH(SUM_WIDTH)
    ) u_cross_re (
      .a0(residual_e.antenna1.re),
      .b0(residual_e.antenna0.re),
      .a1(residual_e.antenna1.im),
      .b1(residual_e.antenna0.im),
      .subtract(1'b0),
      .sum(product_sum[2]),
      .carry(product_carry[2])
    );

    uleq_product_pair #(
      .WIDTH(SUM_WIDTH)
    ) u_cross_im (
      .a0(residual_e.antenna1.im),
      .b0(residual_e.antenna0.re),
      .a1(residual_e.antenna1.re),
      .b1(residual_e.antenna0.im),
      .subtract(1'b1),
      .sum(product_sum[3]),
      .carry(product_carry[3])
    );
  end

  // The residual holds for both cycles of an event at half rate, since events are two cycles apart.
  assign product_last = SHARED ? residual_second : residual_valid;

  always_ff @(posedge frontend_clock) begin
    if (reset) begin
      residual_second <= 1'b0;
      accumulate_valid <= 1'b0;
    end else begin
      residual_second <= SHARED & residual_valid;
      accumulate_valid <= product_last;
    end
  end

  always_ff @(posedge frontend_clock) begin
    if (residual_valid) begin
      product_sum_q[1:0] <= product_sum[1:0];
      product_carry_q[1:0] <= product_carry[1:0];
    end
  end

  always_ff @(posedge frontend_clock) begin
    if (product_last) begin
      product_sum_q[3:2] <= product_sum[3:2];
      product_carry_q[3:2] <= product_carry[3:2];
      accumulate_position <= residual_position;
      accumulate_index <= residual_index;
    end
  end

  // COVARIANCE STORE READS
  // RS1's partial sums of a pair wait in spare words of the covariance store, three words per pair from
  // index PARTIAL_BASE on, until RS2 reaches the pair. RS1's last pair fetches pair 0's, and every RS2
  // pair but the last fetches the next pair's.
  localparam logic [10:0] PARTIAL_BASE = 11'(PAIRS_PER_CARRIER * CARRIERS);

  logic covariance_read;
  logic partial_read;
  logic [3:0] partial_pair;
  logic [1:0] partial_word;
  logic [10:0] partial_index;
  logic partial_read_q;
  logic [1:0] partial_word_q;
  logic [1:0] partial_return;
  logic [1:0][1:0] partial_return_word;
  pair_sums_t next_partial;

  assign covariance_read = residual_valid & residual_position.second & residual_position.pair_last
                           & ~residual_position.first_slot;
  assign partial_read = residual_valid
                        & (residual_position.pair_subcarrier >= 5'd4) & (residual_position.pair_subcarrier <= 5'd6)
                        & (residual_position.second ^ residual_position.last_pair);
  assign partial_pair = residual_position.second ? residual_position.pair + 4'd1 : 4'd0;
  assign partial_word = 2'(residual_position.pair_subcarrier - 5'd4);
  assign partial_index = PARTIAL_BASE + (11'(partial_pair) << 1) + 11'(partial_pair) + 11'(partial_word);

  always_ff @(posedge frontend_clock) begin
    if (reset) begin
      cov_read_valid <= 1'b0;
      partial_read_q <= 1'b0;
      partial_return <= '0;
    end else begin
      cov_read_valid <= covariance_read | partial_read;
      partial_read_q <= partial_read;
      partial_return <= {partial_return[0], partial_read_q};
    end
  end

  always_ff @(posedge frontend_clock) begin
    if (residual_valid) begin
      cov_read_index <= partial_read ? partial_index : residual_index;
      partial_word_q <= partial_word;
    end
  end

  always_ff @(posedge frontend_clock) begin
    partial_return_word <= {partial_return_word[0], partial_word_q};
  end

  always_ff @(posedge frontend_clock) begin
    if (partial_return[1]) begin
      case (partial_return_word[1])
        2'd0: next_partial[63:0] <= cov_read_data;
        2'd1: next_partial[127:64] <= cov_read_data;
        default: next_partial[4 * SUM_WIDTH - 1:128] <= (4 * SUM_WIDTH - 128)'(cov_read_data);
      endcase
    end
  end

  // STAGE 6: PAIR SUMS
  pair_sums_t running;
  pair_sums_t running_next;
  logic [3:0][SUM_WIDTH-1:0] base;
  logic [3:0][2:0][SUM_WIDTH-1:0] addends;
  logic [3:0][SUM_WIDTH-1:0] total_sum;
  logic [3:0][SUM_WIDTH-1:0] total_carry;
  logic [3:0][SUM_WIDTH-1:0] total;

  always_comb begin
    if (!accumulate_position.pair_first) begin
      base = running;
    end else if (accumulate_position.second) begin
      base = next_partial;
    end else begin
      base = '0;
    end
    for (int part = 0; part < 4; part++) begin
      addends[part] = {base[part], product_sum_q[part], product_carry_q[part]};
    end
  end

  for (genvar part = 0; part < 4; part++) begin : u_total
    uleq_carry_save_tree #(
      .ROWS(3),
      .WIDTH(SUM_WIDTH)
    ) u_tree (
      .rows(addends[part]),
      .sum(total_sum[part]),
      .carry(total_carry[part])
    );

    assign total[part] = total_sum[part] + total_carry[part];
  end

  assign running_next = {total[3], total[2], total[1], total[0]};

  always_ff @(posedge frontend_clock) begin
    if (accumulate_valid) begin
      running <= running_next;
    end
  end

  // STAGE 7: PAIR COVARIANCE
  // The running sums still hold a pair's totals in the cycle after its last sample, since the next
  // sample only overwrites them at the end of that cycle.
  logic sums_valid;
  logic [4 * SUM_WIDTH - 129:0] partial_top;
  logic sums_single_pair;
  logic sums_first_slot;
  logic sums_pair0;
  logic [2:0] sums_carrier;
  logic [10:0] sums_index;
  logic pair_end;
  logic sums_end;
  logic partial_write;
  logic [1:0] partial_write_step;

  assign pair_end = accumulate_valid & accumulate_position.pair_last;
  assign sums_end = pair_end & accumulate_position.second;
  assign partial_write = pair_end & ~accumulate_position.second;

  always_ff @(posedge frontend_clock) begin
    if (reset) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= sums_end;
    end
  end

  always_ff @(posedge frontend_clock) begin
    if (partial_write_step == 2'd1) begin
      partial_top <= running[4 * SUM_WIDTH - 1:128];
    end
  end

  always_ff @(posedge frontend_clock) begin
    if (sums_end) begin
      sums_single_pair <= accumulate_position.single_pair;
      sums_first_slot <= accumulate_position.first_slot;
      sums_pair0 <= accumulate_position.pair == 4'd0;
      sums_carrier <= accumulate_position.carrier;
      sums_index <= accumulate_index;
    end
  end

  function automatic logic signed [15:0] scale(logic [SUM_WIDTH-1:0] value, logic single_pair);
    logic signed [SUM_WIDTH:0] rounded;
    if (single_pair) begin
      rounded = ($signed({value[SUM_WIDTH-1], value}) + (SUM_WIDTH + 1)'(1 << 16)) >>> 17;
    end else begin
      rounded = ($signed({value[SUM_WIDTH-1], value}) + (SUM_WIDTH + 1)'(1 << 17)) >>> 18;
    end
    return saturate16(rounded);
  endfunction

  logic update_valid;
  covariance_t update_new;
  logic update_first_slot;
  logic update_pair0;
  logic [2:0] update_carrier;
  logic [10:0] update_index;

  always_ff @(posedge frontend_clock) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= sums_valid;
    end
  end

  always_ff @(posedge frontend_clock) begin
    if (sums_valid) begin
      update_new.r11 <= scale(running.a11, sums_single_pair);
      update_new.r22 <= scale(running.a22, sums_single_pair);
      update_new.r21_re <= scale(running.a21_re, sums_single_pair);
      update_new.r21_im <= scale(running.a21_im, sums_single_pair);
      update_first_slot <= sums_first_slot;
      update_pair0 <= sums_pair0;
      update_carrier <= sums_carrier;
      update_index <= sums_index;
    end
  end

  // STAGE 8: RUNNING COVARIANCE
  // The word read for a carrier's first slot was never written, so the filter ignores it.
  function automatic logic signed [15:0] filter(logic signed [15:0] current, logic signed [15:0] previous,
                                                logic first_slot);
    logic signed [16:0] difference;
    logic signed [16:0] step;
    if (first_slot) begin
      return current;
    end
    difference = 17'(current) - 17'(previous);
    step = (difference + 17'sd4) >>> 3;
    return 16'(17'(previous) + step);
  endfunction

  covariance_t filtered;

  always_comb begin
    filtered.r11 = filter(update_new.r11, cov_read_data.r11, update_first_slot);
    filtered.r22 = filter(update_new.r22, cov_read_data.r22, update_first_slot);
    filtered.r21_re = filter(update_new.r21_re, cov_read_data.r21_re, update_first_slot);
    filtered.r21_im = filter(update_new.r21_im, cov_read_data.r21_im, update_first_slot);
  end

  // COVARIANCE STORE WRITES
  // An RS1 pair end writes its partial sums in three words, in the three cycles after it. An RS2 pair end
  // writes the filtered covariance three cycles after it, so the two never meet.
  always_ff @(posedge frontend_clock) begin
    if (reset) begin
      cov_write_valid <= 1'b0;
      partial_write_step <= '0;
      pair0_valid <= 1'b0;
    end else begin
      cov_write_valid <= update_valid | partial_write | (partial_write_step != 2'd0);
      partial_write_step <= partial_write ? 2'd1 : ((partial_write_step == 2'd1) ? 2'd2 : 2'd0);
      pair0_valid <= update_valid & update_pair0;
    end
  end

  always_ff @(posedge frontend_clock) begin
    if (update_valid) begin
      cov_write_data <= filtered;
      cov_write_index <= update_index;
      pair0_carrier <= update_carrier;
    end else if (partial_write) begin
      cov_write_data <= running_next[63:0];
      cov_write_index <= PARTIAL_BASE + (11'(accumulate_position.pair) << 1) + 11'(accumulate_position.pair);
    end else if (partial_write_step == 2'd1) begin
      cov_write_data <= running[127:64];
      cov_write_index <= cov_write_index + 11'd1;
    end else if (partial_write_step == 2'd2) begin
      cov_write_data <= 64'(partial_top);
      cov_write_index <= cov_write_index + 11'd1;
    end
  end

  single_writer : assert property (@(posedge frontend_clock) disable iff (reset)
                                   !(update_valid && (partial_write || partial_write_step != 2'd0)))
    else $error("uleq_reference_frontend: covariance update and partial sums written in one cycle");

  assign pair0_covariance = cov_write_data;

  // LAG STAGES 4 AND 5: ALIGNMENT WITH THE READ-BACK
  // The RS1 word read in stage 3 arrives in stage 5 and is registered once more beside the front end.
  logic [2:0] lag_valid;
  logic [2:0] lag_fit;
  logic [2:0] lag_first;
  logic [2:0][2:0] lag_carrier;
  logic [2:0][$bits(sample_t)-1:0] lag_h2;
  sample_t lag_h1;
  sample_t lag_h2_aligned;
  sample_t lag_h2_last;

  always_ff @(posedge frontend_clock) begin
    if (reset) begin
      lag_valid <= '0;
    end else begin
      lag_valid <= {lag_valid[1:0], est_read_valid};
    end
  end

  // At half rate the last tap takes h2 with its parts swapped for the second cycle of the products, which
  // keeps the operand select off the multipliers' path.
  sample_t h2_swapped;

  assign h2_swapped = {lag_h2_last.antenna1.re, lag_h2_last.antenna1.im, lag_h2_last.antenna0.re,
                       lag_h2_last.antenna0.im};

  always_ff @(posedge frontend_clock) begin
    lag_fit <= {lag_fit[1:0], event_position.symbol_last & (event_position.subband == 4'd13)};
    lag_first <= {lag_first[1:0], event_position.subcarrier == 8'd0};
    lag_carrier <= {lag_carrier[1:0], event_position.carrier};
    lag_h2[1:0] <= {lag_h2[0], event_h};
    lag_h2[2] <= (SHARED && lag_valid[2]) ? h2_swapped : lag_h2[1];
  end

  // STAGE 6 OF THE LAG: PRODUCTS
  // The power uses |h1 + h2|^2 = |h1|^2 + |h2|^2 + 2 Re(h2 conj(h1)), so it needs four squares instead of
  // eight. The sums h1 + h2 are 17 bits wide and are formed as the read data arrives.
  logic [1:0][1:0][16:0] lag_u;
  logic [1:0][1:0][16:0] lag_u_q;
  logic lag_second;
  logic lag_product_last;

  assign lag_h2_aligned = lag_h2[1];
  assign lag_h2_last = lag_h2[2];

  always_comb begin
    lag_u[0][0] = 17'(est_read_data.antenna0.re) + 17'(lag_h2_aligned.antenna0.re);
    lag_u[0][1] = 17'(est_read_data.antenna0.im) + 17'(lag_h2_aligned.antenna0.im);
    lag_u[1][0] = 17'(est_read_data.antenna1.re) + 17'(lag_h2_aligned.antenna1.re);
    lag_u[1][1] = 17'(est_read_data.antenna1.im) + 17'(lag_h2_aligned.antenna1.im);
  end

  // At half rate the shared power pair squares antenna 0's sums in the first cycle, which are then
  // replaced by antenna 1's.
  always_ff @(posedge frontend_clock) begin
    if (lag_valid[1]) begin
      lag_h1 <= est_read_data;
      lag_u_q <= lag_u;
    end else if (SHARED && lag_valid[2]) begin
      lag_u_q[0] <= lag_u_q[1];
    end
  end

  logic [5:0][LAG_WIDTH-1:0] lag_product_sum;
  logic [5:0][LAG_WIDTH-1:0] lag_product_carry;
  logic [5:0][LAG_WIDTH-1:0] lag_product_sum_q;
  logic [5:0][LAG_WIDTH-1:0] lag_product_carry_q;

  if (SHARED) begin : shared_lag_g
    // Each antenna's pair forms the real part of h2 conj(h1) in the first cycle. With h2's parts swapped
    // and the second product subtracted, it forms the imaginary part in the second. Slots 0, 1 and 4 are
    // loaded in the first cycle.
    logic [2:0][LAG_WIDTH-1:0] pair_sum;
    logic [2:0][LAG_WIDTH-1:0] pair_carry;
    logic lag_subtract;

    // The sign of the second products has a flop of its own, which keeps the fanout of the register
    // enables off the multipliers' path.
    always_ff @(posedge frontend_clock) begin
      lag_subtract <= lag_valid[2];
    end

    for (genvar antenna = 0; antenna < 2; antenna++) begin : u_lag_antenna
      complex16_t h1;
      complex16_t h2;

      assign h1 = antenna == 0 ? lag_h1.antenna0 : lag_h1.antenna1;
      assign h2 = antenna == 0 ? lag_h2_last.antenna0 : lag_h2_last.antenna1;

      uleq_product_pair #(
        .WIDTH(LAG_WIDTH)
      ) u_lag (
        .a0(h2.re),
        .b0(h1.re),
        .a1(h2.im),
        .b1(h1.im),
        .subtract(lag_subtract),
        .sum(pair_sum[antenna]),
        .carry(pair_carry[antenna])
      );
    end

    uleq_product_pair #(
      .A_WIDTH(17),
      .B_WIDTH(18),
      .WIDTH(LAG_WIDTH)
    ) u_lag_power (
      .a0(lag_u_q[0][0]),
      .b0(18'($signed(lag_u_q[0][0]))),
      .a1(lag_u_q[0][1]),
      .b1(18'($signed(lag_u_q[0][1]))),
      .subtract(1'b0),
      .sum(pair_sum[2]),
      .carry(pair_carry[2])
    );

    assign lag_product_sum = {pair_sum[2], pair_sum[2], pair_sum[1:0], pair_sum[1:0]};
    assign lag_product_carry = {pair_carry[2], pair_carry[2], pair_carry[1:0], pair_carry[1:0]};
  end else begin : full_lag_g
    for (genvar antenna = 0; antenna < 2; antenna++) begin : u_lag_antenna
      complex16_t h1;
      complex16_t h2;

      assign h1 = antenna == 0 ? lag_h1.antenna0 : lag_h1.antenna1;
      assign h2 = antenna == 0 ? lag_h2_last.antenna0 : lag_h2_last.antenna1;

      uleq_product_pair #(
        .WIDTH(LAG_WIDTH)
      ) u_lag_re (
        .a0(h2.re),
        .b0(h1.re),
        .a1(h2.im),
        .b1(h1.im),
        .subtract(1'b0),
        .sum(lag_product_sum[antenna]),
        .carry(lag_product_carry[antenna])
      );

      uleq_product_pair #(
        .WIDTH(LAG_WIDTH)
      ) u_lag_im (
        .a0(h2.im),
        .b0(h1.re),
        .a1(h2.re),
        .b1(h1.im),
        .subtract(1'b1),
        .sum(lag_product_sum[2 + antenna]),
        .carry(lag_product_carry[2 + antenna])
      );

      uleq_product_pair #(
        .A_WIDTH(17),
        .B_WIDTH(18),
        .WIDTH(LAG_WIDTH)
      ) u_lag_power (
        .a0(lag_u_q[antenna][0]),
        .b0(18'($signed(lag_u_q[antenna][0]))),
        .a1(lag_u_q[antenna][1]),
        .b1(18'($signed(lag_u_q[antenna][1]))),
        .subtract(1'b0),
        .sum(lag_product_sum[4 + antenna]),
        .carry(lag_product_carry[4 + antenna])
      );
    end
  end

  // The position taps and lag_h1 hold for both cycles of an event at half rate, since events are two
  // cycles apart.
  assign lag_product_last = SHARED ? lag_second : lag_valid[2];

  logic lag_term_valid;
  logic lag_term_fit;
  logic lag_term_first;
  logic [2:0] lag_term_carrier;

  always_ff @(posedge frontend_clock) begin
    if (reset) begin
      lag_second <= 1'b0;
      lag_term_valid <= 1'b0;
    end else begin
      lag_second <= SHARED & lag_valid[2];
      lag_term_valid <= lag_product_last;
    end
  end

  always_ff @(posedge frontend_clock) begin
    if (lag_valid[2]) begin
      lag_product_sum_q[1:0] <= lag_product_sum[1:0];
      lag_product_carry_q[1:0] <= lag_product_carry[1:0];
      lag_product_sum_q[4] <= lag_product_sum[4];
      lag_product_carry_q[4] <= lag_product_carry[4];
    end
  end

  always_ff @(posedge frontend_clock) begin
    if (lag_product_last) begin
      lag_product_sum_q[3:2] <= lag_product_sum[3:2];
      lag_product_carry_q[3:2] <= lag_product_carry[3:2];
      lag_product_sum_q[5] <= lag_product_sum[5];
      lag_product_carry_q[5] <= lag_product_carry[5];
      lag_term_fit <= lag_fit[2];
      lag_term_first <= lag_first[2];
      lag_term_carrier <= lag_carrier[2];
    end
  end

  // STAGE 7 OF THE LAG: ROUNDED TERMS
  // Negating a carry-save pair costs one at each of its two words, so the power tree adds four.
  logic [4:0][LAG_WIDTH-1:0] lag_re_rows;
  logic [4:0][LAG_WIDTH-1:0] lag_im_rows;
  logic [8:0][LAG_WIDTH-1:0] power_rows;
  logic [LAG_WIDTH-1:0] lag_re_sum;
  logic [LAG_WIDTH-1:0] lag_re_carry;
  logic [LAG_WIDTH-1:0] lag_im_sum;
  logic [LAG_WIDTH-1:0] lag_im_carry;
  logic [LAG_WIDTH-1:0] power_sum;
  logic [LAG_WIDTH-1:0] power_carry;
  logic [LAG_WIDTH-1:0] lag_re_total;
  logic [LAG_WIDTH-1:0] lag_im_total;
  logic [LAG_WIDTH-1:0] power_total;

  always_comb begin
    lag_re_rows = {lag_product_sum_q[0], lag_product_carry_q[0], lag_product_sum_q[1], lag_product_carry_q[1],
                   LAG_WIDTH'(1 << 11)};
    lag_im_rows = {lag_product_sum_q[2], lag_product_carry_q[2], lag_product_sum_q[3], lag_product_carry_q[3],
                   LAG_WIDTH'(1 << 11)};
    power_rows = {lag_product_sum_q[4], lag_product_carry_q[4], lag_product_sum_q[5], lag_product_carry_q[5],
                  ~(lag_product_sum_q[0] << 1), ~(lag_product_carry_q[0] << 1),
                  ~(lag_product_sum_q[1] << 1), ~(lag_product_carry_q[1] << 1),
                  LAG_WIDTH'((1 << 12) + 4)};
  end

  uleq_carry_save_tree #(
    .ROWS(5),
    .WIDTH(LAG_WIDTH)
  ) u_lag_re_tree (
    .rows(lag_re_rows),
    .sum(lag_re_sum),
    .carry(lag_re_carry)
  );

  uleq_carry_save_tree #(
    .ROWS(5),
    .WIDTH(LAG_WIDTH)
  ) u_lag_im_tree (
    .rows(lag_im_rows),
    .sum(lag_im_sum),
    .carry(lag_im_carry)
  );

  uleq_carry_save_tree #(
    .ROWS(9),
    .WIDTH(LAG_WIDTH)
  ) u_power_tree (
    .rows(power_rows),
    .sum(power_sum),
    .carry(power_carry)
  );

  assign lag_re_total = lag_re_sum + lag_re_carry;
  assign lag_im_total = lag_im_sum + lag_im_carry;
  assign power_total = power_sum + power_carry;

  logic accumulate_lag;
  logic accumulate_fit;
  logic accumulate_first;
  logic signed [31:0] lag_re_start;
  logic signed [31:0] lag_im_start;
  logic [31:0] power_start;
  logic [2:0] accumulate_carrier;
  logic signed [23:0] lag_re_term;
  logic signed [23:0] lag_im_term;
  logic [21:0] power_term;

  always_ff @(posedge frontend_clock) begin
    if (reset) begin
      accumulate_lag <= 1'b0;
    end else begin
      accumulate_lag <= lag_term_valid;
    end
  end

  always_ff @(posedge frontend_clock) begin
    if (lag_term_valid) begin
      lag_re_term <= 24'($signed(lag_re_total) >>> 12);
      lag_im_term <= 24'($signed(lag_im_total) >>> 12);
      power_term <= 22'(power_total >> 13);
      accumulate_fit <= lag_term_fit;
      accumulate_first <= lag_term_first;
      lag_re_start <= lag_re[lag_term_carrier];
      lag_im_start <= lag_im[lag_term_carrier];
      power_start <= power[lag_term_carrier];
      accumulate_carrier <= lag_term_carrier;
    end
  end

  // STAGE 8 OF THE LAG: ACCUMULATION PER CARRIER
  // A slot start clears its carrier's sums CLEAR_DELAY cycles after it was on the bus. That is after the
  // previous subband's last accumulation and leaves the values in place while the fit request is high.
  logic [CLEAR_DELAY-1:0] clear_valid;
  logic [2:0] clear_carrier [CLEAR_DELAY];

  always_ff @(posedge frontend_clock) begin
    if (reset) begin
      clear_valid <= '0;
    end else begin
      clear_valid <= {clear_valid[CLEAR_DELAY-2:0], reference & element.slot_start};
    end
  end

  always_ff @(posedge frontend_clock) begin
    clear_carrier[0] <= element.carrier;
    for (int stage = 1; stage < CLEAR_DELAY; stage++) begin
      clear_carrier[stage] <= clear_carrier[stage - 1];
    end
  end

  // The sums of the symbol's carrier are kept in a working copy, so that the carrier select stays out of
  // the one-cycle accumulation loop. The first event of a symbol starts from the carrier's sums, taken a
  // stage earlier; no other subband of the carrier can be within reach then.
  logic signed [31:0] lag_re_working;
  logic signed [31:0] lag_im_working;
  logic [31:0] power_working;
  logic signed [32:0] lag_re_next;
  logic signed [32:0] lag_im_next;
  logic [32:0] power_next;
  logic signed [31:0] lag_re_saturated;
  logic signed [31:0] lag_im_saturated;
  logic [31:0] power_saturated;

  function automatic logic signed [31:0] saturate32(logic signed [32:0] value);
    if (value[32] != value[31]) begin
      return value[32] ? 32'sh80000000 : 32'sh7FFFFFFF;
    end
    return value[31:0];
  endfunction

  assign lag_re_next = 33'(accumulate_first ? lag_re_start : lag_re_working) + 33'(lag_re_term);
  assign lag_im_next = 33'(accumulate_first ? lag_im_start : lag_im_working) + 33'(lag_im_term);
  assign power_next = 33'(accumulate_first ? power_start : power_working) + 33'(power_term);
  assign lag_re_saturated = saturate32(lag_re_next);
  assign lag_im_saturated = saturate32(lag_im_next);
  assign power_saturated = power_next[32] ? 32'hFFFFFFFF : power_next[31:0];

  always_ff @(posedge frontend_clock) begin
    if (accumulate_lag) begin
      lag_re_working <= lag_re_saturated;
      lag_im_working <= lag_im_saturated;
      power_working <= power_saturated;
    end
  end

  always_ff @(posedge frontend_clock) begin
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (clear_valid[CLEAR_DELAY-1] && clear_carrier[CLEAR_DELAY-1] == carrier[2:0]) begin
        lag_re[carrier] <= '0;
        lag_im[carrier] <= '0;
        power[carrier] <= '0;
      end else if (accumulate_lag && accumulate_carrier == carrier[2:0]) begin
        lag_re[carrier] <= lag_re_saturated;
        lag_im[carrier] <= lag_im_saturated;
        power[carrier] <= power_saturated;
      end
    end
  end

  always_ff @(posedge frontend_clock) begin
    if (reset) begin
      fit_request <= 1'b0;
    end else begin
      fit_request <= accumulate_lag & accumulate_fit;
    end
  end

  always_ff @(posedge frontend_clock) begin
    if (accumulate_lag) begin
      fit_carrier <= accumulate_carrier;
    end
  end

endmodule
