// One tile bank: a 512-bit word in two collared 64x256 macros, plus the bank's BIST broadcast register

module mxiq_bank #(
  parameter int GROUP = 0,
  parameter int NUM_GROUPS = 3
) (
  input  logic                  clk,
  input  logic                  rst,

  // Functional port
  input  logic                  ce,
  input  logic                  we,
  input  logic [5:0]            addr,
  input  logic [511:0]          wdata,
  output logic [511:0]          rdata,

  // BIST broadcast, unregistered
  input  logic                  bist_active,
  input  logic [NUM_GROUPS-1:0] bist_group,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [5:0]            bist_addr,
  input  logic                  bist_wbit,
  input  logic                  bist_cmp,
  input  logic                  bist_ebit,
  input  logic                  bist_clear,
  output logic [1:0]            fail
);

  logic                  active_q;
  logic [NUM_GROUPS-1:0] group_q;
  logic                  ce_q;
  logic                  we_q;
  logic [5:0]            addr_q;
  logic                  wbit_q;
  logic                  cmp_q;
  logic                  ebit_q;
  logic                  clear_q;

  // Broadcast register
  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      group_q <= '0;
      ce_q <= 1'b0;
      cmp_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      active_q <= bist_active;
      group_q <= bist_group;
      ce_q <= bist_ce;
      cmp_q <= bist_cmp;
      clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    we_q <= bist_we;
    addr_q <= bist_addr;
    wbit_q <= bist_wbit;
    ebit_q <= bist_ebit;
  end

  // Low half, bits 255:0
  mxiq_sram_collar #(
    .GROUP      (GROUP),
    .NUM_GROUPS (NUM_GROUPS)
  ) u_lo (
    .clk         (clk),
    .rst         (rst),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata[255:0]),
    .rdata       (rdata[255:0]),
    .bist_active (active_q),
    .bist_group  (group_q),
    .bist_ce     (ce_q),
    .bist_we     (we_q),
    .bist_addr   (addr_q),
    .bist_wbit   (wbit_q),
    .bist_cmp    (cmp_q),
    .bist_ebit   (ebit_q),
    .bist_clear  (clear_q),
    .fail        (fail[0])
  );

  // High half, bits 511:256
  mxiq_sram_collar #(
    .GROUP      (GROUP),
    .NUM_GROUPS (NUM_GROUPS)
  ) u_hi (
    .clk         (clk),
    .rst         (rst),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata[511:256]),
    .rdata       (rdata[511:256]),
    .bist_active (active_q),
    .bist_group  (group_q),
    .bist_ce     (ce_q),
    .bist_we     (we_q),
    .bist_addr   (addr_q),
    .bist_wbit   (wbit_q),
    .bist_cmp    (cmp_q),
    .bist_ebit   (ebit_q),
    .bist_clear  (clear_q),
    .fail        (fail[1])
  );

endmodule
