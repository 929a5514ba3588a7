{
  "top": "bluebottle_mcf",
  "files": [
    "rtl/mcf_pkg.sv",
    "rtl/mcf_sram_sp_64x256.sv",
    "rtl/mcf_sram_tp_64x64.sv",
    "rtl/mcf_clock_gate.sv",
    "rtl/mcf_reset_sync.sv",
    "rtl/mcf_divider.sv",
    "rtl/mcf_hint_in.sv",
    "rtl/mcf_cluster.sv",
    "rtl/mcf_sched.sv",
    "rtl/mcf_patch_in.sv",
    "rtl/mcf_patch_store.sv",
    "rtl/mcf_luma_queue.sv",
    "rtl/mcf_sad_array.sv",
    "rtl/mcf_search.sv",
    "rtl/mcf_result_out.sv",
    "rtl/bluebottle_mcf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mcf_tb",
    "files": [
      "model/mcf_model.sv",
      "tb/mcf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed +seed=1",
      "+test=workload +seed=2",
      "+test=stalls +seed=3",
      "+test=configuration +seed=4",
      "+test=errors +seed=5",
      "+test=ties +seed=6",
      "+test=latency_covered +seed=7",
      "+test=latency_beyond +seed=8",
      "+test=backpressure +seed=9",
      "+test=reset_sweep +seed=10",
      "+test=reset_traffic +seed=11",
      "+test=mixed +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mcf_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "block_interval_x_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
