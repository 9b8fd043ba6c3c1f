{
  "top": "uleq",
  "files": [
    "rtl/uleq_pkg.sv",
    "rtl/uleq_tables_pkg.sv",
    "rtl/uleq_clock_gate.sv",
    "rtl/uleq_reset_sync.sv",
    "rtl/uleq_multiplier.sv",
    "rtl/uleq_complex_multiplier.sv",
    "rtl/uleq_rsqrt_lookup.sv",
    "rtl/uleq_sram_256x64.sv",
    "rtl/uleq_estimate_buffer.sv",
    "rtl/uleq_covariance_store.sv",
    "rtl/uleq_pilot_generator.sv",
    "rtl/uleq_reference_frontend.sv",
    "rtl/uleq_whitening.sv",
    "rtl/uleq_doppler.sv",
    "rtl/uleq_tracking_file.sv",
    "rtl/uleq_output_fifo.sv",
    "rtl/uleq_lane.sv",
    "rtl/uleq_carrier_shadows.sv",
    "rtl/uleq_input_stage.sv",
    "rtl/uleq_register_bank.sv",
    "rtl/uleq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "clk_cfg", "period_ns": 1.882, "target_ns": 1.882}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "uleq_tb",
    "files": ["tb/uleq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=backpressure",
      "+case=core_reset",
      "+case=cfg_reset",
      "+case=apply_mid_slot",
      "+case=short_subband",
      "+case=first_slot",
      "+case=modulations",
      "+case=registers",
      "+case=framing",
      "+case=same_carrier_apply",
      "+case=random_gaps"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/uleq_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/uleq_func.sdc"]},
  "goal": {"figure": "bench_elements_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
