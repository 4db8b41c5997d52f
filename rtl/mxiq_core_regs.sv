// Core side of the register crossing: CTRL, FAIL and CYCLES.
// A request from the APB side is taken once, when its synchronized copy is high and has been seen low since the last
// one, and is answered by an acknowledge that stays high, with its data, until the request falls. After a reset the
// request is ignored until it has been seen low, so a request left over from before the reset is never repeated.
// The answer data is held through a reset, so an answer that the APB side takes as the reset begins is intact.

module mxiq_core_regs #(
  parameter int NUM_BANKS = 8,
  localparam int NUM_MACROS = 2 * NUM_BANKS + 2
) (
  input  logic                  clk,
  input  logic                  rst,

  // Request from the APB side, asynchronous here
  input  logic                  req,
  input  logic [1:0]            req_sel,
  input  logic                  req_write,
  input  logic                  req_start,
  output logic                  ack,
  output logic [31:0]           ack_data,

  // BIST controller
  output logic                  bist_start,
  input  logic                  bist_busy,
  input  logic [NUM_MACROS-1:0] bist_fail_map,
  input  logic [15:0]           bist_cycles
);

  localparam logic [1:0] SEL_FAIL = 2'd1;
  localparam logic [1:0] SEL_CYCLES = 2'd2;

  logic        req_sync;
  logic        armed_q;
  logic        ack_q;
  logic [31:0] ack_data_q;
  logic        start_q;
  logic        accept;
  logic        start_now;
  logic [31:0] read_value;

  // The request resets high, so one still up when the reset ends must fall first
  mxiq_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (req),
    .data_out (req_sync)
  );

  assign accept = req_sync & armed_q;
  assign start_now = accept & req_write & req_start & ~bist_busy;

  always_comb begin
    case (req_sel)
      SEL_FAIL: read_value = 32'(bist_fail_map);
      SEL_CYCLES: read_value = {16'd0, bist_cycles};
      default: read_value = 32'd0;
    endcase
  end

  // Handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      armed_q <= 1'b0;
      ack_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      start_q <= start_now;
      if (!req_sync) begin
        armed_q <= 1'b1;
        ack_q <= 1'b0;
      end else if (accept) begin
        armed_q <= 1'b0;
        ack_q <= 1'b1;
      end
    end
  end

  // Answer data
  always_ff @(posedge clk) begin
    if (accept && !rst) begin
      ack_data_q <= req_write ? {31'd0, start_now} : read_value;
    end
  end

  assign ack = ack_q;
  assign ack_data = ack_data_q;
  assign bist_start = start_q;

endmodule
