// Two-flop level synchronizer
module mxiq_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic data_in,
  output logic data_out
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      meta_q <= RESET_VALUE;
      sync_q <= RESET_VALUE;
    end else begin
      meta_q <= data_in;
      sync_q <= meta_q;
    end
  end

  assign data_out = sync_q;

endmodule
