{
  "top": "uleq",
  "files": [
    "rtl/uleq_pkg.sv",
    "rtl/uleq_tables_pkg.sv",
    "rtl/uleq_doppler_pkg.sv",
    "rtl/uleq_clock_gate.sv",
    "rtl/uleq_reset_sync.sv",
    "rtl/uleq_sram_256x64.sv",
    "rtl/uleq_multiplier.sv",
    "rtl/uleq_complex_multiplier.sv",
    "rtl/uleq_carry_save_tree.sv",
    "rtl/uleq_product_pair.sv",
    "rtl/uleq_product_control.sv",
    "rtl/uleq_rsqrt_lookup.sv",
    "rtl/uleq_estimate_buffer.sv",
    "rtl/uleq_covariance_store.sv",
    "rtl/uleq_pilot_generator.sv",
    "rtl/uleq_reference_frontend.sv",
    "rtl/uleq_whitening.sv",
    "rtl/uleq_doppler_multiplier.sv",
    "rtl/uleq_doppler_datapath.sv",
    "rtl/uleq_doppler_sequencer.sv",
    "rtl/uleq_doppler.sv",
    "rtl/uleq_lane_head.sv",
    "rtl/uleq_lane_whiten.sv",
    "rtl/uleq_lane_interpolate.sv",
    "rtl/uleq_lane_combine.sv",
    "rtl/uleq_lane_normalize.sv",
    "rtl/uleq_slicer.sv",
    "rtl/uleq_tracking_file.sv",
    "rtl/uleq_lane_correct.sv",
    "rtl/uleq_weight_registers.sv",
    "rtl/uleq_output_fifo.sv",
    "rtl/uleq_lane.sv",
    "rtl/uleq_carrier_shadows.sv",
    "rtl/uleq_input_stage.sv",
    "rtl/uleq_register_bank.sv",
    "rtl/uleq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "uleq_tb",
    "files": [
      "tb/uleq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=backpressure +stall=1500 +seed=2",
      "+case=core_reset +ready=800 +gaps=100 +seed=3",
      "+case=cfg_reset +ready=800 +gaps=100 +seed=4",
      "+case=apply_mid_slot +ready=900 +gaps=50 +seed=5",
      "+case=short_subband +ready=950 +seed=6",
      "+case=first_slot +ready=700 +gaps=20 +seed=7",
      "+case=modulations +ready=850 +seed=8",
      "+case=registers +ready=500 +gaps=300 +seed=9",
      "+case=framing +ready=800 +gaps=200 +seed=10",
      "+case=same_carrier_apply +ready=900 +seed=11",
      "+case=random_gaps +gaps=500 +ready=600 +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/uleq_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/uleq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_elements_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
