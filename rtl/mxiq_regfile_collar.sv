// BIST collar around one payload register file.
// The broadcast from the BIST controller is registered here, next to the macro, and a single mux level in front of
// the macro pins hands them to it while bist_active is set. The comparator taps the read data one cycle after a
// compared read and keeps a sticky fail bit. The macro's input pins are XOR-folded into obs_q so that the logic
// driving them is observed by scan.

module mxiq_regfile_collar #(
  parameter int GROUP = 0,
  parameter int NUM_GROUPS = 3
) (
  input  logic                  clk,
  input  logic                  rst,

  // Functional port
  input  logic                  wen,
  input  logic [4:0]            waddr,
  input  logic [45:0]           wdata,
  input  logic                  ren,
  input  logic [4:0]            raddr,
  output logic [45:0]           rdata,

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
  output logic                  fail
);

  localparam int OBS_BITS = 4;
  localparam int PIN_BITS = 58;

  logic        active_q;
  logic        write_q;
  logic        read_q;
  logic        compare_q;
  logic [4:0]  addr_q;
  logic        wbit_q;
  logic        ebit_q;
  logic        clear_q;
  logic        bist_hit;
  logic        check_q;
  logic        expect_q;
  logic        mismatch;
  logic        macro_wen;
  logic [4:0]  macro_waddr;
  logic [45:0] macro_wdata;
  logic        macro_ren;
  logic [4:0]  macro_raddr;
  logic [PIN_BITS-1:0] macro_pins;
  logic [OBS_BITS-1:0] obs_next;

  // Only the scan chains read these, hence the keep attribute
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [OBS_BITS-1:0] obs_q;
  /* verilator lint_on UNUSEDSIGNAL */

  // Broadcast register
  // Words 32 to 63 of the March do not exist here, so they are dropped before the register.
  assign bist_hit = bist_ce & bist_group[GROUP] & ~bist_addr[5];

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      compare_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      active_q <= bist_active;
      write_q <= bist_hit & bist_we;
      read_q <= bist_hit & ~bist_we;
      compare_q <= bist_hit & ~bist_we & bist_cmp;
      clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= bist_addr[4:0];
    wbit_q <= bist_wbit;
    ebit_q <= bist_ebit;
  end

  // Collar mux
  assign macro_wen = active_q ? write_q : wen;
  assign macro_waddr = active_q ? addr_q : waddr;
  assign macro_wdata = active_q ? {46{wbit_q}} : wdata;
  assign macro_ren = active_q ? read_q : ren;
  assign macro_raddr = active_q ? addr_q : raddr;

  mxiq_regfile_32x46 u_ram (
    .clk   (clk),
    .wen   (macro_wen),
    .waddr (macro_waddr),
    .wdata (macro_wdata),
    .wmask ({46{1'b1}}),
    .ren   (macro_ren),
    .raddr (macro_raddr),
    .rdata (rdata)
  );

  // Comparator
  always_ff @(posedge clk) begin
    if (rst) begin
      check_q <= 1'b0;
    end else begin
      check_q <= active_q & compare_q;
    end
  end

  always_ff @(posedge clk) begin
    expect_q <= ebit_q;
  end

  assign mismatch = |(rdata ^ {46{expect_q}});

  always_ff @(posedge clk) begin
    if (rst || clear_q) begin
      fail <= 1'b0;
    end else if (check_q && mismatch) begin
      fail <= 1'b1;
    end
  end

  // Scan observation of the macro inputs
  assign macro_pins = {macro_wen, macro_waddr, macro_wdata, macro_ren, macro_raddr};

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
