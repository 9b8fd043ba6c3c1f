// Hard decision of one part of an equalized symbol, and its error.
module uleq_slicer (
  input logic [1:0] modulation,
  input logic signed [15:0] value,
  output logic signed [15:0] error
);

  // LEVELS
  // QPSK, 16-QAM and 64-QAM levels. A function holds them, since Icarus takes no array parameter.
  localparam int LEVELS = 7;

  function automatic logic signed [15:0] level_value(int index);
    case (index)
      0: return 16'sd11585;
      1: return 16'sd5181;
      2: return 16'sd15543;
      3: return 16'sd2528;
      4: return 16'sd7584;
      5: return 16'sd12640;
      default: return 16'sd17696;
    endcase
  endfunction

  // MAGNITUDE THRESHOLDS
  // Each threshold is compared on the signed value, so no absolute value is formed. Zero counts as
  // positive.
  function automatic logic below(logic signed [15:0] part, logic signed [16:0] threshold);
    logic signed [16:0] extended;
    extended = 17'(part);
    if (part < 0) begin
      return extended > -threshold;
    end
    return extended < threshold;
  endfunction

  logic negative;
  logic [LEVELS-1:0] chosen;

  assign negative = value < 0;

  always_comb begin
    logic qam16;
    logic qam64;
    qam16 = modulation == uleq_pkg::MODULATION_16QAM;
    qam64 = modulation != uleq_pkg::MODULATION_QPSK && !qam16;
    chosen[0] = modulation == uleq_pkg::MODULATION_QPSK;
    chosen[1] = qam16 && below(value, 17'sd10362);
    chosen[2] = qam16 && !below(value, 17'sd10362);
    chosen[3] = qam64 && below(value, 17'sd5056);
    chosen[4] = qam64 && !below(value, 17'sd5056) && below(value, 17'sd10112);
    chosen[5] = qam64 && !below(value, 17'sd10112) && below(value, 17'sd15168);
    chosen[6] = qam64 && !below(value, 17'sd15168);
  end

  // ERROR
  // e = sat(d - x') with d = +-level. The decision has the sign of the value and a magnitude below 2^15,
  // so the difference never saturates. Every candidate difference is formed while the level is chosen,
  // and one-hot selection follows.
  always_comb begin
    error = '0;
    for (int level = 0; level < LEVELS; level++) begin
      logic signed [15:0] candidate;
      candidate = (negative ? -level_value(level) : level_value(level)) - value;
      error = error | ({16{chosen[level]}} & candidate);
    end
  end

endmodule
