// Store port: row buffer, credits and the ROB index of each row

module mxiq_store_port #(
  parameter int SKID_ROWS = 3
) (
  input  logic         clk,
  input  logic         rst,

  // Grant side, two cycles ahead of the row
  input  logic         grant,
  input  logic [6:0]   grant_rob,
  input  logic         grant_last,
  output logic         credit_ok,
  output logic         last_taken,

  // Tile register file
  input  logic         rd_valid,
  input  logic [511:0] rd_data,

  // Memory pipeline
  output logic         st_valid,
  input  logic         st_ready,
  output logic [511:0] st_data,
  output logic [6:0]   st_rob
);

  localparam int CREDITS = SKID_ROWS + 1;
  localparam int CW = $clog2(CREDITS + 1);

  // Row tags, aligned with the read data
  logic [6:0] rob_stage1;
  logic [6:0] rob_stage2;
  logic       last_stage1;
  logic       last_stage2;

  always_ff @(posedge clk) begin
    rob_stage1 <= grant_rob;
    rob_stage2 <= rob_stage1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_stage1 <= 1'b0;
      last_stage2 <= 1'b0;
    end else begin
      last_stage1 <= grant && grant_last;
      last_stage2 <= last_stage1;
    end
  end

  // Row buffer
  logic         out_last;
  logic         transfer;

  mxiq_row_buffer #(
    .WIDTH    (520),
    .SKID_ROWS(SKID_ROWS)
  ) u_buffer (
    .clk      (clk),
    .rst      (rst),
    .push     (rd_valid),
    .push_data({last_stage2, rob_stage2, rd_data}),
    .pop      (transfer),
    .out_valid(st_valid),
    .out_data ({out_last, st_rob, st_data})
  );

  assign transfer = st_valid && st_ready;
  assign last_taken = transfer && out_last;

  // Credits
  // A credit comes back in the cycle after its row is taken, which makes the
  // loop from grant to reuse four cycles long. Four credits keep one row a
  // cycle going.
  logic [CW-1:0] in_use;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_use <= '0;
    end else begin
      in_use <= in_use + CW'(grant) - CW'(transfer);
    end
  end

  assign credit_ok = in_use < CW'(CREDITS);

endmodule
