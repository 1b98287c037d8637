{
  "top": "mte_channel",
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
    "rtl/mte_channel.sv"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mte_channel_tb",
    "files": [
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "model/mte_model_pkg.sv",
      "tb/mte_channel_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=spans +seed=2",
      "+test=triangle +seed=3",
      "+test=records +seed=4",
      "+test=ring +seed=5",
      "+test=core_reset +seed=6",
      "+test=ring_reset +seed=7",
      "+test=both_reset +seed=8",
      "+test=random_reset +seed=9",
      "+test=random_reset +seed=10",
      "+test=saturation +seed=11",
      "+test=ring +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mte_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mte_channel/setup.tcl",
    "sdc": [
      "constraints/mte_channel.func.sdc",
      "constraints/mte_channel.shift.sdc"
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