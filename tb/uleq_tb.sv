module uleq_tb #(
  parameter int LANE_CYCLES = 2         // the rate that the block under test reports in BUILD
);

  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int ELEMENT_CAPACITY = 1 << 19;
  localparam int OUTPUT_CAPACITY = 1 << 19;
  localparam int EVENT_CAPACITY = 1 << 12;
  localparam int WATCHDOG_CYCLES = 10000;
  localparam int DRAIN_QUIET_CYCLES = 512;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 6;
  localparam int HOLD_CYCLES = 8;
  localparam int TIMED_RESET_CYCLES = 10;
  localparam realtime TIMED_RESET_DELAY = 0.2;
  localparam int OUTPUT_WAIT_EDGES = 16;

  // The bench's own checks of unknown values start only once the first reset of a domain has acted
  // through its synchronizer. Every valid and ready output is judged from the moment its reset pin falls.
  localparam int RESET_GRACE_EDGES = 4;

  // EVENT KINDS
  localparam logic [7:0] EVENT_WRITE = 8'h01;
  localparam logic [7:0] EVENT_READ = 8'h02;
  localparam logic [7:0] EVENT_CORE_RESET = 8'h03;
  localparam logic [7:0] EVENT_CFG_RESET = 8'h04;
  localparam logic [7:0] EVENT_DRAIN = 8'h05;
  localparam logic [7:0] EVENT_READ_RESPONSE = 8'h06;
  localparam logic [7:0] EVENT_CFG_RESET_TIMED = 8'h07;
  localparam logic [7:0] EVENT_ALTERNATIVES = 8'h08;

  // REGISTERS
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_BUILD = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [31:0] ID_VALUE = 32'h554C_4551;
  localparam logic [31:0] BUILD_VALUE = {20'd0, LANE_CYCLES == 1 ? 4'd8 : 4'd4, 4'd0, 4'(LANE_CYCLES)};
  localparam logic [31:0] STATUS_IN_RESET = 32'h0000_0100;
  localparam logic [31:0] STATUS_RESET_MASK = 32'h0000_01FF;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam int EXTRA_HOLD = 2;

  // PORTS
  logic clk_core;
  logic clk_cfg;
  logic rst_core_n;
  logic rst_cfg_n;

  logic [79:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  logic s_axis_tready;

  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready;

  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;

  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  uleq dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string case_name;
  real period_ns;
  realtime core_high;
  realtime core_low;
  realtime drive_skew;
  int unsigned gap_permille;
  int unsigned ready_permille;
  int unsigned stall_cycles;
  int unsigned seed;

  // VECTORS
  logic [83:0] element_memory [ELEMENT_CAPACITY];
  logic [67:0] expected_memory [OUTPUT_CAPACITY];
  logic [95:0] event_memory [EVENT_CAPACITY];
  int unsigned element_count;
  int unsigned expected_count;
  int unsigned event_count;

  // SHARED STATE
  logic failed;
  longint unsigned core_cycle;
  longint unsigned cfg_cycle;
  int unsigned accepted_count;
  longint unsigned first_accept_cycle;
  longint unsigned last_accept_cycle;
  int unsigned output_index;
  int unsigned output_quiet_edges;
  int unsigned resume_requests;
  int unsigned resume_served;
  int unsigned resume_line;
  int unsigned core_reset_falls;
  int unsigned cfg_reset_falls;
  logic core_checks_on;
  logic cfg_checks_on;
  int unsigned aw_count;
  int unsigned w_count;
  int unsigned b_count;
  int unsigned ar_count;
  int unsigned r_count;
  logic [1:0] last_bresp;
  logic [31:0] last_rdata;
  logic [1:0] last_rresp;
  int unsigned event_pointer;
  longint unsigned input_stall_cycles;
  longint unsigned output_stall_cycles;

  // ALTERNATIVE OUTPUTS
  // Lines alternative_line onwards hold two runs of alternative_length lines, and the outputs must
  // match one of them whole.
  logic alternative_armed;
  int unsigned alternative_line;
  int unsigned alternative_length;
  logic first_alternative_holds;
  logic second_alternative_holds;

  // FAILURE
  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("%0.3f ns: ERROR %s", $realtime, message);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // RANDOM NUMBERS
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // CLOCKS
  // clk_cfg toggles on every clk_core rising edge, so both rise together.
  initial begin
    int unsigned period_ps;
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (period_ps < 4) begin
      period_ps = 4;
    end
    core_high = (period_ps / 2) / 1000.0;
    core_low = (period_ps - period_ps / 2) / 1000.0;
    drive_skew = (period_ps / 4) / 1000.0;
    forever begin
      #(core_low);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(core_high);
      clk_core = 1'b0;
    end
  end

  // OUTPUT READY
  logic [31:0] ready_random;
  int unsigned stall_left;
  int unsigned release_left;

  logic ready_forced;
  logic ready_forced_value;

  // Held low until the first reset has acted, so a random start state never counts as an output.
  always @(posedge clk_core) begin
    if (!core_checks_on) begin
      m_axis_tready <= 1'b0;
    end else if (ready_forced) begin
      m_axis_tready <= ready_forced_value;
    end else if (stall_cycles != 0) begin
      if (stall_left != 0) begin
        m_axis_tready <= 1'b0;
        stall_left = stall_left - 1;
      end else if (release_left != 0) begin
        m_axis_tready <= 1'b1;
        release_left = release_left - 1;
      end else begin
        ready_random = next_random(ready_random);
        stall_left = stall_cycles;
        release_left = stall_cycles / 2 + ready_random % stall_cycles;
        m_axis_tready <= 1'b0;
      end
    end else if (ready_permille >= 1000) begin
      m_axis_tready <= 1'b1;
    end else begin
      ready_random = next_random(ready_random);
      m_axis_tready <= (ready_random % 1000) < ready_permille;
    end
  end

  // CORE DOMAIN MONITOR
  int unsigned core_reset_edges;
  int unsigned core_falls_seen;
  logic output_held;
  logic [64:0] output_held_word;
  longint unsigned progress_cycle;
  int unsigned cfg_handshakes_seen;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;

    // reset state
    if (!rst_core_n) begin
      core_reset_edges = core_reset_edges + 1;
    end else begin
      core_reset_edges = 0;
    end
    if (core_reset_edges > RESET_GRACE_EDGES) begin
      core_checks_on <= 1'b1;
    end

    // ports in reset
    if (!rst_core_n && s_axis_tready !== 1'b0) begin
      fail("s_axis_tready is high while rst_core_n is low");
    end
    if (!rst_core_n && m_axis_tvalid !== 1'b0) begin
      fail($sformatf("m_axis_tvalid is %b while rst_core_n is low, m_axis_tready %b", m_axis_tvalid, m_axis_tready));
    end

    // unknown controls
    if (core_checks_on && $isunknown({m_axis_tvalid, m_axis_tlast, s_axis_tready})) begin
      fail($sformatf("unknown control output: m_axis_tvalid %b m_axis_tlast %b s_axis_tready %b",
                     m_axis_tvalid, m_axis_tlast, s_axis_tready));
    end

    // output hold under backpressure
    if (output_held && rst_core_n && core_falls_seen == core_reset_falls) begin
      if (m_axis_tvalid !== 1'b1) begin
        fail("m_axis_tvalid fell before its transfer");
      end
      if ({m_axis_tlast, m_axis_tdata} !== output_held_word) begin
        fail($sformatf("output changed before its transfer: was tlast %b data %016h, now tlast %b data %016h",
                       output_held_word[64], output_held_word[63:0], m_axis_tlast, m_axis_tdata));
      end
    end
    output_held <= m_axis_tvalid === 1'b1 && !m_axis_tready;
    output_held_word <= {m_axis_tlast, m_axis_tdata};
    core_falls_seen <= core_reset_falls;

    // input transfers
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      if (accepted_count >= element_count || {s_axis_tlast, s_axis_tdata} !== element_memory[accepted_count][80:0]) begin
        fail($sformatf("element %0d accepted with data that the bench did not offer", accepted_count));
      end
      if (accepted_count == 0) begin
        first_accept_cycle <= core_cycle;
      end
      last_accept_cycle <= core_cycle;
      accepted_count <= accepted_count + 1;
      progress_cycle <= core_cycle;
    end

    // output transfers
    if (resume_requests != resume_served) begin
      if (output_index > resume_line) begin
        fail($sformatf("%0d outputs arrived before the core reset, at most %0d were expected",
                       output_index, resume_line));
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        fail("output transferred while the core is in reset");
      end
      output_index <= resume_line;
      resume_served <= resume_requests;
    end else if (m_axis_tvalid === 1'b1 && m_axis_tready && alternative_armed
                 && output_index >= alternative_line && output_index < alternative_line + alternative_length) begin
      compare_alternatives();
      progress_cycle <= core_cycle;
    end else if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (output_index >= expected_count) begin
        fail($sformatf("unexpected output %0d (only %0d expected): tlast %b data %016h",
                       output_index, expected_count, m_axis_tlast, m_axis_tdata));
      end else if ({m_axis_tlast, m_axis_tdata} !== expected_memory[output_index][64:0]) begin
        fail($sformatf("output %0d mismatch: expected tlast %b tag %04h gain %04h q %04h i %04h, got tlast %b tag %04h gain %04h q %04h i %04h",
                       output_index,
                       expected_memory[output_index][64],
                       expected_memory[output_index][63:48],
                       expected_memory[output_index][47:32],
                       expected_memory[output_index][31:16],
                       expected_memory[output_index][15:0],
                       m_axis_tlast,
                       m_axis_tdata[63:48],
                       m_axis_tdata[47:32],
                       m_axis_tdata[31:16],
                       m_axis_tdata[15:0]));
      end
      output_index <= output_index + 1;
      progress_cycle <= core_cycle;
    end

    // stall statistics
    if (s_axis_tvalid && s_axis_tready !== 1'b1 && rst_core_n) begin
      input_stall_cycles <= input_stall_cycles + 1;
    end
    if (m_axis_tvalid === 1'b1 && !m_axis_tready) begin
      output_stall_cycles <= output_stall_cycles + 1;
    end

    // drain detection
    if (m_axis_tvalid === 1'b0) begin
      output_quiet_edges <= output_quiet_edges + 1;
    end else begin
      output_quiet_edges <= 0;
    end

    // watchdog
    if (cfg_handshakes_seen != aw_count + ar_count + b_count + r_count) begin
      cfg_handshakes_seen <= aw_count + ar_count + b_count + r_count;
      progress_cycle <= core_cycle;
    end
    if (core_cycle > progress_cycle + longint'(WATCHDOG_CYCLES)) begin
      fail($sformatf("no progress for %0d cycles: %0d of %0d elements accepted, %0d of %0d outputs, %0d of %0d events done",
                     WATCHDOG_CYCLES, accepted_count, element_count, output_index, expected_count,
                     event_pointer, event_count));
    end
  end

  // OUTPUT INSIDE THE ALTERNATIVES
  task automatic compare_alternatives();
    logic [64:0] word;
    logic [64:0] first;
    logic [64:0] second;
    string outcome;
    word = {m_axis_tlast, m_axis_tdata};
    first = expected_memory[output_index][64:0];
    second = expected_memory[output_index + alternative_length][64:0];
    first_alternative_holds = first_alternative_holds && word === first;
    second_alternative_holds = second_alternative_holds && word === second;
    if (!first_alternative_holds && !second_alternative_holds) begin
      fail($sformatf("output %0d matches neither alternative: got tlast %b data %016h, first alternative tlast %b data %016h, second tlast %b data %016h",
                     output_index, word[64], word[63:0], first[64], first[63:0], second[64], second[63:0]));
    end
    if (output_index + 1 == alternative_line + alternative_length) begin
      if (first_alternative_holds && second_alternative_holds) begin
        outcome = "both alternatives";
      end else if (first_alternative_holds) begin
        outcome = "the first alternative";
      end else begin
        outcome = "the second alternative";
      end
      $display("%0.3f ns: outputs %0d to %0d match %s", $realtime, alternative_line, output_index, outcome);
      alternative_armed = 1'b0;
      output_index <= alternative_line + 2 * alternative_length;
    end else begin
      output_index <= output_index + 1;
    end
  endtask

  // s_axis_tready and m_axis_tvalid fall with the reset pin, before any clock edge
  always @(negedge rst_core_n) begin
    core_reset_falls = core_reset_falls + 1;
    #0.001;
    if (!rst_core_n && s_axis_tready !== 1'b0) begin
      fail("s_axis_tready did not fall when rst_core_n was asserted");
    end
    if (!rst_core_n && m_axis_tvalid !== 1'b0) begin
      fail("m_axis_tvalid did not fall when rst_core_n was asserted");
    end
  end

  // CFG DOMAIN MONITOR
  int unsigned cfg_reset_edges;
  int unsigned cfg_falls_seen;
  logic write_response_held;
  logic [1:0] write_response_word;
  logic read_response_held;
  logic [33:0] read_response_word;

  always @(posedge clk_cfg) begin
    cfg_cycle <= cfg_cycle + 1;

    // reset state
    if (!rst_cfg_n) begin
      cfg_reset_edges = cfg_reset_edges + 1;
    end else begin
      cfg_reset_edges = 0;
    end
    if (cfg_reset_edges > RESET_GRACE_EDGES) begin
      cfg_checks_on <= 1'b1;
    end

    // ports in reset
    if (!rst_cfg_n && {s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b000) begin
      fail($sformatf("AXI4-Lite ready high while rst_cfg_n is low: awready %b wready %b arready %b",
                     s_axil_awready, s_axil_wready, s_axil_arready));
    end
    if (!rst_cfg_n && {s_axil_bvalid, s_axil_rvalid} !== 2'b00) begin
      fail($sformatf("AXI4-Lite response valid while rst_cfg_n is low: bvalid %b (bready %b) rvalid %b (rready %b)",
                     s_axil_bvalid, s_axil_bready, s_axil_rvalid, s_axil_rready));
    end

    // unknown controls
    if (cfg_checks_on && $isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid})) begin
      fail($sformatf("unknown AXI4-Lite control output: awready %b wready %b bvalid %b arready %b rvalid %b",
                     s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
    end

    // write address and data are taken together
    if (s_axil_awvalid && s_axil_wvalid && s_axil_awready !== s_axil_wready) begin
      fail($sformatf("awready %b and wready %b differ while both channels are valid",
                     s_axil_awready, s_axil_wready));
    end

    // responses only for accepted requests
    if (cfg_checks_on && s_axil_bvalid === 1'b1 && b_count >= aw_count) begin
      fail("write response without an accepted write");
    end
    if (cfg_checks_on && s_axil_rvalid === 1'b1 && r_count >= ar_count) begin
      fail("read response without an accepted read");
    end

    // one transfer at a time on each channel
    if (cfg_checks_on && s_axil_awvalid && s_axil_awready === 1'b1
        && aw_count != b_count + ((s_axil_bvalid === 1'b1 && s_axil_bready) ? 1 : 0)) begin
      fail("write accepted while an earlier write response is outstanding");
    end
    if (cfg_checks_on && s_axil_arvalid && s_axil_arready === 1'b1
        && ar_count != r_count + ((s_axil_rvalid === 1'b1 && s_axil_rready) ? 1 : 0)) begin
      fail("read accepted while an earlier read response is outstanding");
    end

    // responses hold until taken
    if (cfg_falls_seen == cfg_reset_falls && rst_cfg_n) begin
      if (write_response_held && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== write_response_word)) begin
        fail("write response dropped or changed before bready");
      end
      if (read_response_held && (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== read_response_word)) begin
        fail("read response dropped or changed before rready");
      end
    end
    write_response_held <= s_axil_bvalid === 1'b1 && !s_axil_bready;
    write_response_word <= s_axil_bresp;
    read_response_held <= s_axil_rvalid === 1'b1 && !s_axil_rready;
    read_response_word <= {s_axil_rresp, s_axil_rdata};
    cfg_falls_seen <= cfg_reset_falls;

    // handshakes
    if (s_axil_awvalid && s_axil_awready === 1'b1) begin
      aw_count <= aw_count + 1;
    end
    if (s_axil_wvalid && s_axil_wready === 1'b1) begin
      w_count <= w_count + 1;
    end
    if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
      b_count <= b_count + 1;
      last_bresp <= s_axil_bresp;
    end
    if (s_axil_arvalid && s_axil_arready === 1'b1) begin
      ar_count <= ar_count + 1;
    end
    if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
      r_count <= r_count + 1;
      last_rdata <= s_axil_rdata;
      last_rresp <= s_axil_rresp;
    end

    // a response not taken when the reset pin fell is lost
    if (!rst_cfg_n) begin
      b_count <= aw_count;
      r_count <= ar_count;
    end
  end

  // AXI4-Lite readies and response valids fall with the reset pin
  always @(negedge rst_cfg_n) begin
    cfg_reset_falls = cfg_reset_falls + 1;
    #0.001;
    if (!rst_cfg_n && {s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b000) begin
      fail("an AXI4-Lite ready did not fall when rst_cfg_n was asserted");
    end
    if (!rst_cfg_n && {s_axil_bvalid, s_axil_rvalid} !== 2'b00) begin
      fail("an AXI4-Lite response valid did not fall when rst_cfg_n was asserted");
    end
  end

  // AXI4-LITE AGENT
  // The agent alone drives s_axil_* and rst_cfg_n. The sequencer posts one request at a time.
  int unsigned agent_requests;
  int unsigned agent_done;
  logic agent_ready;
  logic [7:0] request_kind;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [31:0] request_mask;
  logic [3:0] request_strobe;
  logic [1:0] request_response;
  logic request_hold;
  int unsigned request_event;
  logic [31:0] agent_random;

  // HELD RESPONSES
  logic write_held;
  int unsigned held_write_target;
  logic [31:0] held_write_data;
  logic [11:0] held_write_address;
  logic [1:0] held_write_response;
  string held_write_origin;
  logic read_held;
  int unsigned held_read_target;
  logic [31:0] held_read_data;
  logic [31:0] held_read_mask;
  logic [11:0] held_read_address;
  logic [1:0] held_read_response;
  string held_read_origin;

  task automatic cfg_edge();
    @(posedge clk_cfg);
    #(drive_skew);
  endtask

  task automatic response_delay();
    int unsigned delay;
    agent_random = next_random(agent_random);
    delay = agent_random % 4;
    if (ready_permille >= 1000 && gap_permille == 0 && stall_cycles == 0) begin
      delay = 0;
    end
    repeat (delay) cfg_edge();
  endtask

  // A held response is taken only after the next request of its channel has been offered for
  // HOLD_CYCLES, and the monitor fails the run if that request is accepted first.
  task automatic release_write();
    repeat (HOLD_CYCLES) cfg_edge();
    s_axil_bready = 1'b1;
    wait (b_count == held_write_target);
    #(drive_skew);
    s_axil_bready = 1'b0;
    write_held = 1'b0;
    if (last_bresp !== held_write_response) begin
      fail($sformatf("%s: held write of %08h to %03h: expected bresp %0d, got %0d",
                     held_write_origin, held_write_data, held_write_address, held_write_response, last_bresp));
    end
  endtask

  task automatic release_read();
    repeat (HOLD_CYCLES) cfg_edge();
    s_axil_rready = 1'b1;
    wait (r_count == held_read_target);
    #(drive_skew);
    s_axil_rready = 1'b0;
    read_held = 1'b0;
    if (last_rresp !== held_read_response || ((last_rdata ^ held_read_data) & held_read_mask) != 0) begin
      fail($sformatf("%s: held read of %03h: expected rresp %0d data %08h (mask %08h), got rresp %0d data %08h",
                     held_read_origin, held_read_address, held_read_response, held_read_data, held_read_mask,
                     last_rresp, last_rdata));
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input logic [1:0] response, input logic hold, input string origin);
    int unsigned target;
    target = aw_count + 1;
    cfg_edge();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    if (write_held) begin
      release_write();
    end
    wait (aw_count == target && w_count == target);
    #(drive_skew);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    agent_random = next_random(agent_random);
    s_axil_awaddr = agent_random[11:0];
    s_axil_wdata = next_random(agent_random);
    if (hold) begin
      wait (s_axil_bvalid === 1'b1);
      write_held = 1'b1;
      held_write_target = target;
      held_write_data = data;
      held_write_address = address;
      held_write_response = response;
      held_write_origin = origin;
      return;
    end
    response_delay();
    s_axil_bready = 1'b1;
    wait (b_count == target);
    #(drive_skew);
    s_axil_bready = 1'b0;
    if (last_bresp !== response) begin
      fail($sformatf("%s: write of %08h to %03h: expected bresp %0d, got %0d",
                     origin, data, address, response, last_bresp));
    end
  endtask

  // A read whose arvalid is already up is not offered again, so it can be raised inside a reset.
  task automatic axi_read(input logic [11:0] address, input logic [31:0] data, input logic [31:0] mask,
                          input logic [1:0] response, input logic hold, input string origin);
    int unsigned target;
    target = ar_count + 1;
    if (!s_axil_arvalid) begin
      cfg_edge();
      s_axil_araddr = address;
      s_axil_arvalid = 1'b1;
    end
    if (read_held) begin
      release_read();
    end
    wait (ar_count == target);
    #(drive_skew);
    s_axil_arvalid = 1'b0;
    agent_random = next_random(agent_random);
    s_axil_araddr = agent_random[11:0];
    if (hold) begin
      wait (s_axil_rvalid === 1'b1);
      read_held = 1'b1;
      held_read_target = target;
      held_read_data = data;
      held_read_mask = mask;
      held_read_address = address;
      held_read_response = response;
      held_read_origin = origin;
      return;
    end
    response_delay();
    s_axil_rready = 1'b1;
    wait (r_count == target);
    #(drive_skew);
    s_axil_rready = 1'b0;
    if (last_rresp !== response || ((last_rdata ^ data) & mask) != 0) begin
      fail($sformatf("%s: read of %03h: expected rresp %0d data %08h (mask %08h), got rresp %0d data %08h",
                     origin, address, response, data, mask, last_rresp, last_rdata));
    end
  endtask

  // The ID read is offered inside the reset and stays up, so it meets the first cycle after it.
  // Responses left waiting have their readies raised as the pin falls, and are lost.
  task automatic cfg_reset_pulse(input int unsigned cycles, input logic take_responses, input string origin);
    rst_cfg_n = 1'b0;
    s_axil_bready = take_responses;
    s_axil_rready = take_responses;
    repeat (cycles) cfg_edge();
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    s_axil_araddr = ADDRESS_ID;
    s_axil_arvalid = 1'b1;
    cfg_edge();
    rst_cfg_n = 1'b1;
    axi_read(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, RESPONSE_OKAY, 1'b0, origin);
  endtask

  // A write and then a read of one address, both responses left waiting with their readies low
  task automatic leave_responses(input logic [11:0] address, input logic [31:0] data);
    int unsigned write_target;
    int unsigned read_target;
    write_target = aw_count + 1;
    read_target = ar_count + 1;
    cfg_edge();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    wait (aw_count == write_target && w_count == write_target);
    #(drive_skew);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;

    cfg_edge();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    wait (ar_count == read_target);
    #(drive_skew);
    s_axil_arvalid = 1'b0;
    wait (s_axil_bvalid === 1'b1 && s_axil_rvalid === 1'b1);
  endtask

  initial begin
    rst_cfg_n = 1'b1;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    agent_requests = 0;
    agent_done = 0;
    agent_ready = 1'b0;
    agent_random = 32'h2545_F491;
    write_held = 1'b0;
    read_held = 1'b0;

    // first reset
    wait (drive_skew > 0.0);
    #(drive_skew);
    cfg_reset_pulse(CFG_RESET_CYCLES, 1'b0, "reset");
    axi_read(ADDRESS_BUILD, BUILD_VALUE, 32'hFFFF_FFFF, RESPONSE_OKAY, 1'b0, "reset");
    agent_ready = 1'b1;

    // requests
    forever begin
      wait (agent_requests != agent_done);
      case (request_kind)
        EVENT_WRITE: begin
          axi_write(request_address, request_data, request_strobe, request_response, request_hold,
                    $sformatf("event %0d", request_event));
        end
        EVENT_READ, EVENT_READ_RESPONSE: begin
          axi_read(request_address, request_data, request_mask, request_response, request_hold,
                   $sformatf("event %0d", request_event));
        end
        EVENT_CFG_RESET: begin
          if (request_hold) begin
            leave_responses(request_address, request_data);
            cfg_edge();
          end else begin
            #(drive_skew);
          end
          $display("%0.3f ns: clk_cfg reset, event %0d%s", $realtime, request_event,
                   request_hold ? ", write and read responses waiting" : "");
          cfg_reset_pulse(CFG_RESET_CYCLES, request_hold, $sformatf("event %0d", request_event));
        end
        EVENT_CFG_RESET_TIMED: begin
          @(posedge clk_core);
          #(TIMED_RESET_DELAY);
          cfg_reset_pulse(TIMED_RESET_CYCLES, 1'b0, $sformatf("event %0d", request_event));
        end
        default: begin
          fail($sformatf("agent got request kind %02h", request_kind));
        end
      endcase
      agent_done = agent_done + 1;
    end
  end

  // SEQUENCER
  logic [31:0] stream_random;
  logic offer_at_once;

  task automatic core_edge();
    @(posedge clk_core);
    #(drive_skew);
  endtask

  task automatic agent_idle();
    wait (agent_ready && agent_done == agent_requests);
  endtask

  task automatic post_request(input logic [7:0] kind, input logic [11:0] address, input logic [31:0] data,
                              input logic [31:0] mask, input logic [3:0] strobe, input logic [1:0] response,
                              input logic hold, input int unsigned number);
    agent_idle();
    request_kind = kind;
    request_address = address;
    request_data = data;
    request_mask = mask;
    request_strobe = strobe;
    request_response = response;
    request_hold = hold;
    request_event = number;
    agent_requests = agent_requests + 1;
  endtask

  task automatic offer_element(input int unsigned index);
    if (accepted_count > index) begin
      return;
    end
    if (!offer_at_once) begin
      stream_random = next_random(stream_random);
      while (stream_random % 1000 < gap_permille) begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata = {stream_random, next_random(stream_random), stream_random[15:0]};
        s_axis_tlast = stream_random[7];
        core_edge();
        stream_random = next_random(stream_random);
      end
    end
    offer_at_once = 1'b0;
    s_axis_tdata = element_memory[index][79:0];
    s_axis_tlast = element_memory[index][80];
    s_axis_tvalid = 1'b1;
    wait (accepted_count == index + 1);
    #(drive_skew);
    s_axis_tvalid = 1'b0;
  endtask

  // Outputs may stop short before a reset, so the monitor jumps to the resume line inside it.
  // The next element is offered through the reset and taken before any later event of its index.
  // It is always dropped, because its subband began before the first tlast after the reset.
  // With output_waiting, m_axis_tready is held low until an output waits and is raised as the pin falls.
  task automatic core_reset_pulse(input int unsigned resume, input int unsigned next_element,
                                  input logic output_waiting, input int unsigned number);
    agent_idle();
    if (resume > expected_count) begin
      fail($sformatf("event %0d resumes at output %0d beyond the %0d expected", number, resume, expected_count));
    end
    if (output_waiting) begin
      ready_forced_value = 1'b0;
      ready_forced = 1'b1;
      m_axis_tready = 1'b0;
      for (int i = 0; i < OUTPUT_WAIT_EDGES && m_axis_tvalid !== 1'b1; i++) begin
        core_edge();
      end
      if (m_axis_tvalid !== 1'b1) begin
        fail($sformatf("event %0d: no output waits at the core reset", number));
      end
      ready_forced_value = 1'b1;
      m_axis_tready = 1'b1;
    end
    $display("%0.3f ns: core reset before element %0d, outputs resume at %0d%s", $realtime, next_element, resume,
             output_waiting ? ", an output waiting" : "");
    rst_core_n = 1'b0;
    if (next_element < element_count) begin
      s_axis_tdata = element_memory[next_element][79:0];
      s_axis_tlast = element_memory[next_element][80];
      s_axis_tvalid = 1'b1;
      offer_at_once = 1'b1;
    end
    repeat (CORE_RESET_CYCLES) core_edge();
    post_request(EVENT_READ, ADDRESS_STATUS, STATUS_IN_RESET, STATUS_RESET_MASK, 4'h0, RESPONSE_OKAY, 1'b0, number);
    agent_idle();
    resume_line = resume;
    resume_requests = resume_requests + 1;
    repeat (2) core_edge();
    rst_core_n = 1'b1;
    ready_forced = 1'b0;
    if (next_element < element_count) begin
      offer_element(next_element);
    end
  endtask

  // The reset pin falls TIMED_RESET_DELAY after edge E, a clk_cfg edge or, with between set, the clk_core
  // edge between two of them. The next element is then accepted exactly at edge E + edges.
  task automatic timed_cfg_reset(input int unsigned edges, input logic between, input int unsigned next_element,
                                 input int unsigned number);
    longint unsigned planned;
    agent_idle();
    if (next_element >= element_count) begin
      fail($sformatf("event %0d: a timed clk_cfg reset needs an element after it", number));
    end
    core_edge();
    while (clk_cfg !== between) begin
      core_edge();
    end
    planned = core_cycle + edges;
    post_request(EVENT_CFG_RESET_TIMED, 12'h0, 32'h0, 32'h0, 4'h0, 2'b00, 1'b0, number);
    repeat (edges) core_edge();
    offer_at_once = 1'b1;
    offer_element(next_element);
    if (last_accept_cycle != planned) begin
      fail($sformatf("event %0d: element %0d accepted in cycle %0d, planned for cycle %0d", number, next_element,
                     last_accept_cycle, planned));
    end
    if (between) begin
      $display("%0.3f ns: clk_cfg reset %0.1f ns after a clk_core edge between clk_cfg edges, event %0d, element %0d accepted %0d clk_core edges later",
               $realtime, TIMED_RESET_DELAY, number, next_element, edges);
    end else begin
      $display("%0.3f ns: clk_cfg reset %0.1f ns after a clk_cfg edge, event %0d, element %0d accepted %0d clk_core edges later",
               $realtime, TIMED_RESET_DELAY, number, next_element, edges);
    end
  endtask

  task automatic arm_alternatives(input int unsigned line, input int unsigned length, input int unsigned number);
    if (alternative_armed) begin
      fail($sformatf("event %0d: only %0d of the %0d outputs from line %0d arrived before the next alternatives",
                     number, output_index - alternative_line, alternative_length, alternative_line));
    end
    if (length == 0 || line + 2 * length > expected_count || output_index > line) begin
      fail($sformatf("event %0d: alternatives of %0d lines from line %0d cannot be armed", number, length, line));
    end
    alternative_line = line;
    alternative_length = length;
    first_alternative_holds = 1'b1;
    second_alternative_holds = 1'b1;
    alternative_armed = 1'b1;
  endtask

  task automatic drain();
    s_axis_tvalid = 1'b0;
    repeat (DRAIN_QUIET_CYCLES) core_edge();
    wait (output_quiet_edges >= DRAIN_QUIET_CYCLES);
    #(drive_skew);
  endtask

  task automatic run_event(input int unsigned number);
    logic [95:0] entry;
    logic [7:0] kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [7:0] extra;
    logic [3:0] strobe;
    entry = event_memory[number];
    kind = entry[63:56];
    address = entry[51:40];
    data = entry[39:8];
    extra = entry[7:0];
    if (entry[55:52] != 0) begin
      fail($sformatf("event %0d: address %04h is wider than 12 bits", number, entry[55:40]));
    end
    if ((write_held && kind != EVENT_WRITE) || (read_held && kind != EVENT_READ && kind != EVENT_READ_RESPONSE)) begin
      fail($sformatf("event %0d: a held response must be followed by a request on its channel", number));
    end
    case (kind)
      EVENT_WRITE: begin
        strobe = extra[7:4] == 0 ? 4'hF : extra[7:4];
        post_request(kind, address, data, 32'h0, strobe, extra[1:0], extra[EXTRA_HOLD], number);
        agent_idle();
        core_edge();
      end
      EVENT_READ: begin
        post_request(kind, address, data, 32'hFFFF_FFFF, 4'h0, extra[1:0], extra[EXTRA_HOLD], number);
        agent_idle();
        core_edge();
      end
      EVENT_READ_RESPONSE: begin
        post_request(kind, address, data, 32'h0, 4'h0, extra[1:0], extra[EXTRA_HOLD], number);
        agent_idle();
        core_edge();
      end
      EVENT_CORE_RESET: begin
        core_reset_pulse(data, entry[95:64], extra[EXTRA_HOLD], number);
      end
      EVENT_CFG_RESET: begin
        post_request(kind, address, data, 32'h0, 4'hF, 2'b00, extra[EXTRA_HOLD], number);
      end
      EVENT_CFG_RESET_TIMED: begin
        timed_cfg_reset(extra[3:0], extra[4], entry[95:64], number);
      end
      EVENT_ALTERNATIVES: begin
        arm_alternatives(data, address, number);
      end
      EVENT_DRAIN: begin
        agent_idle();
        drain();
      end
      default: begin
        fail($sformatf("event %0d has unknown kind %02h", number, kind));
      end
    endcase
  endtask

  // VECTOR LOADING
  task automatic check_readable(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $fclose(descriptor);
  endtask

  task automatic load_vectors();
    string directory;
    directory = {"tests/cases/", case_name};
    check_readable({directory, "/elements.hex"});
    check_readable({directory, "/expected.hex"});
    check_readable({directory, "/events.hex"});
    if (failed) begin
      return;
    end
    $readmemh({directory, "/elements.hex"}, element_memory);
    $readmemh({directory, "/expected.hex"}, expected_memory);
    $readmemh({directory, "/events.hex"}, event_memory);

    element_count = ELEMENT_CAPACITY;
    for (int i = 0; i < ELEMENT_CAPACITY; i++) begin
      if (element_memory[i][83:80] === 4'hF) begin
        element_count = i;
        break;
      end
      if (element_memory[i][83:81] !== 3'b000 || $isunknown(element_memory[i])) begin
        fail($sformatf("elements.hex line %0d is malformed", i + 1));
        return;
      end
    end
    if (element_count == ELEMENT_CAPACITY) begin
      fail("elements.hex has no end marker within the bench's capacity");
      return;
    end

    expected_count = OUTPUT_CAPACITY;
    for (int i = 0; i < OUTPUT_CAPACITY; i++) begin
      if (expected_memory[i][67:64] === 4'hF) begin
        expected_count = i;
        break;
      end
      if (expected_memory[i][67:65] !== 3'b000 || $isunknown(expected_memory[i])) begin
        fail($sformatf("expected.hex line %0d is malformed", i + 1));
        return;
      end
    end
    if (expected_count == OUTPUT_CAPACITY) begin
      fail("expected.hex has no end marker within the bench's capacity");
      return;
    end

    event_count = EVENT_CAPACITY;
    for (int i = 0; i < EVENT_CAPACITY; i++) begin
      if (event_memory[i] === {24{4'hF}}) begin
        event_count = i;
        break;
      end
      if ($isunknown(event_memory[i])) begin
        fail($sformatf("events.hex line %0d is malformed", i + 1));
        return;
      end
      if (i > 0 && event_memory[i][95:64] < event_memory[i - 1][95:64]) begin
        fail($sformatf("events.hex line %0d is out of element order", i + 1));
        return;
      end
    end
    if (event_count == EVENT_CAPACITY) begin
      fail("events.hex has no end marker within the bench's capacity");
      return;
    end
    if (event_count > 0 && event_memory[event_count - 1][95:64] > element_count) begin
      fail("events.hex has an event beyond the end of the stream");
      return;
    end
    $display("case %s: %0d elements, %0d outputs, %0d events", case_name, element_count, expected_count, event_count);
  endtask

  initial begin
    failed = 1'b0;
    core_cycle = 0;
    cfg_cycle = 0;
    accepted_count = 0;
    first_accept_cycle = 0;
    last_accept_cycle = 0;
    output_index = 0;
    output_quiet_edges = 0;
    resume_requests = 0;
    resume_served = 0;
    resume_line = 0;
    core_reset_falls = 0;
    cfg_reset_falls = 0;
    core_checks_on = 1'b0;
    cfg_checks_on = 1'b0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    last_bresp = '0;
    last_rdata = '0;
    last_rresp = '0;
    core_reset_edges = 0;
    core_falls_seen = 0;
    output_held = 1'b0;
    output_held_word = '0;
    progress_cycle = 0;
    cfg_handshakes_seen = 0;
    cfg_reset_edges = 0;
    cfg_falls_seen = 0;
    write_response_held = 1'b0;
    write_response_word = '0;
    read_response_held = 1'b0;
    read_response_word = '0;
    stall_left = 0;
    release_left = 0;
    event_pointer = 0;
    input_stall_cycles = 0;
    output_stall_cycles = 0;
    alternative_armed = 1'b0;
    alternative_line = 0;
    alternative_length = 0;
    first_alternative_holds = 1'b0;
    second_alternative_holds = 1'b0;
    ready_forced = 1'b0;
    ready_forced_value = 1'b0;
    element_count = 0;
    expected_count = 0;
    event_count = 0;
    offer_at_once = 1'b0;

    rst_core_n = 1'b1;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // plusargs
    if (!$value$plusargs("case=%s", case_name)) begin
      fail("no +case=<name> given");
      wait (!failed);
    end
    if (!$value$plusargs("gaps=%d", gap_permille)) begin
      gap_permille = 0;
    end
    if (!$value$plusargs("ready=%d", ready_permille)) begin
      ready_permille = 1000;
    end
    if (!$value$plusargs("stall=%d", stall_cycles)) begin
      stall_cycles = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (gap_permille >= 1000 || stall_cycles * 2 >= WATCHDOG_CYCLES) begin
      fail("+gaps must be below 1000 and +stall below half the watchdog");
      wait (!failed);
    end
    stream_random = seed * 32'h9E37_79B9 ^ 32'h6A09_E667;
    ready_random = seed * 32'h85EB_CA6B ^ 32'hBB67_AE85;
    agent_random = seed * 32'hC2B2_AE35 ^ 32'h3C6E_F372;
    if (stream_random == 0) begin
      stream_random = 1;
    end
    if (ready_random == 0) begin
      ready_random = 1;
    end
    if (agent_random == 0) begin
      agent_random = 1;
    end

    load_vectors();
    if (failed) begin
      wait (!failed);
    end

    // first reset
    wait (drive_skew > 0.0);
    #(drive_skew);
    rst_core_n = 1'b0;
    repeat (CORE_RESET_CYCLES + 2) core_edge();
    rst_core_n = 1'b1;
    agent_idle();
    core_edge();

    // stream and events
    for (int unsigned element = 0; element <= element_count; element++) begin
      while (event_pointer < event_count && event_memory[event_pointer][95:64] == element) begin
        run_event(event_pointer);
        event_pointer = event_pointer + 1;
      end
      if (element < element_count) begin
        if (write_held || read_held) begin
          fail($sformatf("element %0d offered while a held response waits for the next request", element));
        end
        offer_element(element);
      end
    end

    // final drain
    agent_idle();
    if (write_held || read_held) begin
      fail("the run ends with a held response");
    end
    drain();
    if (output_index != expected_count) begin
      fail($sformatf("only %0d of %0d expected outputs arrived", output_index, expected_count));
    end

    // figures
    $display("elements accepted %0d, outputs %0d, events %0d", accepted_count, output_index, event_count);
    $display("cycles with an element refused %0d, with an output held %0d", input_stall_cycles, output_stall_cycles);
    if (case_name == "workload") begin
      if (accepted_count == 0) begin
        fail("the workload accepted no element");
      end
      $display("FIGURE elements_per_kcycle %0d",
               longint'(accepted_count) * 1000 / (last_accept_cycle - first_accept_cycle + 1));
    end
    $display("FIGURE cycles %0d", core_cycle);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
