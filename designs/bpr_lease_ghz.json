{
  "top": "bpr_lease",
  "files": [
    "rtl/bpr_pkg.sv",
    "rtl/bpr_clock_gate.sv",
    "rtl/bpr_ram_table.sv",
    "rtl/bpr_ram_estimate.sv",
    "rtl/bpr_free_map.sv",
    "rtl/bpr_lease_table.sv",
    "rtl/bpr_estimate_store.sv",
    "rtl/bpr_lease_engine.sv",
    "rtl/bpr_lease_report.sv",
    "rtl/bpr_lease_regs.sv",
    "rtl/bpr_lease.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bpr_tb",
    "files": [
      "rtl/bpr_ram_record.sv",
      "rtl/bpr_ram_ledger.sv",
      "rtl/bpr_admit_input.sv",
      "rtl/bpr_record_pipe.sv",
      "rtl/bpr_release_buffer.sv",
      "rtl/bpr_decision.sv",
      "rtl/bpr_lease_agent.sv",
      "rtl/bpr_slice_regs.sv",
      "rtl/bpr_slice.sv",
      "rtl/bpr_sync.sv",
      "rtl/bpr_reset_sync.sv",
      "rtl/bpr_ram_fifo.sv",
      "rtl/bpr_shift_fifo.sv",
      "rtl/bpr_async_fifo.sv",
      "rtl/bpr_gateway.sv",
      "rtl/bpr_ring_station.sv",
      "rtl/bpr_cfg_stage.sv",
      "rtl/bpr_reg_port.sv",
      "rtl/bpr_top.sv",
      "model/bpr_model.sv",
      "tb/bpr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lease",
    "plusargs": [
      "+test=workload +period_ns=0.996",
      "+test=stall,revoke_hold +period_ns=0.996",
      "+test=regs +period_ns=0.996",
      "+test=limits +period_ns=0.996",
      "+test=return_burst +period_ns=0.996",
      "+test=lease +period_ns=0.996",
      "+test=d2d,ring_peak +period_ns=0.996",
      "+test=reset_core,incast +period_ns=0.996",
      "+test=reset_d2d,reset_reg,reclaim_burst +period_ns=0.996",
      "+test=mixed:11 +period_ns=0.996",
      "+test=mixed:23 +period_ns=0.996",
      "+test=boundary +period_ns=0.996"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bpr_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bpr_lease.tcl",
    "sdc": [
      "constraints/bpr_lease.sdc"
    ]
  },
  "goal": {
    "figure": "bench_admit_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
