module uleq_scan_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 384;          // shifted beyond the longest chain
  localparam int MAX_CYCLES = 1 << 16;
  localparam real HALF_PERIOD = 2.5;          // 200 MHz shift clock on both clock ports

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

  uleq u_dut (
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

  // SHIFT PATTERN
  // Each chain gets alternating bits, then a walking one and a walking zero at its own phase of a
  // 17-bit period, so that two chains swapped or shorted differ, then pseudo-random bits.
  function automatic logic pattern_bit(int chain, int cycle);
    int unsigned mixed;
    if (cycle < 64) begin
      return logic'((cycle + chain) % 2);
    end
    if (cycle < 192) begin
      return logic'((cycle - 64) % 17 == chain);
    end
    if (cycle < 320) begin
      return logic'((cycle - 192) % 17 != chain);
    end
    mixed = cycle * 32'h9e3779b1 + chain * 32'h85ebca77 + 32'h165667b1;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2c1b3c6d;
    mixed = mixed ^ (mixed >> 12);
    return mixed[16];
  endfunction

  // CHAIN TABLE
  // One line per chain from the netlist trace: index, flops, inversions on the path, clock domain.
  // A chain that the trace could not follow has -1 flops, and only its measured latency is reported.
  int length [CHAINS];
  int inversions [CHAINS];
  logic [8*8-1:0] domain [CHAINS];
  logic [15:0] applied [MAX_CYCLES];
  logic [15:0] observed [MAX_CYCLES];

  // Counts the cycles in which a chain's output differs from its input delayed and inverted as given,
  // up to a limit.
  function automatic int mismatches(int chain, int delay, int invert, int cycles, int limit);
    int count;
    count = 0;
    for (int cycle = delay; cycle < cycles && count < limit; cycle++) begin
      if (observed[cycle][chain] !== (applied[cycle - delay][chain] ^ logic'(invert))) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    string chain_file;
    int stream;
    int fields;
    int index;
    int longest;
    int cycles;
    int failed;
    int flops;
    int errors;
    int found;
    int found_invert;
    string finding;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "scan_flush: no +chains=FILE");
    end
    stream = $fopen(chain_file, "r");
    if (stream == 0) begin
      $fatal(1, "scan_flush: cannot open %s", chain_file);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      fields = $fscanf(stream, "%d %d %d %s\n", index, length[chain], inversions[chain], domain[chain]);
      if (fields != 4 || index != chain) begin
        $fatal(1, "scan_flush: line %0d of %s is not chain %0d", chain + 1, chain_file, chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    $fclose(stream);

    // QUIET INPUTS
    scan_mode = 1'b1;
    scan_en = 1'b1;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    clk_core = 1'b0;
    clk_cfg = 1'b0;

    // SHIFT
    // A chain of N flops returns the bit applied before clock edge t just before edge t + N.
    cycles = longest + PATTERN_BITS;
    if (longest <= 0) begin
      cycles = MAX_CYCLES / 2;
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_flush: a chain of %0d flops is longer than the bench allows", longest);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      applied[cycle] = scan_in;
      #(HALF_PERIOD);
      observed[cycle] = scan_out;
      clk_core = 1'b1;
      clk_cfg = 1'b1;
      #(HALF_PERIOD);
      clk_core = 1'b0;
      clk_cfg = 1'b0;
    end

    // COMPARE
    failed = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = -1;
      if (length[chain] >= 0) begin
        errors = mismatches(chain, length[chain], inversions[chain] % 2, cycles, cycles);
        flops += length[chain];
      end
      if (errors == 0) begin
        $display("scan_flush: chain %2d %0s %5d flops, %0s, returned after %0d cycles, %0d bits compared, PASS",
                 chain, domain[chain], length[chain], inversions[chain] % 2 ? "inverting" : "non-inverting",
                 length[chain], cycles - length[chain]);
      end else begin
        failed++;
        found = -1;
        found_invert = 0;
        for (int delay = 0; delay + 64 <= cycles && found < 0; delay++) begin
          for (int invert = 0; invert < 2 && found < 0; invert++) begin
            if (mismatches(chain, delay, invert, cycles, 1) == 0) begin
              found = delay;
              found_invert = invert;
            end
          end
        end
        if (length[chain] < 0) begin
          finding = "not traced in the netlist";
        end else begin
          finding = $sformatf("%5d flops expected, %0s, %0d of %0d bits wrong", length[chain],
                              inversions[chain] % 2 ? "inverting" : "non-inverting", errors, cycles - length[chain]);
        end
        if (found >= 0) begin
          $display("scan_flush: chain %2d %0s %0s; the input comes back after %0d cycles, %0s, FAIL",
                   chain, domain[chain], finding, found, found_invert ? "inverted" : "not inverted");
        end else begin
          $display("scan_flush: chain %2d %0s %0s; no latency up to %0d cycles gives back the input, FAIL",
                   chain, domain[chain], finding, cycles - 64);
        end
      end
    end

    $display("scan_flush: %0d chains, %0d flops, %0d cycles shifted at 200 MHz, %0d failing", CHAINS, flops, cycles, failed);
    if (failed > 0) begin
      $fatal(1, "scan_flush: FAIL");
    end
    $finish;
  end

endmodule
