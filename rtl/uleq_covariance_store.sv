// Running covariance of every PRB pair in five single-port SRAMs.
module uleq_covariance_store
  import uleq_pkg::*;
(
  input logic clk,
  input logic reset,

  // FRONT END
  input logic cov_read_valid,
  input logic [10:0] cov_read_index,
  output covariance_t cov_read_data,
  input logic cov_write_valid,
  input logic [10:0] cov_write_index,
  input covariance_t cov_write_data,

  // WHITENING UNIT
  input logic wht_read_valid,
  input logic [10:0] wht_read_index,
  output covariance_t wht_read_data
);

  localparam int BANKS = 5;

  // REQUEST DECODE
  // Index i is held in bank i / 256 at address i mod 256.
  logic [10:0] front_index;
  logic [BANKS-1:0] front_request;
  logic [BANKS-1:0] whitening_request;

  assign front_index = cov_write_valid ? cov_write_index : cov_read_index;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      front_request[bank] = (cov_read_valid | cov_write_valid) & (front_index[10:8] == bank[2:0]);
      whitening_request[bank] = wht_read_valid & (wht_read_index[10:8] == bank[2:0]);
    end
  end

  // MEMORIES
  covariance_t bank_data [BANKS];

  uleq_sram_256x64 u_bank_0 (
    .clk(clk),
    .reset(reset),
    .primary_valid(front_request[0]),
    .primary_write(cov_write_valid),
    .primary_address(front_index[7:0]),
    .primary_data(cov_write_data),
    .secondary_valid(whitening_request[0]),
    .secondary_address(wht_read_index[7:0]),
    .read_data(bank_data[0])
  );

  uleq_sram_256x64 u_bank_1 (
    .clk(clk),
    .reset(reset),
    .primary_valid(front_request[1]),
    .primary_write(cov_write_valid),
    .primary_address(front_index[7:0]),
    .primary_data(cov_write_data),
    .secondary_valid(whitening_request[1]),
    .secondary_address(wht_read_index[7:0]),
    .read_data(bank_data[1])
  );

  uleq_sram_256x64 u_bank_2 (
    .clk(clk),
    .reset(reset),
    .primary_valid(front_request[2]),
    .primary_write(cov_write_valid),
    .primary_address(front_index[7:0]),
    .primary_data(cov_write_data),
    .secondary_valid(whitening_request[2]),
    .secondary_address(wht_read_index[7:0]),
    .read_data(bank_data[2])
  );

  uleq_sram_256x64 u_bank_3 (
    .clk(clk),
    .reset(reset),
    .primary_valid(front_request[3]),
    .primary_write(cov_write_valid),
    .primary_address(front_index[7:0]),
    .primary_data(cov_write_data),
    .secondary_valid(whitening_request[3]),
    .secondary_address(wht_read_index[7:0]),
    .read_data(bank_data[3])
  );

  uleq_sram_256x64 u_bank_4 (
    .clk(clk),
    .reset(reset),
    .primary_valid(front_request[4]),
    .primary_write(cov_write_valid),
    .primary_address(front_index[7:0]),
    .primary_data(cov_write_data),
    .secondary_valid(whitening_request[4]),
    .secondary_address(wht_read_index[7:0]),
    .read_data(bank_data[4])
  );

  // READ DATA SELECT
  logic [1:0][2:0] front_bank_q;
  logic [1:0][2:0] whitening_bank_q;

  always_ff @(posedge clk) begin
    front_bank_q[0] <= cov_read_index[10:8];
    front_bank_q[1] <= front_bank_q[0];
    whitening_bank_q[0] <= wht_read_index[10:8];
    whitening_bank_q[1] <= whitening_bank_q[0];
  end

  always_comb begin
    case (front_bank_q[1])
      3'd0: cov_read_data = bank_data[0];
      3'd1: cov_read_data = bank_data[1];
      3'd2: cov_read_data = bank_data[2];
      3'd3: cov_read_data = bank_data[3];
      default: cov_read_data = bank_data[4];
    endcase
  end

  always_comb begin
    case (whitening_bank_q[1])
      3'd0: wht_read_data = bank_data[0];
      3'd1: wht_read_data = bank_data[1];
      3'd2: wht_read_data = bank_data[2];
      3'd3: wht_read_data = bank_data[3];
      default: wht_read_data = bank_data[4];
    endcase
  end

  // FRONT END ACCESSES
  front_end_single_access : assert property (@(posedge clk) disable iff (reset)
                                             !(cov_read_valid && cov_write_valid))
    else $error("uleq_covariance_store: front end read and write in one cycle");

endmodule
