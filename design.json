{
  "top": "mxiq",
  "files": [
    "rtl/mxiq_pkg.sv",
    "rtl/mxiq_allocator.sv",
    "rtl/mxiq_apb.sv",
    "rtl/mxiq_bank.sv",
    "rtl/mxiq_bank_arbiter.sv",
    "rtl/mxiq_bist.sv",
    "rtl/mxiq_checkpoints.sv",
    "rtl/mxiq_clock_gate.sv",
    "rtl/mxiq_clock_mux.sv",
    "rtl/mxiq_completion_queue.sv",
    "rtl/mxiq_compute_engine.sv",
    "rtl/mxiq_core_regs.sv",
    "rtl/mxiq_free_list.sv",
    "rtl/mxiq_input_skid.sv",
    "rtl/mxiq_issue_queue.sv",
    "rtl/mxiq_load_engine.sv",
    "rtl/mxiq_operand_port.sv",
    "rtl/mxiq_read_xbar.sv",
    "rtl/mxiq_regfile_32x46.sv",
    "rtl/mxiq_regfile_collar.sv",
    "rtl/mxiq_rename.sv",
    "rtl/mxiq_rename_log.sv",
    "rtl/mxiq_reset_sync.sv",
    "rtl/mxiq_result_writer.sv",
    "rtl/mxiq_row_buffer.sv",
    "rtl/mxiq_scoreboard.sv",
    "rtl/mxiq_sequencer.sv",
    "rtl/mxiq_sram_64x256.sv",
    "rtl/mxiq_sram_collar.sv",
    "rtl/mxiq_store_engine.sv",
    "rtl/mxiq_store_port.sv",
    "rtl/mxiq_sync.sv",
    "rtl/mxiq_trf.sv",
    "rtl/mxiq_write_xbar.sv",
    "rtl/mxiq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mxiq_tb",
    "files": [
      "tb/mxiq_tb_pkg.sv",
      "tb/mxiq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bist",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=stalls +seed=4",
      "+test=branch +seed=5",
      "+test=wakeup +seed=6",
      "+test=squash +seed=7",
      "+test=resets +seed=8",
      "+test=bist_fault +seed=9 +mem_faults=bist_faults"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/mxiq_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/bist.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Intel's P6 Uses Decoupled Superscalar Design, Microprocessor Report, 16 February 1995"
    ]
  }
}
