// Write crossbar: each bank takes either the result row or the load row

module mxiq_write_xbar #(
  parameter int NUM_BANKS = 8
) (
  input  logic [511:0]                res_data,
  input  logic [511:0]                ld_data,
  input  logic [NUM_BANKS-1:0]        bank_wsel,
  output logic [NUM_BANKS-1:0][511:0] bank_wdata
);

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    assign bank_wdata[b] = bank_wsel[b] ? ld_data : res_data;
  end

endmodule
