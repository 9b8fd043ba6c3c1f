// Hard decision of one part of an equalized symbol, and its error.
module uleq_slicer (
  input logic [1:0] modulation,
  input logic signed [15:0] value,
  output logic signed [15:0] error
);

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

  // LEVEL
  logic signed [16:0] level;

  always_comb begin
    if (modulation == uleq_pkg::MODULATION_QPSK) begin
      level = 17'sd11585;
    end else if (modulation == uleq_pkg::MODULATION_16QAM) begin
      level = below(value, 17'sd10362) ? 17'sd5181 : 17'sd15543;
    end else if (below(value, 17'sd5056)) begin
      level = 17'sd2528;
    end else if (below(value, 17'sd10112)) begin
      level = 17'sd7584;
    end else if (below(value, 17'sd15168)) begin
      level = 17'sd12640;
    end else begin
      level = 17'sd17696;
    end
  end

  // ERROR
  logic signed [16:0] decision;
  logic signed [17:0] difference;

  assign decision = value < 0 ? -level : level;
  assign difference = 18'(decision) - 18'(value);

  always_comb begin
    if (difference > 18'sd32767) begin
      error = 16'sh7fff;
    end else if (difference < -18'sd32768) begin
      error = 16'sh8000;
    end else begin
      error = 16'(difference);
    end
  end

endmodule
