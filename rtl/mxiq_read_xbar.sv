// Read crossbar for one read port.
// The grant of cycle 4 is registered here as one select per bank pair. In cycle 5 the first level picks one bank of
// each pair next to the macros, the second level picks one pair in the port's band, and the row is registered at the
// end of the cycle, so valid and data show two cycles after the grant.

module mxiq_read_xbar #(
  parameter int NUM_BANKS = 8,
  localparam int BANK_BITS = $clog2(NUM_BANKS)
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic [NUM_BANKS-1:0][511:0] bank_rdata,
  input  logic [BANK_BITS-1:0]        grant_bank,
  input  logic                        grant_en,
  output logic                        valid,
  output logic [511:0]                data
);

  // At an odd bank count the last pair holds one bank
  localparam int NUM_PAIRS = (NUM_BANKS + 1) / 2;
  localparam int FULL_PAIRS = NUM_BANKS / 2;

  logic                        read_q;
  logic [FULL_PAIRS-1:0]       odd_q;
  logic [NUM_PAIRS-1:0]        pair_q;
  logic [NUM_PAIRS-1:0][511:0] pair_data;
  logic [511:0]                row;
  logic                        data_clk;

  // Grant register, one copy of the selects per pair
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
      pair_q <= '0;
    end else begin
      read_q <= grant_en;
      for (int p = 0; p < NUM_PAIRS; p++) begin
        pair_q[p] <= grant_en && (grant_bank[BANK_BITS-1:1] == (BANK_BITS-1)'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < FULL_PAIRS; p++) begin
      odd_q[p] <= grant_bank[0];
    end
  end

  // Level 1, beside each macro pair
  for (genvar p = 0; p < NUM_PAIRS; p++) begin : g_pair
    if (p < FULL_PAIRS) begin : g_two
      assign pair_data[p] = odd_q[p] ? bank_rdata[2 * p + 1] : bank_rdata[2 * p];
    end else begin : g_one
      assign pair_data[p] = bank_rdata[2 * p];
    end
  end

  // Level 2, in the port's band
  always_comb begin
    row = '0;
    for (int p = 0; p < NUM_PAIRS; p++) begin
      row = row | (pair_data[p] & {512{pair_q[p]}});
    end
  end

  // Row register
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else begin
      valid <= read_q;
    end
  end

  mxiq_clock_gate u_data_gate (
    .clk_in      (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .clk_out     (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= row;
  end

endmodule
