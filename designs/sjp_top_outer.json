{
  "top": "sjp_top",
  "files": [
    "build/sjp_top_outer/src/rtl/sjp_pkg.sv",
    "build/sjp_top_outer/src/rtl/sjp_clock_gate.sv",
    "build/sjp_top_outer/src/rtl/sjp_p_arbiter.sv",
    "build/sjp_top_outer/src/rtl/sjp_p_bank.sv",
    "build/sjp_top_outer/src/rtl/sjp_p_config.sv",
    "build/sjp_top_outer/src/rtl/sjp_p_hash.sv",
    "build/sjp_top_outer/src/rtl/sjp_p_queue.sv",
    "build/sjp_top_outer/src/rtl/sjp_p_reorder.sv",
    "build/sjp_top_outer/src/rtl/sjp_p_retire.sv",
    "build/sjp_top_outer/src/rtl/sjp_p_window.sv",
    "build/sjp_top_outer/src/rtl/sjp_p_write.sv",
    "build/sjp_top_outer/src/rtl/sjp_partition.sv",
    "build/sjp_top_outer/src/rtl/sjp_s_apb.sv",
    "build/sjp_top_outer/src/rtl/sjp_s_boundary.sv",
    "build/sjp_top_outer/src/rtl/sjp_s_combine.sv",
    "build/sjp_top_outer/src/rtl/sjp_s_control.sv",
    "build/sjp_top_outer/src/rtl/sjp_s_counters.sv",
    "build/sjp_top_outer/src/rtl/sjp_s_egress.sv",
    "build/sjp_top_outer/src/rtl/sjp_s_ingress.sv",
    "build/sjp_top_outer/src/rtl/sjp_s_reset.sv",
    "build/sjp_top_outer/src/rtl/sjp_s_result_fifo.sv",
    "build/sjp_top_outer/src/rtl/sjp_s_row_fifo.sv",
    "build/sjp_top_outer/src/rtl/sjp_s_shift.sv",
    "build/sjp_top_outer/src/rtl/sjp_sram.sv",
    "build/sjp_top_outer/src/rtl/sjp_sync.sv",
    "build/sjp_top_outer/src/rtl/sjp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
    "top": "sjp_tb",
    "files": [
      "build/sjp_top_outer/src/model/sjp_model_pkg.sv",
      "build/sjp_top_outer/src/tb/sjp_bench_pkg.sv",
      "build/sjp_top_outer/src/tb/sjp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=peak +seed=2",
      "+test=backpressure +seed=3",
      "+test=build_order +seed=4",
      "+test=apb +seed=5",
      "+test=reset_core +seed=6 +verilator+rand+reset+2",
      "+test=reset_apb +seed=7 +verilator+rand+reset+2",
      "+test=reset_crossing +seed=8 +verilator+rand+reset+2",
      "+test=reset_both +seed=9 +verilator+rand+reset+2",
      "+test=edges +seed=10",
      "+test=reorder_full +seed=11",
      "+test=outer_join +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/sjp_top_outer/src/model/sjp_model_pkg.sv",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "model/fakeram_256x128.sv"
    },
    {
      "name": "sjp_partition"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sjp_top/block.mk",
    "sdc": [
      "constraints/sjp_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
