// Tile register file.
// Each bank is one 512-bit single-port word built from two collared macros, and the sequencer's arbiter drives its
// enable, address and write select in cycle 4. The three read ports each have their own two-level read crossbar, so
// a row granted in cycle 4 is registered at the end of cycle 5 and shows in cycle 6. Source A and source B may name
// the same bank in one cycle, and both ports then get the same row.

module mxiq_trf #(
  parameter int NUM_BANKS = 8,
  parameter int NUM_GROUPS = 3,
  localparam int BANK_BITS = $clog2(NUM_BANKS)
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // Bank accesses from the arbiter
  input  logic [NUM_BANKS-1:0]        bank_ce,
  input  logic [NUM_BANKS-1:0]        bank_we,
  input  logic [NUM_BANKS-1:0][5:0]   bank_addr,
  input  logic [NUM_BANKS-1:0]        bank_wsel,
  input  logic [511:0]                wr_res_data,
  input  logic [511:0]                wr_ld_data,

  // Read port grants
  input  logic [BANK_BITS-1:0]        rd_a_bank,
  input  logic                        rd_a_en,
  input  logic [BANK_BITS-1:0]        rd_b_bank,
  input  logic                        rd_b_en,
  input  logic [BANK_BITS-1:0]        rd_s_bank,
  input  logic                        rd_s_en,

  // Read port rows
  output logic                        rd_a_valid,
  output logic [511:0]                rd_a_data,
  output logic                        rd_b_valid,
  output logic [511:0]                rd_b_data,
  output logic                        rd_s_valid,
  output logic [511:0]                rd_s_data,

  // BIST broadcast and results
  input  logic                        bist_active,
  input  logic [NUM_GROUPS-1:0]       bist_group,
  input  logic                        bist_ce,
  input  logic                        bist_we,
  input  logic [5:0]                  bist_addr,
  input  logic                        bist_wbit,
  input  logic                        bist_cmp,
  input  logic                        bist_ebit,
  input  logic                        bist_clear,
  output logic [2*NUM_BANKS-1:0]      fail
);

  logic [NUM_BANKS-1:0][511:0] bank_wdata;
  logic [NUM_BANKS-1:0][511:0] bank_rdata;

  // Write crossbar
  mxiq_write_xbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_write_xbar (
    .res_data   (wr_res_data),
    .ld_data    (wr_ld_data),
    .bank_wsel  (bank_wsel),
    .bank_wdata (bank_wdata)
  );

  // Banks
  // The BIST groups are spread over the floorplan by taking bank b into group b mod NUM_GROUPS.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    mxiq_bank #(
      .GROUP      (b % NUM_GROUPS),
      .NUM_GROUPS (NUM_GROUPS)
    ) u_bank (
      .clk         (clk),
      .rst         (rst),
      .ce          (bank_ce[b]),
      .we          (bank_we[b]),
      .addr        (bank_addr[b]),
      .wdata       (bank_wdata[b]),
      .rdata       (bank_rdata[b]),
      .bist_active (bist_active),
      .bist_group  (bist_group),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wbit   (bist_wbit),
      .bist_cmp    (bist_cmp),
      .bist_ebit   (bist_ebit),
      .bist_clear  (bist_clear),
      .fail        (fail[2*b+1:2*b])
    );
  end

  // Operand port A
  mxiq_read_xbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_read_a (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .bank_rdata (bank_rdata),
    .grant_bank (rd_a_bank),
    .grant_en   (rd_a_en),
    .valid      (rd_a_valid),
    .data       (rd_a_data)
  );

  // Operand port B
  mxiq_read_xbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_read_b (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .bank_rdata (bank_rdata),
    .grant_bank (rd_b_bank),
    .grant_en   (rd_b_en),
    .valid      (rd_b_valid),
    .data       (rd_b_data)
  );

  // Store port
  mxiq_read_xbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_read_s (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .bank_rdata (bank_rdata),
    .grant_bank (rd_s_bank),
    .grant_en   (rd_s_en),
    .valid      (rd_s_valid),
    .data       (rd_s_data)
  );

endmodule
