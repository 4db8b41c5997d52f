// Reset synchronizer, asynchronous assertion and synchronous release
module mxiq_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic rst
);

  logic stage1_n;
  logic stage2_n;

  // Asynchronous clear, so that assertion needs no clock
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // Scan drives the reset directly in test mode
  assign rst_n_out = test_mode ? rst_n_in : stage2_n;
  assign rst = ~rst_n_out;

endmodule
