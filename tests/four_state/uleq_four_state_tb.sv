module uleq_four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // RUN LENGTHS
  localparam int ELEMENT_CAPACITY = 1 << 15;
  localparam int EVENT_CAPACITY = 1 << 10;
  localparam int CFG_RELEASE_CYCLES = 16;     // clk_core cycles
  localparam int CORE_RELEASE_CYCLES = 24;    // clk_core cycles
  localparam int OUTPUT_HOLD_CYCLES = 40;     // m_axis_tready low after the core reset
  localparam int HANDSHAKE_LIMIT = 200;       // clk_cfg cycles

  // The synchronous resets act from the third rising edge of a domain's clock, so checks begin at the
  // fifth edge, while the reset pins are still low.
  localparam int RESET_ACT_EDGES = 4;

  // EVENT KINDS
  localparam logic [7:0] EVENT_WRITE = 8'h01;
  localparam logic [7:0] EVENT_READ = 8'h02;
  localparam logic [7:0] EVENT_READ_RESPONSE = 8'h06;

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

  // VECTORS
  string element_file;
  string event_file;
  logic [83:0] element_memory [ELEMENT_CAPACITY];
  logic [95:0] event_memory [EVENT_CAPACITY];
  int unsigned element_count;
  int unsigned event_count;
  int unsigned traffic_cycles;

  initial begin
    if (!$value$plusargs("elements=%s", element_file)) begin
      element_file = "tests/cases/short_subband/elements.hex";
    end
    if (!$value$plusargs("events=%s", event_file)) begin
      event_file = "tests/cases/short_subband/events.hex";
    end
    if (!$value$plusargs("traffic=%d", traffic_cycles)) begin
      traffic_cycles = 1200;
    end

    $readmemh(element_file, element_memory);
    $readmemh(event_file, event_memory);

    // A missing or malformed file leaves unknown words, so the end marker is never found.
    element_count = 0;
    while (element_count < ELEMENT_CAPACITY && element_memory[element_count][83:80] !== 4'hF) begin
      if ($isunknown(element_memory[element_count])) begin
        $fatal(1, "four_state: %s has no end marker or an unreadable line %0d", element_file, element_count + 1);
      end
      element_count++;
    end
    event_count = 0;
    while (event_count < EVENT_CAPACITY && event_memory[event_count] !== '1) begin
      if ($isunknown(event_memory[event_count])) begin
        $fatal(1, "four_state: %s has no end marker or an unreadable line %0d", event_file, event_count + 1);
      end
      event_count++;
    end
    if (element_count == 0 || element_count == ELEMENT_CAPACITY || event_count == EVENT_CAPACITY) begin
      $fatal(1, "four_state: %0d elements and %0d events read, the stream cannot run", element_count, event_count);
    end
  end

  // CLOCKS
  // clk_cfg toggles on every rising edge of clk_core, so both rise together.
  initial begin
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    forever begin
      #0.471;
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #0.470;
      clk_core = 1'b0;
    end
  end

  // STATIC INPUTS
  initial begin
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
  end

  // RESETS
  // Both pins are low from time zero and rise between clock edges, the clk_cfg domain first.
  longint unsigned core_cycle;

  initial begin
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (CFG_RELEASE_CYCLES) @(negedge clk_core);
    rst_cfg_n = 1'b1;
    repeat (CORE_RELEASE_CYCLES - CFG_RELEASE_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
  end

  // UNKNOWN CHECKS
  int unsigned core_edges;
  int unsigned cfg_edges;
  longint unsigned check_count;
  longint unsigned unknown_count;
  int unsigned harness_errors;

  task automatic check(input string name, input logic unknown, input string value);
    check_count++;
    if (unknown) begin
      unknown_count++;
      $display("four_state: %0.3f ns, core cycle %0d: %s is %s", $realtime, core_cycle, name, value);
    end
  endtask

  always @(posedge clk_cfg) begin
    cfg_edges++;
  end

  // Values are read at the edge before any flop of the design updates, as a receiving flop sees them.
  always @(posedge clk_core) begin
    core_cycle++;
    core_edges++;

    if (core_edges > RESET_ACT_EDGES) begin
      check("s_axis_tready", $isunknown(s_axis_tready), $sformatf("%b", s_axis_tready));
      check("m_axis_tvalid", $isunknown(m_axis_tvalid), $sformatf("%b", m_axis_tvalid));
      check("m_axis_tlast", $isunknown(m_axis_tlast), $sformatf("%b", m_axis_tlast));
      check("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out));
    end

    if (cfg_edges > RESET_ACT_EDGES) begin
      check("s_axil_awready", $isunknown(s_axil_awready), $sformatf("%b", s_axil_awready));
      check("s_axil_wready", $isunknown(s_axil_wready), $sformatf("%b", s_axil_wready));
      check("s_axil_bvalid", $isunknown(s_axil_bvalid), $sformatf("%b", s_axil_bvalid));
      check("s_axil_bresp", $isunknown(s_axil_bresp), $sformatf("%b", s_axil_bresp));
      check("s_axil_arready", $isunknown(s_axil_arready), $sformatf("%b", s_axil_arready));
      check("s_axil_rvalid", $isunknown(s_axil_rvalid), $sformatf("%b", s_axil_rvalid));
      check("s_axil_rresp", $isunknown(s_axil_rresp), $sformatf("%b", s_axil_rresp));
    end
  end

  // OUTPUT READY
  // Held low through the core reset and a while after it, so that an output valid flop left without reset
  // keeps its unknown value long enough to be seen. Then stalled one cycle in seven.
  always @(posedge clk_core) begin
    if (!rst_core_n || core_cycle < CORE_RELEASE_CYCLES + OUTPUT_HOLD_CYCLES) begin
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= core_cycle % 7 != 3;
    end
  end

  // ELEMENT STREAM
  logic configured;
  logic traffic_done;
  int unsigned offered_index;
  int unsigned accepted_count;
  int unsigned output_count;

  initial begin
    configured = 1'b0;
    traffic_done = 1'b0;
    offered_index = 0;
    accepted_count = 0;
    output_count = 0;

    wait (rst_core_n && configured);
    @(posedge clk_core);

    // Offers one element at a time and leaves tvalid low one cycle in eleven.
    repeat (traffic_cycles) begin
      if (s_axis_tvalid && s_axis_tready === 1'b1) begin
        accepted_count++;
        offered_index++;
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        output_count++;
      end

      if (!s_axis_tvalid || s_axis_tready === 1'b1) begin
        if (offered_index < element_count && core_cycle % 11 != 5) begin
          s_axis_tvalid <= 1'b1;
          s_axis_tlast <= element_memory[offered_index][80];
          s_axis_tdata <= element_memory[offered_index][79:0];
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end

      @(posedge clk_core);
    end

    // stop offering
    while (s_axis_tvalid && s_axis_tready !== 1'b1) begin
      @(posedge clk_core);
    end
    if (s_axis_tvalid) begin
      accepted_count++;
    end
    s_axis_tvalid <= 1'b0;
    traffic_done = 1'b1;
  end

  // REGISTER ACCESS
  int unsigned write_count;
  int unsigned read_count;

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int unsigned waited;
    s_axil_awaddr <= address;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata <= data;
    s_axil_wstrb <= strobe;
    s_axil_wvalid <= 1'b1;

    waited = 0;
    @(posedge clk_cfg);
    while (s_axil_awready !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      waited++;
      @(posedge clk_cfg);
    end
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;

    while (s_axil_bvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      waited++;
      @(posedge clk_cfg);
    end
    if (waited >= HANDSHAKE_LIMIT) begin
      harness_errors++;
      $display("four_state: write to 0x%03h got no response", address);
    end
    write_count++;
  endtask

  task automatic axil_read(input logic [11:0] address);
    int unsigned waited;
    s_axil_araddr <= address;
    s_axil_arvalid <= 1'b1;

    waited = 0;
    @(posedge clk_cfg);
    while (s_axil_arready !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      waited++;
      @(posedge clk_cfg);
    end
    s_axil_arvalid <= 1'b0;

    while (s_axil_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      waited++;
      @(posedge clk_cfg);
    end
    if (waited >= HANDSHAKE_LIMIT) begin
      harness_errors++;
      $display("four_state: read of 0x%03h got no response", address);
    end
    read_count++;
  endtask

  initial begin
    write_count = 0;
    read_count = 0;
    harness_errors = 0;

    wait (rst_cfg_n);
    repeat (4) @(posedge clk_cfg);

    // The case's register events before its first element carry the carrier configuration.
    for (int index = 0; index < event_count && event_memory[index][95:64] == 0; index++) begin
      case (event_memory[index][63:56])
        EVENT_WRITE: axil_write(event_memory[index][51:40], event_memory[index][39:8], 4'hF);
        EVENT_READ,
        EVENT_READ_RESPONSE: axil_read(event_memory[index][51:40]);
        default: ;
      endcase
    end
    configured = 1'b1;

    // ACCESSES DURING TRAFFIC
    wait (rst_core_n);
    repeat (20) @(posedge clk_cfg);
    axil_read(12'h000);         // ID
    axil_read(12'h004);         // BUILD
    axil_read(12'h008);         // STATUS
    axil_read(12'h00C);         // APPLY
    axil_write(12'h1E0, 32'h0000_3B21, 4'hF);   // carrier 7 CONTROL
    axil_write(12'h108, 32'h0000_0040, 4'h3);   // carrier 0 LOADING
    axil_write(12'h000, 32'h0000_0000, 4'hF);   // read-only
    axil_read(12'hFFC);         // unmapped
    repeat (100) @(posedge clk_cfg);
    axil_read(12'h010);         // ELEMENTS_IN
    axil_read(12'h018);         // ELEMENTS_DROPPED
    axil_read(12'h1F0);         // carrier 7 DOPPLER

    // write and read in the same cycle
    fork
      axil_write(12'h10C, 32'h0000_0200, 4'hF);
      axil_read(12'h10C);
    join
  end

  // END OF RUN
  initial begin
    wait (traffic_done);
    repeat (40) @(posedge clk_core);

    $display("four_state: %0d core cycles, %0d elements accepted, %0d outputs, %0d writes, %0d reads",
             core_cycle, accepted_count, output_count, write_count, read_count);
    if (accepted_count == 0) begin
      harness_errors++;
      $display("four_state: no element was accepted");
    end
    $display("four_state: %0d checks, %0d unknown", check_count, unknown_count);
    if (unknown_count != 0 || harness_errors != 0) begin
      $display("four_state: FAIL");
      $fatal(1, "four_state: %0d unknown outputs, %0d harness errors", unknown_count, harness_errors);
    end
    $finish(0);
  end

  // TIME-OUT
  initial begin
    #20000;
    $display("four_state: FAIL");
    $fatal(1, "four_state: simulation did not end");
  end

endmodule
