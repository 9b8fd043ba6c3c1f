// Element input register, subband position counting and drop rules.
module uleq_input_stage
  import uleq_pkg::*;
#(
  parameter int LANE_CYCLES = 1
) (
  input logic clk,
  input logic reset,
  input logic port_ready,

  // ELEMENT INPUT
  input logic [79:0] s_axis_tdata,
  input logic s_axis_tvalid,
  input logic s_axis_tlast,
  output logic s_axis_tready,
  input logic lane_room,

  // CONFIGURATION LOOKUP
  output logic lookup_start,
  output logic [2:0] start_carrier,
  output logic [2:0] lookup_carrier,
  input logic lookup_enable,
  input logic [1:0] lookup_modulation,
  input logic [2:0] lookup_mu,
  input logic lookup_first_slot,

  // ELEMENT BUS
  output element_t element,
  output logic element_valid,

  // STATUS AND COUNTERS
  input logic output_transfer,
  output logic position_lost,
  output logic [31:0] elements_in,
  output logic [31:0] elements_out,
  output logic [31:0] elements_dropped,
  output logic [31:0] framing_errors
);

  // INPUT REGISTER
  logic ready_q;
  logic accept;
  logic in_valid_q;
  logic in_last_q;
  logic [79:0] in_data_q;

  assign s_axis_tready = ready_q & port_ready;
  assign accept = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else if (LANE_CYCLES == 2) begin
      ready_q <= lane_room & ~accept;
    end else begin
      ready_q <= lane_room;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= accept;
    end
  end

  // Loaded every cycle so that the port goes straight to its flops; in_valid_q marks a transfer.
  always_ff @(posedge clk) begin
    in_data_q <= s_axis_tdata;
    in_last_q <= s_axis_tlast;
  end

  // TAG DECODE
  logic [15:0] tag;
  logic [2:0] tag_carrier;
  logic [8:0] tag_pair;
  logic tag_pair_ok;
  logic [3:0] tag_subband;

  assign tag = in_data_q[79:64];
  assign tag_carrier = tag[15:13];
  assign tag_pair = tag[8:0];

  always_comb begin
    tag_pair_ok = 1'b1;
    tag_subband = 4'd0;
    case (tag_pair)
      9'd0: tag_subband = 4'd0;
      9'd10: tag_subband = 4'd1;
      9'd20: tag_subband = 4'd2;
      9'd30: tag_subband = 4'd3;
      9'd40: tag_subband = 4'd4;
      9'd50: tag_subband = 4'd5;
      9'd60: tag_subband = 4'd6;
      9'd70: tag_subband = 4'd7;
      9'd80: tag_subband = 4'd8;
      9'd90: tag_subband = 4'd9;
      9'd100: tag_subband = 4'd10;
      9'd110: tag_subband = 4'd11;
      9'd120: tag_subband = 4'd12;
      9'd130: tag_subband = 4'd13;
      default: tag_pair_ok = 1'b0;
    endcase
  end

  // SUBBAND STATE
  logic lost_q;                 // dropping up to the first tlast after reset
  logic starting_q;             // next element opens a subband, position known
  logic framed_q;               // pair field of the subband was valid
  logic processed_q;            // subband of an active carrier
  logic beyond_q;               // expected length reached, waiting for tlast
  logic error_seen_q;           // overlong already counted in this subband
  logic [2:0] carrier_q;
  logic [3:0] subband_q;
  logic short_q;
  logic buffer_q;

  // POSITION STATE
  phase_t phase_q;
  logic [3:0] pair_q;
  logic [4:0] pair_subcarrier_q;
  logic [3:0] data_symbol_q;
  logic [7:0] subcarrier_q;
  logic [7:0] pair_base_q;

  // CURRENT ELEMENT
  logic framed;
  logic processed;
  logic counted;
  logic keep;
  logic [3:0] subband;
  logic short_subband;
  logic single_pair;
  logic last_pair;
  logic pair_last;
  logic symbol_last;
  logic data_symbol_last;
  logic expected_end;
  logic subband_end;
  logic early_last;
  logic overlong;
  logic framing_error;

  // While the position is lost, starting_q and framed_q stay low, so nothing below is counted.
  assign framed = starting_q ? tag_pair_ok : framed_q;
  assign lookup_start = in_valid_q & starting_q & (tag_pair == 9'd0);
  assign start_carrier = tag_carrier;
  assign lookup_carrier = starting_q ? tag_carrier : carrier_q;
  assign subband = starting_q ? tag_subband : subband_q;
  assign short_subband = starting_q ? (tag_subband == 4'd13) : short_q;
  assign processed = starting_q ? (tag_pair_ok & lookup_enable) : processed_q;

  assign single_pair = short_subband & (pair_q == 4'd6);
  assign last_pair = short_subband ? (pair_q == 4'd6) : (pair_q == 4'd9);
  assign pair_last = single_pair ? (pair_subcarrier_q == 5'd11) : (pair_subcarrier_q == 5'd23);
  assign symbol_last = (phase_q != PHASE_DATA) & pair_last & last_pair;
  assign data_symbol_last = data_symbol_q == 4'd11;
  assign expected_end = (phase_q == PHASE_DATA) & pair_last & data_symbol_last & last_pair;

  // Elements of a subband with a bad pair field are counted as one framing error and never judged on
  // their length.
  assign counted = in_valid_q & framed & ~beyond_q;
  assign keep = counted & processed;
  assign subband_end = expected_end | in_last_q;
  assign early_last = counted & in_last_q & ~expected_end;
  assign overlong = in_valid_q & framed_q & beyond_q & ~starting_q;
  assign framing_error = (in_valid_q & starting_q & ~tag_pair_ok) | early_last | (overlong & ~error_seen_q);

  // SUBBAND STATE UPDATE
  always_ff @(posedge clk) begin
    if (reset) begin
      lost_q <= 1'b1;
      starting_q <= 1'b0;
      framed_q <= 1'b0;
      processed_q <= 1'b0;
      beyond_q <= 1'b0;
      error_seen_q <= 1'b0;
      carrier_q <= '0;
      subband_q <= '0;
      short_q <= 1'b0;
    end else if (in_valid_q) begin
      starting_q <= in_last_q;
      if (in_last_q) begin
        lost_q <= 1'b0;
        beyond_q <= 1'b0;
        error_seen_q <= 1'b0;
      end else begin
        beyond_q <= beyond_q | (counted & expected_end);
        error_seen_q <= error_seen_q | overlong;
      end
      if (starting_q) begin
        framed_q <= tag_pair_ok;
        processed_q <= tag_pair_ok & lookup_enable;
        carrier_q <= tag_carrier;
        subband_q <= tag_subband;
        short_q <= tag_subband == 4'd13;
      end
    end
  end

  // POSITION UPDATE
  always_ff @(posedge clk) begin
    if (reset) begin
      phase_q <= PHASE_RS1;
      pair_q <= '0;
      pair_subcarrier_q <= '0;
      data_symbol_q <= '0;
      subcarrier_q <= '0;
      pair_base_q <= '0;
    end else if (in_valid_q & (in_last_q | (counted & expected_end))) begin
      phase_q <= PHASE_RS1;
      pair_q <= '0;
      pair_subcarrier_q <= '0;
      data_symbol_q <= '0;
      subcarrier_q <= '0;
      pair_base_q <= '0;
    end else if (counted) begin
      if (pair_last) begin
        pair_subcarrier_q <= '0;
      end else begin
        pair_subcarrier_q <= pair_subcarrier_q + 5'd1;
      end

      if (phase_q != PHASE_DATA) begin
        if (symbol_last) begin
          if (phase_q == PHASE_RS1) begin
            phase_q <= PHASE_RS2;
          end else begin
            phase_q <= PHASE_DATA;
          end
          pair_q <= '0;
          subcarrier_q <= '0;
        end else begin
          if (pair_last) begin
            pair_q <= pair_q + 4'd1;
          end
          subcarrier_q <= subcarrier_q + 8'd1;
        end
      end else begin
        if (pair_last & data_symbol_last) begin
          data_symbol_q <= '0;
          pair_q <= pair_q + 4'd1;
          subcarrier_q <= subcarrier_q + 8'd1;
          pair_base_q <= subcarrier_q + 8'd1;
        end else if (pair_last) begin
          data_symbol_q <= data_symbol_q + 4'd1;
          subcarrier_q <= pair_base_q;
        end else begin
          subcarrier_q <= subcarrier_q + 8'd1;
        end
      end
    end
  end

  // ESTIMATE BUFFER SELECT
  // Only a subband that reached its data phase moves the buffer on. One cut short in its reference
  // symbols leaves nothing for the lane to read, and toggling after it would let the next subband's
  // writes meet the lane's reads of the subband before it.
  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_q <= 1'b0;
    end else if (keep & subband_end & (phase_q == PHASE_DATA)) begin
      buffer_q <= ~buffer_q;
    end
  end

  // ELEMENT BUS
  element_t element_next;

  always_comb begin
    element_next.tag = tag;
    element_next.sample = in_data_q[63:0];
    element_next.carrier = lookup_carrier;
    element_next.subband = subband;
    element_next.phase = phase_q;
    element_next.subcarrier = subcarrier_q;
    element_next.pair = pair_q;
    element_next.pair_subcarrier = pair_subcarrier_q;
    element_next.data_symbol = data_symbol_q;
    element_next.single_pair = single_pair;
    element_next.short_subband = short_subband;
    element_next.symbol_first = (phase_q != PHASE_DATA) & (subcarrier_q == 8'd0);
    element_next.symbol_last = symbol_last;
    element_next.pair_last = pair_last;
    element_next.subband_last = subband_end;
    element_next.buffer = buffer_q;
    element_next.slot_start = starting_q & (tag_pair == 9'd0);
    element_next.first_slot = lookup_first_slot;
    element_next.modulation = lookup_modulation;
    element_next.mu = lookup_mu;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      element_valid <= 1'b0;
    end else begin
      element_valid <= keep;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      element <= element_next;
    end
  end

  // COUNTERS
  // A dropped element is one accepted last cycle that did not become valid on the element bus. It is
  // taken from those two flops: registered from the keep decision itself, it was reached only through
  // 100 ps of wire buffers after placement.
  logic accepted_q;
  logic dropped;
  logic framing_q;
  logic transfer_q;

  assign dropped = accepted_q & ~element_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted_q <= 1'b0;
      framing_q <= 1'b0;
      transfer_q <= 1'b0;
      elements_in <= '0;
      elements_out <= '0;
      elements_dropped <= '0;
      framing_errors <= '0;
    end else begin
      accepted_q <= in_valid_q;
      framing_q <= framing_error;
      transfer_q <= output_transfer;
      if (in_valid_q) begin
        elements_in <= elements_in + 32'd1;
      end
      if (transfer_q) begin
        elements_out <= elements_out + 32'd1;
      end
      if (dropped) begin
        elements_dropped <= elements_dropped + 32'd1;
      end
      if (framing_q) begin
        framing_errors <= framing_errors + 32'd1;
      end
    end
  end

  assign position_lost = lost_q;

endmodule
