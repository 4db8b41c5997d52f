// BIST collar around one tile SRAM.
// The bank registers the BIST broadcast once for both of its macros, and a single mux level in front of the macro
// pins hands them to it while bist_active is set. The comparator taps the read data one cycle after a compared read
// and keeps a sticky fail bit, so it adds only load to the read path. The macro's input pins are XOR-folded into
// obs_q so that the logic driving them is observed by scan.

module mxiq_sram_collar #(
  parameter int GROUP = 0,
  parameter int NUM_GROUPS = 3
) (
  input  logic                  clk,
  input  logic                  rst,

  // Functional port
  input  logic                  ce,
  input  logic                  we,
  input  logic [5:0]            addr,
  input  logic [255:0]          wdata,
  output logic [255:0]          rdata,

  // BIST broadcast, registered by the bank
  input  logic                  bist_active,
  input  logic [NUM_GROUPS-1:0] bist_group,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [5:0]            bist_addr,
  input  logic                  bist_wbit,
  input  logic                  bist_cmp,
  input  logic                  bist_ebit,
  input  logic                  bist_clear,
  output logic                  fail
);

  localparam int OBS_BITS = 8;
  localparam int PIN_BITS = 264;

  logic                bist_hit;
  logic                check_q;
  logic                expect_q;
  logic                mismatch;
  logic                macro_ce;
  logic                macro_we;
  logic [5:0]          macro_addr;
  logic [255:0]        macro_wdata;
  logic [PIN_BITS-1:0] macro_pins;
  logic [OBS_BITS-1:0] obs_next;

  // Only the scan chains read these, hence the keep attribute
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [OBS_BITS-1:0] obs_q;
  /* verilator lint_on UNUSEDSIGNAL */

  // Collar mux
  assign bist_hit = bist_ce & bist_group[GROUP];

  assign macro_ce = bist_active ? bist_hit : ce;
  assign macro_we = bist_active ? bist_we : we;
  assign macro_addr = bist_active ? bist_addr : addr;
  assign macro_wdata = bist_active ? {256{bist_wbit}} : wdata;

  mxiq_sram_64x256 u_ram (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (rdata)
  );

  // Comparator
  always_ff @(posedge clk) begin
    if (rst) begin
      check_q <= 1'b0;
    end else begin
      check_q <= bist_active & bist_hit & ~bist_we & bist_cmp;
    end
  end

  always_ff @(posedge clk) begin
    expect_q <= bist_ebit;
  end

  assign mismatch = |(rdata ^ {256{expect_q}});

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      fail <= 1'b0;
    end else if (check_q && mismatch) begin
      fail <= 1'b1;
    end
  end

  // Scan observation of the macro inputs
  assign macro_pins = {macro_ce, macro_we, macro_addr, macro_wdata};

  always_comb begin
    obs_next = '0;
    for (int i = 0; i < PIN_BITS; i++) begin
      obs_next[i % OBS_BITS] = obs_next[i % OBS_BITS] ^ macro_pins[i];
    end
  end

  always_ff @(posedge clk) begin
    obs_q <= obs_next;
  end

endmodule
