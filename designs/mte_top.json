{
  "top": "mte_top",
  "files": [
    "rtl/mte_sync.sv",
    "rtl/mte_clock_gate.sv",
    "rtl/mte_mask_ram.sv",
    "rtl/mte_count_ram.sv",
    "rtl/mte_scaler.sv",
    "rtl/mte_interp.sv",
    "rtl/mte_raster.sv",
    "rtl/mte_span_queue.sv",
    "rtl/mte_bank.sv",
    "rtl/mte_realign.sv",
    "rtl/mte_counter.sv",
    "rtl/mte_admission.sv",
    "rtl/mte_ring_cdc.sv",
    "rtl/mte_ring_station.sv",
    "rtl/mte_channel.sv",
    "rtl/mte_reset_sync.sv",
    "rtl/mte_replay_stage.sv",
    "rtl/mte_hit_stage.sv",
    "rtl/mte_totals.sv",
    "rtl/mte_stop.sv",
    "rtl/mte_hub_regs.sv",
    "rtl/mte_ring_ctrl.sv",
    "rtl/mte_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mte_top_tb",
    "files": [
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "model/mte_model_pkg.sv",
      "tb/mte_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=ring +seed=2",
      "+test=hub +seed=3",
      "+test=reset +seed=4",
      "+test=reset +seed=5",
      "+test=sweep +kind=core +seed=6",
      "+test=sweep +kind=ring +seed=7",
      "+test=sweep +kind=both +seed=8",
      "+test=latency +seed=9",
      "+test=access +seed=10",
      "+test=workload +seed=11",
      "+test=gaps +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mte_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "mte_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mte_top/setup.tcl",
    "sdc": [
      "constraints/mte_top.func.sdc",
      "constraints/mte_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}