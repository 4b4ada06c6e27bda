{
  "top": "stoat_img",
  "files": [
    "rtl/stoat_pkg.sv",
    "rtl/stoat_bank_map.sv",
    "rtl/stoat_bank_ram.sv",
    "rtl/stoat_booth_digits.sv",
    "rtl/stoat_booth_rows.sv",
    "rtl/stoat_clock_gate.sv",
    "rtl/stoat_csa_tree.sv",
    "rtl/stoat_reset_sync.sv",
    "rtl/stoat_sum4.sv",
    "rtl/stoat_sync.sv",
    "rtl/stoat_twiddle.sv",
    "rtl/stoat_window_ram.sv",
    "rtl/stoat_apodizer.sv",
    "rtl/stoat_async_fifo.sv",
    "rtl/stoat_complex_multiplier.sv",
    "rtl/stoat_crossbar.sv",
    "rtl/stoat_ingest.sv",
    "rtl/stoat_mapper.sv",
    "rtl/stoat_output.sv",
    "rtl/stoat_pair_map.sv",
    "rtl/stoat_rounder.sv",
    "rtl/stoat_engine.sv",
    "rtl/stoat_img.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "clk_fmt", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fmt_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "stoat_img_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=errors",
      "+test=backpressure",
      "+test=saturation",
      "+test=core_reset",
      "+test=fmt_reset",
      "+test=quadrants",
      "+test=status_race"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/stoat_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/stoat_img/setup.tcl",
    "sdc": ["constraints/stoat_img.func.sdc"]
  },
  "goal": {"figure": "bench_image_cycles", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": [
      "Efficient Fully-Digital Beamformer for Very-Large Non-Uniform Arrays using Hexagonal Transformations"
    ]
  }
}
