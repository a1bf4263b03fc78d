{
  "top": "ce_top",
  "files": [
    "rtl/common/ce_clock_gate.sv",
    "rtl/common/ce_reset_watch.sv",
    "rtl/common/ce_sram_256x64.sv",
    "rtl/slice/ce_slice_ingress.sv",
    "rtl/slice/ce_merge_buffer.sv",
    "rtl/slice/ce_bank_pipe.sv",
    "rtl/slice/ce_dump_output.sv",
    "rtl/slice/ce_slice.sv",
    "rtl/common/ce_sync.sv",
    "rtl/common/ce_sram_64x256.sv",
    "rtl/top/ce_reset_sync.sv",
    "rtl/top/ce_fifo.sv",
    "rtl/top/ce_fetch_pipe.sv",
    "rtl/top/ce_command.sv",
    "rtl/top/ce_update_steer.sv",
    "rtl/top/ce_dump_seq.sv",
    "rtl/top/ce_dump_buffer.sv",
    "rtl/top/ce_axi_write.sv",
    "rtl/top/ce_axi_read.sv",
    "rtl/top/ce_ring.sv",
    "rtl/top/ce_regs.sv",
    "rtl/top/ce_apb_slave.sv",
    "rtl/top/ce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "pclk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "ce_top_tb",
    "files": [
      "tb/ce_tb_pkg.sv",
      "tb/ce_tb_fabric.sv",
      "tb/ce_tb_draw.sv",
      "tb/ce_tb_apb.sv",
      "tb/ce_tb_fetch.sv",
      "tb/ce_top_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=ahead",
      "+test=ordering",
      "+test=rings",
      "+test=ranges",
      "+test=registers",
      "+test=core_reset",
      "+test=error_snapshot",
      "+test=lost",
      "+test=random +seed=1 +aw_waits_for_w"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ce_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256", "ce_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/top/settings.tcl", "sdc": ["constraints/ce_top_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own"}
}
