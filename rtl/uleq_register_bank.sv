// AXI4-Lite register bank on the configuration clock.
module uleq_register_bank
  import uleq_pkg::*;
#(
  parameter int LANE_CYCLES = 1
) (
  input logic clk,
  input logic reset,
  input logic reset_early,
  input logic port_ready,

  // AXI4-LITE SLAVE
  // The byte offset within a word and the upper half of the write data select nothing.
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [11:0] s_axil_awaddr,
  input logic s_axil_awvalid,
  output logic s_axil_awready,
  input logic [31:0] s_axil_wdata,
  input logic [3:0] s_axil_wstrb,
  input logic s_axil_wvalid,
  output logic s_axil_wready,
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  input logic s_axil_bready,
  input logic [11:0] s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input logic s_axil_rready,

  // CONFIGURATION AND APPLY
  output carrier_config_t bank_config [CARRIERS],
  output logic [CARRIERS-1:0] apply_pending,
  input logic [CARRIERS-1:0] apply_done,

  // CORE STATUS, READ ON clk_core TIMED PATHS
  input carrier_config_t shadow [CARRIERS],
  input logic core_reset,
  input logic position_lost,
  input logic [31:0] elements_in,
  input logic [31:0] elements_out,
  input logic [31:0] elements_dropped,
  input logic [31:0] framing_errors,
  input logic [15:0] omega [CARRIERS],
  input logic signed [15:0] alpha [CARRIERS]
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [31:0] ID_VALUE = 32'h554C_4551;
  localparam logic [3:0] CARRIERS_SERVED = (LANE_CYCLES == 2) ? 4'd4 : 4'd8;
  localparam logic [3:0] LANE_CYCLES_FIELD = LANE_CYCLES[3:0];

  // GLOBAL REGISTER INDICES
  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_BUILD = 3'd1;
  localparam logic [2:0] REG_STATUS = 3'd2;
  localparam logic [2:0] REG_APPLY = 3'd3;
  localparam logic [2:0] REG_ELEMENTS_IN = 3'd4;
  localparam logic [2:0] REG_ELEMENTS_OUT = 3'd5;
  localparam logic [2:0] REG_ELEMENTS_DROPPED = 3'd6;
  localparam logic [2:0] REG_FRAMING_ERRORS = 3'd7;

  // CARRIER REGISTER INDICES
  localparam logic [2:0] REG_CONTROL = 3'd0;
  localparam logic [2:0] REG_SCRAMBLING = 3'd1;
  localparam logic [2:0] REG_LOADING = 3'd2;
  localparam logic [2:0] REG_REGULARIZATION = 3'd3;
  localparam logic [2:0] REG_DOPPLER = 3'd4;

  // WRITE HANDSHAKE
  logic write_ready_q;
  logic write_fire;
  logic bvalid_q;
  logic [1:0] bresp_q;

  assign s_axil_awready = write_ready_q & port_ready;
  assign s_axil_wready = write_ready_q & port_ready;
  assign write_fire = s_axil_awvalid & s_axil_awready & s_axil_wvalid & s_axil_wready;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ready_q <= 1'b0;
    end else begin
      write_ready_q <= s_axil_awvalid & s_axil_wvalid & ~write_ready_q & ~bvalid_q;
    end
  end

  // WRITE REQUEST REGISTER
  // The request is captured in the cycle in which the ready is raised. Address and data must then stay
  // stable until the transfer, so the decode below runs from flops and not from the ports.
  logic [11:2] write_address_q;
  logic [15:0] write_data_q;
  logic [1:0] write_strobe_q;

  always_ff @(posedge clk) begin
    if (~write_ready_q) begin
      write_address_q <= s_axil_awaddr[11:2];
      write_data_q <= s_axil_wdata[15:0];
      write_strobe_q <= s_axil_wstrb[1:0];
    end
  end

  // WRITE DECODE
  logic write_global;
  logic write_carrier;
  logic [2:0] write_index;
  logic [2:0] write_carrier_number;
  logic [15:0] write_mask;
  logic write_apply;
  logic write_config;
  logic write_config_pending;
  logic write_unmapped;
  carrier_config_t write_old;
  logic [15:0] write_old_word;
  logic [15:0] write_word;
  logic control_refused;
  logic write_error;

  assign write_global = write_address_q[11:5] == 7'd0;
  assign write_carrier = write_address_q[11:8] == 4'd1;
  assign write_index = write_address_q[4:2];
  assign write_carrier_number = write_address_q[7:5];
  assign write_mask = {{8{write_strobe_q[1]}}, {8{write_strobe_q[0]}}};

  assign write_apply = write_global & (write_index == REG_APPLY);
  assign write_config = write_carrier & (write_index <= REG_REGULARIZATION);
  assign write_config_pending = apply_pending[write_carrier_number];
  assign write_unmapped = ~write_apply & ~write_config;

  // Every carrier register is 16 bits wide. CONTROL is judged on the value it would hold after the strobes
  // are applied.
  assign write_old = bank_config[write_carrier_number];

  always_comb begin
    case (write_index)
      REG_CONTROL: write_old_word = {1'b0, write_old.mu, write_old.rs2, write_old.rs1, 1'b0, write_old.modulation, write_old.enable};
      REG_SCRAMBLING: write_old_word = write_old.scrambling_id;
      REG_LOADING: write_old_word = write_old.loading;
      default: write_old_word = {2'd0, write_old.regularization};
    endcase
  end

  assign write_word = (write_data_q & write_mask) | (write_old_word & ~write_mask);
  assign control_refused = (write_word[2:1] == 2'd3) | (write_word[7:4] >= write_word[11:8]) | (write_word[11:8] > 4'd13);

  assign write_error = write_unmapped | (write_config & write_config_pending) | (write_config & (write_index == REG_CONTROL) & control_refused);

  // WRITE RESPONSE
  always_ff @(posedge clk) begin
    if (reset) begin
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end else if (write_fire) begin
      bvalid_q <= 1'b1;
      bresp_q <= write_error ? RESP_SLVERR : RESP_OKAY;
    end else if (s_axil_bvalid & s_axil_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  // The valids fall with the readies as the reset pin falls, two edges before the flops are cleared.
  assign s_axil_bvalid = bvalid_q & port_ready;
  assign s_axil_bresp = bresp_q;

  // CARRIER CONFIGURATION
  logic write_accepted;
  carrier_config_t write_new;

  assign write_accepted = write_fire & write_config & ~write_error;

  always_comb begin
    write_new = write_old;
    case (write_index)
      REG_CONTROL: begin
        write_new.enable = write_word[0];
        write_new.modulation = write_word[2:1];
        write_new.rs1 = write_word[7:4];
        write_new.rs2 = write_word[11:8];
        write_new.mu = write_word[14:12];
      end
      REG_SCRAMBLING: write_new.scrambling_id = write_word;
      REG_LOADING: write_new.loading = write_word;
      default: write_new.regularization = write_word[13:0];
    endcase
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      if (reset) begin
        bank_config[c] <= CARRIER_CONFIG_RESET;
      end else if (write_accepted && (write_carrier_number == c[2:0])) begin
        bank_config[c] <= write_new;
      end
    end
  end

  // APPLY
  // A request for a carrier that is already pending merges with it, so a completion can never clear a
  // request that the core has not seen. The bits are cleared one edge ahead of the configuration, since
  // the core decides a copy on a sample of them two clk_core cycles old and copies the configuration as
  // it stands.
  logic [CARRIERS-1:0] apply_set;

  assign apply_set = (write_fire & write_apply & write_strobe_q[0]) ? write_data_q[7:0] : '0;

  always_ff @(posedge clk) begin
    if (reset | reset_early) begin
      apply_pending <= '0;
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (apply_pending[c]) begin
          apply_pending[c] <= ~apply_done[c];
        end else begin
          apply_pending[c] <= apply_set[c];
        end
      end
    end
  end

  // READ HANDSHAKE
  logic read_ready_q;
  logic read_fire;
  logic rvalid_q;
  logic [1:0] rresp_q;
  logic [31:0] rdata_q;

  assign s_axil_arready = read_ready_q & port_ready;
  assign read_fire = s_axil_arvalid & s_axil_arready;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_ready_q <= 1'b0;
    end else begin
      read_ready_q <= s_axil_arvalid & ~read_ready_q & ~rvalid_q;
    end
  end

  // READ REQUEST REGISTER
  logic [11:2] read_address_q;

  always_ff @(posedge clk) begin
    if (~read_ready_q) begin
      read_address_q <= s_axil_araddr[11:2];
    end
  end

  // READ DECODE
  logic read_global;
  logic read_carrier;
  logic [2:0] read_index;
  logic [2:0] read_carrier_number;
  carrier_config_t read_config;
  logic [7:0] shadow_enable;
  logic [31:0] read_data;
  logic read_mapped;

  assign read_global = read_address_q[11:5] == 7'd0;
  assign read_carrier = read_address_q[11:8] == 4'd1;
  assign read_index = read_address_q[4:2];
  assign read_carrier_number = read_address_q[7:5];
  assign read_config = bank_config[read_carrier_number];

  // Whole entries are copied first, since Icarus cannot take a member of an indexed array. Only the
  // enable bits are read.
  /* verilator lint_off UNUSEDSIGNAL */
  carrier_config_t [CARRIERS-1:0] shadow_entries;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar c = 0; c < CARRIERS; c++) begin : g_shadow_enable
    assign shadow_entries[c] = shadow[c];
    assign shadow_enable[c] = shadow_entries[c].enable;
  end

  always_comb begin
    read_data = '0;
    read_mapped = 1'b0;
    if (read_global) begin
      read_mapped = 1'b1;
      case (read_index)
        REG_ID: read_data = ID_VALUE;
        REG_BUILD: read_data = {20'd0, CARRIERS_SERVED, 4'd0, LANE_CYCLES_FIELD};
        REG_STATUS: read_data = {22'd0, position_lost, core_reset, shadow_enable};
        REG_APPLY: read_data = {24'd0, apply_pending};
        REG_ELEMENTS_IN: read_data = elements_in;
        REG_ELEMENTS_OUT: read_data = elements_out;
        REG_ELEMENTS_DROPPED: read_data = elements_dropped;
        REG_FRAMING_ERRORS: read_data = framing_errors;
      endcase
    end else if (read_carrier) begin
      read_mapped = read_index <= REG_DOPPLER;
      case (read_index)
        REG_CONTROL: read_data = {17'd0, read_config.mu, read_config.rs2, read_config.rs1, 1'b0, read_config.modulation, read_config.enable};
        REG_SCRAMBLING: read_data = {16'd0, read_config.scrambling_id};
        REG_LOADING: read_data = {16'd0, read_config.loading};
        REG_REGULARIZATION: read_data = {18'd0, read_config.regularization};
        REG_DOPPLER: read_data = {alpha[read_carrier_number], omega[read_carrier_number]};
        default: read_data = '0;
      endcase
    end
  end

  // READ RESPONSE
  always_ff @(posedge clk) begin
    if (reset) begin
      rvalid_q <= 1'b0;
      rresp_q <= RESP_OKAY;
    end else if (read_fire) begin
      rvalid_q <= 1'b1;
      rresp_q <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axil_rvalid & s_axil_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      rdata_q <= read_data;
    end
  end

  assign s_axil_rvalid = rvalid_q & port_ready;
  assign s_axil_rresp = rresp_q;
  assign s_axil_rdata = rdata_q;

endmodule
