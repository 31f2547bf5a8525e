{
  "top": "sjp_top",
  "files": [
    "rtl/sjp_pkg.sv",
    "rtl/sjp_clock_gate.sv",
    "rtl/sjp_p_arbiter.sv",
    "rtl/sjp_p_bank.sv",
    "rtl/sjp_p_config.sv",
    "rtl/sjp_p_hash.sv",
    "rtl/sjp_p_queue.sv",
    "rtl/sjp_p_reorder.sv",
    "rtl/sjp_p_retire.sv",
    "rtl/sjp_p_window.sv",
    "rtl/sjp_p_write.sv",
    "rtl/sjp_partition.sv",
    "rtl/sjp_s_apb.sv",
    "rtl/sjp_s_boundary.sv",
    "rtl/sjp_s_combine.sv",
    "rtl/sjp_s_control.sv",
    "rtl/sjp_s_counters.sv",
    "rtl/sjp_s_egress.sv",
    "rtl/sjp_s_ingress.sv",
    "rtl/sjp_s_reset.sv",
    "rtl/sjp_s_result_fifo.sv",
    "rtl/sjp_s_row_fifo.sv",
    "rtl/sjp_s_shift.sv",
    "rtl/sjp_sram.sv",
    "rtl/sjp_sync.sv",
    "rtl/sjp_top.sv"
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
      "model/sjp_model_pkg.sv",
      "tb/sjp_bench_pkg.sv",
      "tb/sjp_tb.sv"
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
  "model": "model/sjp_model_pkg.sv",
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
