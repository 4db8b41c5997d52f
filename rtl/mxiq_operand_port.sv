// Operand port: pairs rows of A and B, which can arrive in different cycles,
// and holds them with the operation word until the matrix unit takes them.
// Each side has its own row buffer. Rows of an operation without source B are
// paired with a zero row pushed in place of the B read.

module mxiq_operand_port #(
  parameter int SKID_ROWS = 3
) (
  input  logic         clk,
  input  logic         rst,

  // Grant side, two cycles ahead of the rows
  input  logic         pair_open,
  input  logic [59:0]  grant_op,
  input  logic         grant_zero_b,
  output logic         credit_ok,

  // Tile register file
  input  logic         rd_a_valid,
  input  logic [511:0] rd_a_data,
  input  logic         rd_b_valid,
  input  logic [511:0] rd_b_data,

  // Matrix unit
  output logic         mu_op_valid,
  input  logic         mu_op_ready,
  output logic [59:0]  mu_op,
  output logic [511:0] mu_opa,
  output logic [511:0] mu_opb
);

  localparam int CREDITS = SKID_ROWS + 1;
  localparam int CW = $clog2(CREDITS + 1);

  // Operation word and zero flag, aligned with the read data
  logic [59:0] op_stage1;
  logic [59:0] op_stage2;
  logic        zero_stage1;
  logic        zero_stage2;

  always_ff @(posedge clk) begin
    op_stage1 <= grant_op;
    op_stage2 <= op_stage1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      zero_stage1 <= 1'b0;
      zero_stage2 <= 1'b0;
    end else begin
      zero_stage1 <= grant_zero_b;
      zero_stage2 <= zero_stage1;
    end
  end

  // Row buffers
  logic a_valid;
  logic b_valid;
  logic transfer;

  mxiq_row_buffer #(
    .WIDTH    (572),
    .SKID_ROWS(SKID_ROWS)
  ) u_buffer_a (
    .clk      (clk),
    .rst      (rst),
    .push     (rd_a_valid),
    .push_data({op_stage2, rd_a_data}),
    .pop      (transfer),
    .out_valid(a_valid),
    .out_data ({mu_op, mu_opa})
  );

  mxiq_row_buffer #(
    .WIDTH    (512),
    .SKID_ROWS(SKID_ROWS)
  ) u_buffer_b (
    .clk      (clk),
    .rst      (rst),
    .push     (rd_b_valid || zero_stage2),
    .push_data(zero_stage2 ? 512'd0 : rd_b_data),
    .pop      (transfer),
    .out_valid(b_valid),
    .out_data (mu_opb)
  );

  assign mu_op_valid = a_valid && b_valid;
  assign transfer = mu_op_valid && mu_op_ready;

  // Credits, one per row pair
  logic [CW-1:0] in_use;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_use <= '0;
    end else begin
      in_use <= in_use + CW'(pair_open) - CW'(transfer);
    end
  end

  assign credit_ok = in_use < CW'(CREDITS);

endmodule
