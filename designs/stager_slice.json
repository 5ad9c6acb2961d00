{
  "top": "stager_slice",
  "files": [
    "rtl/stager_params.sv",
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/write_skid_queue.sv",
    "rtl/bank_arbiter.sv",
    "rtl/transpose_array.sv",
    "rtl/output_stage.sv",
    "rtl/stager_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "stager_tb",
    "instance": "dut.u_slice[0]",
    "files": [
      "rtl/reset_sync.sv",
      "rtl/sync_2ff.sv",
      "rtl/age_matrix.sv",
      "rtl/column_stage.sv",
      "rtl/core_registers.sv",
      "rtl/credit_return.sv",
      "rtl/descriptor_queue.sv",
      "rtl/chunk_scoreboard.sv",
      "rtl/issue_control.sv",
      "rtl/issue_sequencer.sv",
      "rtl/reg_ring_node.sv",
      "rtl/ring_ingress.sv",
      "rtl/west_port.sv",
      "rtl/stager.sv",
      "tb/reg_ring_master.sv",
      "tb/stager_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": ["+test=workload", "+test=bank_conflict", "+test=commit_order", "+test=random +seed=3"]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/stager_slice.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
