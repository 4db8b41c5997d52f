rtl/mxiq_pkg.sv
rtl/mxiq_sync.sv
rtl/mxiq_reset_sync.sv
rtl/mxiq_clock_gate.sv
rtl/mxiq_clock_mux.sv
rtl/mxiq_sram_64x256.sv
rtl/mxiq_regfile_32x46.sv
rtl/mxiq_sram_collar.sv
rtl/mxiq_regfile_collar.sv
rtl/mxiq_bank.sv
rtl/mxiq_read_xbar.sv
rtl/mxiq_write_xbar.sv
rtl/mxiq_row_buffer.sv
rtl/mxiq_operand_port.sv
rtl/mxiq_store_port.sv
rtl/mxiq_input_skid.sv
rtl/mxiq_trf.sv
rtl/mxiq_free_list.sv
rtl/mxiq_allocator.sv
rtl/mxiq_checkpoints.sv
rtl/mxiq_scoreboard.sv
rtl/mxiq_rename_log.sv
rtl/mxiq_rename.sv
rtl/mxiq_issue_queue.sv
rtl/mxiq_bank_arbiter.sv
rtl/mxiq_sequencer.sv
rtl/mxiq_compute_engine.sv
rtl/mxiq_load_engine.sv
rtl/mxiq_store_engine.sv
rtl/mxiq_result_writer.sv
rtl/mxiq_completion_queue.sv
rtl/mxiq_apb.sv
rtl/mxiq_core_regs.sv
rtl/mxiq_bist.sv
rtl/mxiq.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
models/fakeram7_64x256.sv
models/fakeregfile_32x46.sv
tb/mxiq_tb_pkg.sv
tb/mxiq_tb.sv
