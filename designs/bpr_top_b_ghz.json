{
  "top": "bpr_top",
  "files": [
    "build/stepping_b/src/rtl/bpr_pkg.sv",
    "build/stepping_b/src/rtl/bpr_clock_gate.sv",
    "build/stepping_b/src/rtl/bpr_ram_record.sv",
    "build/stepping_b/src/rtl/bpr_ram_ledger.sv",
    "build/stepping_b/src/rtl/bpr_admit_input.sv",
    "build/stepping_b/src/rtl/bpr_record_pipe.sv",
    "build/stepping_b/src/rtl/bpr_release_buffer.sv",
    "build/stepping_b/src/rtl/bpr_decision.sv",
    "build/stepping_b/src/rtl/bpr_lease_agent.sv",
    "build/stepping_b/src/rtl/bpr_slice_regs.sv",
    "build/stepping_b/src/rtl/bpr_slice.sv",
    "build/stepping_b/src/rtl/bpr_ram_table.sv",
    "build/stepping_b/src/rtl/bpr_ram_estimate.sv",
    "build/stepping_b/src/rtl/bpr_free_map.sv",
    "build/stepping_b/src/rtl/bpr_lease_table.sv",
    "build/stepping_b/src/rtl/bpr_estimate_store.sv",
    "build/stepping_b/src/rtl/bpr_lease_engine.sv",
    "build/stepping_b/src/rtl/bpr_lease_report.sv",
    "build/stepping_b/src/rtl/bpr_lease_regs.sv",
    "build/stepping_b/src/rtl/bpr_lease.sv",
    "build/stepping_b/src/rtl/bpr_sync.sv",
    "build/stepping_b/src/rtl/bpr_reset_sync.sv",
    "build/stepping_b/src/rtl/bpr_ram_fifo.sv",
    "build/stepping_b/src/rtl/bpr_shift_fifo.sv",
    "build/stepping_b/src/rtl/bpr_async_fifo.sv",
    "build/stepping_b/src/rtl/bpr_gateway.sv",
    "build/stepping_b/src/rtl/bpr_ring_station.sv",
    "build/stepping_b/src/rtl/bpr_cfg_stage.sv",
    "build/stepping_b/src/rtl/bpr_reg_port.sv",
    "build/stepping_b/src/rtl/bpr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_d2d",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_d2d_n",
      "active": "low"
    },
    {
      "port": "rst_reg_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "bpr_tb",
    "files": [
      "build/stepping_b/src/model/bpr_model.sv",
      "build/stepping_b/src/tb/bpr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.996",
      "+test=workload +high=64 +free_low=1023 +period_ns=0.996",
      "+test=stall,regs +period_ns=0.996",
      "+test=limits +period_ns=0.996",
      "+test=return_burst +period_ns=0.996",
      "+test=lease +period_ns=0.996",
      "+test=d2d,reset_core,reset_d2d,reset_reg +period_ns=0.996",
      "+test=mixed:11,revoke_hold +period_ns=0.996",
      "+test=mixed:23,incast +period_ns=0.996",
      "+test=boundary +period_ns=0.996",
      "+test=revoke,revoke_align,ring_peak +period_ns=0.996",
      "+test=revoke_stream,reset_revoke,reclaim_burst +period_ns=0.996"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/stepping_b/src/model/bpr_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_64x28",
    "fakeregfile_64x64",
    "bpr_slice",
    "bpr_lease"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/floorplan.tcl",
    "sdc": [
      "constraints/bpr_top.sdc"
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
