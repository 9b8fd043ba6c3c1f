// Per-carrier configuration shadows of the core, loaded at slot starts.
module uleq_carrier_shadows
  import uleq_pkg::*;
(
  input logic clk,
  input logic reset,

  // REGISTER BANK
  input carrier_config_t bank_config [CARRIERS],
  input logic [CARRIERS-1:0] apply_pending,
  output logic [CARRIERS-1:0] apply_done,

  // INPUT STAGE LOOKUP
  input logic lookup_start,
  input logic [2:0] start_carrier,
  input logic [2:0] lookup_carrier,
  output logic lookup_enable,
  output logic [1:0] lookup_modulation,
  output logic [2:0] lookup_mu,
  output logic lookup_first_slot,

  // CORE VIEW
  output carrier_config_t shadow [CARRIERS],
  output logic [CARRIERS-1:0] model_clear
);

  logic [CARRIERS-1:0] pending_q;
  logic [CARRIERS-1:0] pending_sample_q;
  logic [CARRIERS-1:0] copied_q;
  logic [CARRIERS-1:0] copy;
  logic [CARRIERS-1:0] copy_q;
  logic [CARRIERS-1:0] done_q;
  logic copy_now;
  logic [CARRIERS-1:0] first_slot;

  // PENDING SAMPLE
  // Two stages, so that an apply whose response was given at least two clk_core cycles before the slot's
  // first element was accepted is seen when that element is decoded one cycle later.
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q <= '0;
      pending_sample_q <= '0;
    end else begin
      pending_q <= apply_pending;
      pending_sample_q <= pending_q;
    end
  end

  // COPY DECISION
  // A carrier that has just copied ignores its pending bit until the bank is seen to have cleared it.
  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      copy[c] = lookup_start & (start_carrier == c[2:0]) & pending_sample_q[c] & ~copied_q[c];
    end
  end

  assign copy_now = |copy;

  always_ff @(posedge clk) begin
    if (reset) begin
      copied_q <= '0;
    end else begin
      copied_q <= (copied_q & pending_sample_q) | copy;
    end
  end

  // SHADOW REGISTERS
  always_ff @(posedge clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      if (reset) begin
        shadow[c] <= CARRIER_CONFIG_RESET;
      end else if (copy[c]) begin
        shadow[c] <= bank_config[c];
      end
    end
  end

  // FIRST-SLOT FLAGS
  always_ff @(posedge clk) begin
    if (reset) begin
      first_slot <= '1;
    end else if (lookup_start) begin
      first_slot[start_carrier] <= copy_now;
    end
  end

  // LOOKUP FOR THE DECODED ELEMENT
  // The element that starts a slot already carries the configuration copied at that start.
  // Only the fields that travel with the element are read from the selected configurations.
  /* verilator lint_off UNUSEDSIGNAL */
  carrier_config_t bank_selected;
  carrier_config_t shadow_selected;
  /* verilator lint_on UNUSEDSIGNAL */

  assign bank_selected = bank_config[lookup_carrier];
  assign shadow_selected = shadow[lookup_carrier];
  assign lookup_enable = copy_now ? bank_selected.enable : shadow_selected.enable;
  assign lookup_modulation = copy_now ? bank_selected.modulation : shadow_selected.modulation;
  assign lookup_mu = copy_now ? bank_selected.mu : shadow_selected.mu;
  assign lookup_first_slot = lookup_start ? copy_now : first_slot[lookup_carrier];

  // COMPLETION TO THE BANK
  // Two clk_core cycles long, so that exactly one clk_cfg edge sees it.
  always_ff @(posedge clk) begin
    if (reset) begin
      copy_q <= '0;
      done_q <= '0;
    end else begin
      copy_q <= copy;
      done_q <= copy_q;
    end
  end

  assign apply_done = copy_q | done_q;

  // MODEL CLEAR
  assign model_clear = copy_q | {CARRIERS{reset}};

endmodule
