{
  "top": "txs_shaper",
  "files": [
    "rtl/txs_preeq.sv",
    "rtl/txs_preeq_stripe.sv",
    "rtl/txs_preeq_filter.sv",
    "rtl/txs_preeq_rail.sv",
    "rtl/txs_tap_ram.sv",
    "rtl/txs_clock_gate.sv",
    "rtl/txs_config.sv",
    "rtl/txs_decode_map.sv",
    "rtl/txs_link_input.sv",
    "rtl/txs_power_ctrl.sv",
    "rtl/txs_request_seq.sv",
    "rtl/txs_reset_sync.sv",
    "rtl/txs_reset_tree.sv",
    "rtl/txs_return.sv",
    "rtl/txs_sample_output.sv",
    "rtl/txs_slot_fifo.sv",
    "rtl/txs_trim_step.sv",
    "rtl/txs_window.sv",
    "rtl/txs_shaper.sv"
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "txs_tb",
    "files": [
      "tb/txs_pkg.sv",
      "tb/txs_encoder.sv",
      "tb/txs_model.sv",
      "tb/txs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=formats +seed=2",
      "+test=reset +seed=3",
      "+test=reset +seed=4",
      "+test=commit +seed=5",
      "+test=length +seed=6",
      "+test=clip +seed=7",
      "+test=config +seed=8",
      "+test=symmetry +seed=9",
      "+test=errors +seed=10",
      "+test=random +seed=11",
      "+test=random +seed=12"
    ]
  },
  "flow": {
    "config": "flow/txs_shaper/config.mk",
    "sdc": [
      "constraints/txs_shaper_func.sdc"
    ]
  },
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "spec": "doc/interface.rst",
  "model": "tb/txs_model.sv",
  "macros": [
    "fakeram7_64x28",
    "txs_preeq"
  ],
  "platform": "asap7",
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 32.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
