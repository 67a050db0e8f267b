{
  "top": "iocb_port",
  "files": [
    "rtl/iocb_sync.sv",
    "rtl/iocb_reset_sync.sv",
    "rtl/iocb_clock_gate.sv",
    "rtl/iocb_axi_front.sv",
    "rtl/iocb_strm_fifo.sv",
    "rtl/iocb_resp_path.sv",
    "rtl/iocb_port_ctrl.sv",
    "rtl/iocb_line_merge.sv",
    "rtl/iocb_line_queue.sv",
    "rtl/iocb_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_strm",
      "period_ns": 1.667,
      "target_ns": 1.667
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_strm_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iocb_tb",
    "files": [
      "rtl/iocb_line_ram.sv",
      "rtl/iocb_chi_link.sv",
      "rtl/iocb_read_path.sv",
      "rtl/iocb_tracker.sv",
      "rtl/iocb_commit_sched.sv",
      "rtl/iocb_commit.sv",
      "rtl/iocb_line_store.sv",
      "rtl/iocb_apb_regs.sv",
      "rtl/iocb_cfg_sync.sv",
      "rtl/iocb_gate_ctrl.sv",
      "rtl/iocb_core_time.sv",
      "rtl/iocb.sv",
      "tb/iocb_ref_model.sv",
      "tb/iocb_tb_axi_master.sv",
      "tb/iocb_tb_chi_home.sv",
      "tb/iocb_tb_apb_master.sv",
      "tb/iocb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload +chi=comp_dbid",
      "+test=workload +chi=split",
      "+test=port_rate",
      "+test=conflict",
      "+test=fence_retry",
      "+test=credits",
      "+test=slots",
      "+test=errors",
      "+test=deadline",
      "+test=apb",
      "+test=reset_alone",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/iocb_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/iocb_port.mk",
    "sdc": [
      "constraints/iocb_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "port_cycles_per_beat",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
