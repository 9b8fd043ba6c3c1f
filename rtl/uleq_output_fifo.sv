// Output FIFO that reserves an entry for each data element entering the lane and fills it on exit.
module uleq_output_fifo
  import uleq_pkg::*;
#(
  parameter int DEPTH = 47,
  parameter int MARGIN = 5
) (
  input logic clk,
  input logic reset,
  input logic test_enable,

  // LANE ENTRY
  input logic allocate,
  input logic [15:0] allocate_tag,
  input logic allocate_last,

  // LANE EXIT
  input logic complete,
  input logic [15:0] complete_gain,
  input complex16_t complete_value,

  // OUTPUT STREAM
  output logic [63:0] m_axis_tdata,
  output logic m_axis_tvalid,
  output logic m_axis_tlast,
  input logic m_axis_tready,
  input logic port_ready,

  output logic room
);

  function automatic int bits_for(int count);
    int width;
    width = 1;
    while ((1 << width) < count) begin
      width++;
    end
    return width;
  endfunction

  localparam int POINTER_WIDTH = bits_for(DEPTH);
  localparam int COUNT_WIDTH = bits_for(DEPTH + 1);

  function automatic logic [POINTER_WIDTH-1:0] next(logic [POINTER_WIDTH-1:0] pointer);
    return pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  // POINTERS AND COUNTS
  // Entries are reserved in element order and completed in the same order, since the lane never
  // reorders. Only completed entries are read.
  logic [POINTER_WIDTH-1:0] allocate_pointer_q;
  logic [POINTER_WIDTH-1:0] complete_pointer_q;
  logic [POINTER_WIDTH-1:0] read_pointer_q;
  logic [COUNT_WIDTH-1:0] allocated_q;
  logic [COUNT_WIDTH-1:0] completed_q;
  logic tvalid_q;
  logic taken;
  logic pop;

  assign taken = m_axis_tvalid && m_axis_tready;
  assign pop = completed_q != '0 && (!tvalid_q || taken);

  always_ff @(posedge clk) begin
    if (reset) begin
      allocate_pointer_q <= '0;
      complete_pointer_q <= '0;
      read_pointer_q <= '0;
      allocated_q <= '0;
      completed_q <= '0;
      tvalid_q <= 1'b0;
      room <= 1'b0;
    end else begin
      if (allocate) begin
        allocate_pointer_q <= next(allocate_pointer_q);
      end
      if (complete) begin
        complete_pointer_q <= next(complete_pointer_q);
      end
      if (pop) begin
        read_pointer_q <= next(read_pointer_q);
      end
      allocated_q <= allocated_q + COUNT_WIDTH'(allocate) - COUNT_WIDTH'(pop);
      completed_q <= completed_q + COUNT_WIDTH'(complete) - COUNT_WIDTH'(pop);
      tvalid_q <= pop || (tvalid_q && !taken);
      room <= (32'(allocated_q) + MARGIN) <= DEPTH;
    end
  end

  // ENTRIES
  logic [16:0] reserved [DEPTH];
  logic [47:0] results [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : entry_g
    logic reserve_clock;
    logic result_clock;
    logic [16:0] fifo_reserved_q;   // tlast and tag
    logic [47:0] fifo_result_q;     // gain and value

    uleq_clock_gate u_gate_reserve (
      .clk(clk),
      .enable(allocate && allocate_pointer_q == POINTER_WIDTH'(entry)),
      .test_enable(test_enable),
      .gated_clock(reserve_clock)
    );

    uleq_clock_gate u_gate_result (
      .clk(clk),
      .enable(complete && complete_pointer_q == POINTER_WIDTH'(entry)),
      .test_enable(test_enable),
      .gated_clock(result_clock)
    );

    always_ff @(posedge reserve_clock) begin
      fifo_reserved_q <= {allocate_last, allocate_tag};
    end

    always_ff @(posedge result_clock) begin
      fifo_result_q <= {complete_gain, complete_value};
    end

    assign reserved[entry] = fifo_reserved_q;
    assign results[entry] = fifo_result_q;
  end

  // OUTPUT REGISTER
  logic output_clock;
  logic [16:0] head_reserved;
  logic [47:0] head_result;
  logic [63:0] output_data_q;
  logic output_last_q;

  // An indexed read, so that synthesis builds a tree of multiplexers rather than a chain.
  always_comb begin
    head_reserved = '0;
    head_result = '0;
    if (int'(read_pointer_q) < DEPTH) begin
      head_reserved = reserved[read_pointer_q];
      head_result = results[read_pointer_q];
    end
  end

  // The gate also opens during reset, so that tlast is known before the first output.
  uleq_clock_gate u_gate_output (
    .clk(clk),
    .enable(pop | reset),
    .test_enable(test_enable),
    .gated_clock(output_clock)
  );

  always_ff @(posedge output_clock) begin
    output_data_q <= {head_reserved[15:0], head_result};
  end

  always_ff @(posedge output_clock) begin
    if (reset) begin
      output_last_q <= 1'b0;
    end else begin
      output_last_q <= head_reserved[16];
    end
  end

  assign m_axis_tdata = output_data_q;
  // The valid falls with the port's readies as the reset pin falls, two edges before tvalid_q is cleared.
  assign m_axis_tvalid = tvalid_q && port_ready;
  assign m_axis_tlast = output_last_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!allocate || allocated_q != COUNT_WIDTH'(DEPTH) || pop)
      else $error("output FIFO overflow: an element entered the lane with every entry reserved");
      assert (!complete || completed_q != allocated_q)
      else $error("output FIFO completion without a reserved entry");
    end
  end

endmodule
