{
  "top": "vfe",
  "files": [
    "rtl/vfe_pkg.sv",
    "rtl/vfe_sram.sv",
    "rtl/vfe_clock_gate.sv",
    "rtl/vfe_sync.sv",
    "rtl/vfe_reset_sync.sv",
    "rtl/vfe_tile_loader.sv",
    "rtl/vfe_window_banks.sv",
    "rtl/vfe_reuse_network.sv",
    "rtl/vfe_lane.sv",
    "rtl/vfe_correlator.sv",
    "rtl/vfe_sequencer.sv",
    "rtl/vfe_ensemble.sv",
    "rtl/vfe_normalizer.sv",
    "rtl/vfe_peak_fit.sv",
    "rtl/vfe_vector_out.sv",
    "rtl/vfe_ahb_slave.sv",
    "rtl/vfe_reg_bridge.sv",
    "rtl/vfe_regs.sv",
    "rtl/vfe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "vfe_tb",
    "files": ["tb/vfe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": ["+test=workload", "+test=backpressure", "+test=core_reset", "+test=host_reset", "+test=ahb",
                 "+test=tag_errors", "+test=extremes", "+test=lanes", "+test=pause", "+test=enable",
                 "+test=lost_start", "+test=short_core_reset"]
  },
  "spec": "doc/plan.rst",
  "model": "model/vfe_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/vfe/config.tcl", "sdc": ["constraints/vfe.sdc"]},
  "goal": {"figure": "lane_cycles_per_vector", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
