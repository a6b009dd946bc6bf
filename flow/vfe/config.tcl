# Flow settings of the vfe block

set design_name vfe

# Run
set threads 4
if {[info exists ::env(VFE_THREADS)]} {
  set threads $::env(VFE_THREADS)
}

# Synthesis
set clock_period_ps 12500
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set abc_driver_cell sky130_fd_sc_hd__buf_1
set abc_load_ff 5
set tie_high {sky130_fd_sc_hd__conb_1 HI}
set tie_low {sky130_fd_sc_hd__conb_1 LO}
set port_buffer {sky130_fd_sc_hd__buf_4 A X}

# The platform keeps its dont_use list in make syntax, so it is read from there.
set platform_config [open $::env(FLOW_HOME)/platforms/sky130hd/config.mk]
regexp {DONT_USE_CELLS \+=([^#]*)} [read $platform_config] -> dont_use_block
close $platform_config
set dont_use_cells [regexp -all -inline {sky130_fd_sc_hd__\w+} $dont_use_block]

# Scan
set scan_enable_port scan_en

# Placement
set place_density 0.75
# The final revision adds 31,000 um2 of cells in the spine (sequencer, register
# file, loader), from 57% to 62% of its area after global placement. At 0.75,
# the logic that synthesis shares between the lanes (named after lane 0, with
# a net to every lane) left the spine for quad B's data channel: 1,612 of
# lane 0's 2,030 cells against 559 in the base (runs 42 and 44), and lane 0's
# paths missed by 1.44 ns at the global route (run 36). The target rises in
# proportion to the spine's cell area.
if {[info exists ::env(VFE_VARIANT)] && $::env(VFE_VARIANT) eq "final"} {
  set place_density 0.82
}
set padded_masters {sky130_fd_sc_hd__conb_1}
set padding_sites 1
# Home regions of units for global placement (gplace.tcl)
set unit_homes {
  u_correlator spine
  u_reuse_network spine
  u_sequencer spine
  u_ensemble quad_b_data
  u_normalizer quad_b_data
  u_peak_fit quad_b_data
}

# Repair, in percent of the slew and capacitance limits
set slew_margin 20
set cap_margin 20

# Routing layers
set signal_layers met1-met4
set clock_layers met3-met4

# Global routing
set layer_adjustments {met1 0.45 met2 0.35 met3 0.10 met4 0.10}
set congestion_iterations 30

# Clock trees
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}

# Timing repair, in ns
set setup_margin 0.0
set hold_margin 0.05

# Timing repair on global-route parasitics runs when the global route's
# total overflow is at most this many gcells. Runs 06 and 13 (25,000) did
# not finish it; run 18 has 3,106, from about 60 nets over the macros.
set groute_repair_overflow 5000

# Detailed routing: upper bound on the router's passes, counted from 0, and
# the number of passes without a new lowest violation count after which the
# route is stopped as not converging (flow/vfe/route_watch.sh)
set route_end_iteration 63
set route_stall_passes 8

# Antennas, in percent below the rule's ratio
set antenna_margin 30
# Rounds of diode repair after detailed routing, each followed by another
# detailed route
set antenna_route_rounds 2

# Filler cells
set filler_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
