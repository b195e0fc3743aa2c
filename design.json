{
  "top": "scc",
  "files": [
    "rtl/scc_clock_gate.sv",
    "rtl/scc_front_end.sv",
    "rtl/scc_addr_weight.sv",
    "rtl/scc_read_seq.sv",
    "rtl/scc_sram_bank.sv",
    "rtl/scc_crossbar.sv",
    "rtl/scc_weight3d.sv",
    "rtl/scc_lane.sv",
    "rtl/scc_coord_queue.sv",
    "rtl/scc_reduce.sv",
    "rtl/scc_rotate.sv",
    "rtl/scc_out_buffer.sv",
    "rtl/scc_stall.sv",
    "rtl/scc_monitor_pipe.sv",
    "rtl/scc_axi_regs.sv",
    "rtl/scc_grid_write.sv",
    "rtl/scc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.475, "target_ns": 12.475},
    {"port": "s_axi_aclk", "period_ns": 24.95, "target_ns": 24.95}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "s_axi_aresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "scc_tb",
    "files": ["tb/scc_model_pkg.sv", "tb/scc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=gridwrite",
      "+test=edges",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=axi",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/scc_model_pkg.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
