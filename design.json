{
  "top": "cpm_detector",
  "files": [
    "rtl/cpm_pkg.sv",
    "rtl/cpm_tables_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/test_clock_mux.sv",
    "rtl/cdc_bundle.sv",
    "rtl/ram_256x32.sv",
    "rtl/ram_512x32.sv",
    "rtl/apb_registers.sv",
    "rtl/core_config.sv",
    "rtl/sample_interface.sv",
    "rtl/correlator_lane.sv",
    "rtl/correlator_bank.sv",
    "rtl/reference_rotator.sv",
    "rtl/reference_unit.sv",
    "rtl/branch_metric_lane.sv",
    "rtl/branch_metric_unit.sv",
    "rtl/metric_queue.sv",
    "rtl/burst_sequencer.sv",
    "rtl/metric_bank_switch.sv",
    "rtl/recursion_max4.sv",
    "rtl/forward_recursion.sv",
    "rtl/warmup_recursion.sv",
    "rtl/final_recursion.sv",
    "rtl/llr_buffer.sv",
    "rtl/cpm_detector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.021,
      "target_ns": 13.021
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "cpm_detector_tb",
    "files": [
      "tb/cpm_detector_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=noise_free",
      "+test=back_to_back",
      "+test=short_last",
      "+test=partial_window",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=stall_short",
      "+test=stall_long",
      "+test=framing",
      "+test=reset_settings",
      "+test=discard_start"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpm_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
