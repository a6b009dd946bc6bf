# Batur-VFE timing constraints for the flow and the func and shift modes

# Mode
# MODE is unset or "flow" in the flow, which leaves scan_en and test_mode free
# so that shift paths get hold repair alongside the functional ones.
if {[info exists ::MODE]} {
    set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
} else {
    set mode flow
}
if {$mode ni {flow func shift}} {
    error "vfe.sdc: MODE must be flow, func or shift, not $mode"
}

# Clocks
# In shift both clocks come from one tester timing, so they share a period and
# are timed as synchronous.
if {$mode eq "shift"} {
    set core_period 50.0
    set bus_period 50.0
} else {
    set core_period 12.5
    set bus_period 20.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk -period $bus_period [get_ports hclk]

set_clock_uncertainty -setup 0.375 [get_clocks clk_core]
set_clock_uncertainty -setup 0.600 [get_clocks hclk]
set_clock_uncertainty -hold 0.050 [get_clocks {clk_core hclk}]

# The flow sets clock_tree_built and sources this file again after the tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Functional operation holds scan_en and test_mode low, so the scan muxes, the
# clock gates' test enable and the reset synchronizer bypass are inactive.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}
# Shift holds both high. The chains shift, every clock gate is open and the
# reset pins follow rst_core_n and hresetn directly.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Port groups
# Chains 0 to 6 hold clk_core flip-flops and chain 7 the hclk ones, so each
# chain's scan pins are timed on the clock of its flip-flops.
set clock_ports [get_ports {clk_core hclk}]
set reset_ports [get_ports {rst_core_n hresetn}]
set tile_inputs [get_ports {tile_data[*] tile_tag[*] tile_valid}]
set tile_outputs [get_ports tile_ready]
set vector_inputs [get_ports vec_ready]
set vector_outputs [get_ports {vec_data[*] vec_valid}]
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata[*]}]
set test_inputs [get_ports {scan_en test_mode}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set bus_scan_inputs [get_ports {scan_in[7]}]
set bus_scan_outputs [get_ports {scan_out[7]}]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X $clock_ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]

set_load 0.020 $tile_outputs
set_load 0.010 $vector_outputs
set_load 0.020 $bus_outputs
set_load 0.020 $core_scan_outputs
set_load 0.020 $bus_scan_outputs

# Electrical limits
# The SRAM's address and mask pins carry a 0.04 ns limit that no cell meets.
# The whole design is held to the macro's default for its other inputs
# instead, since OpenSTA sets a transition limit on no single pin.
set_max_transition 0.5 [current_design]

# Port budgets
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set bus_clock [at_mean_arrival hclk]

# Tile input
set_input_delay {*}$core_clock -max 8.1 $tile_inputs
set_input_delay {*}$core_clock -min 0.0 $tile_inputs
set_output_delay {*}$core_clock -max 8.1 $tile_outputs
set_output_delay {*}$core_clock -min 0.0 $tile_outputs

# Vector output
set_input_delay {*}$core_clock -max 5.6 $vector_inputs
set_input_delay {*}$core_clock -min 0.0 $vector_inputs
set_output_delay {*}$core_clock -max 5.6 $vector_outputs
set_output_delay {*}$core_clock -min 0.0 $vector_outputs

# AHB-Lite
set_input_delay {*}$bus_clock -max 8.0 $bus_inputs
set_input_delay {*}$bus_clock -min 0.0 $bus_inputs
set_output_delay {*}$bus_clock -max 8.0 $bus_outputs
set_output_delay {*}$bus_clock -min 0.0 $bus_outputs

# Scan
set_input_delay {*}$bus_clock -max 8.0 $test_inputs
set_input_delay {*}$bus_clock -min 0.0 $test_inputs
set_input_delay {*}$core_clock -max 8.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 8.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$bus_clock -max 8.0 $bus_scan_inputs
set_input_delay {*}$bus_clock -min 0.0 $bus_scan_inputs
set_output_delay {*}$bus_clock -max 8.0 $bus_scan_outputs
set_output_delay {*}$bus_clock -min 0.0 $bus_scan_outputs

# Bridge crossing
# In func the two clocks are asynchronous. Every path between their registers
# ends in a two-flop synchronizer, or in held data that a synchronized level
# qualifies at least two destination edges later. One clk_core period bounds
# the skew between the data and its level, and the hold check between
# unrelated edges is dropped. Shift keeps the same bound because scan_en
# deselects every functional input and no chain mixes the two clocks. The hclk
# side is named by its registers so that scan_en and test_mode keep their hold
# check into clk_core, which the flow repairs for shift.
set bus_registers [all_registers -clock hclk]
set_max_delay -ignore_clock_latency 12.5 -from $bus_registers -to [get_clocks clk_core]
set_false_path -hold -from $bus_registers -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 12.5 -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# Resets
# Both resets are asserted asynchronously. In func rst_core_n reaches only its
# reset synchronizer, and hresetn also the AHB slave's data-phase flip-flops,
# which leave reset on the pin because the fabric releases it synchronously to
# hclk. In test_mode each reaches every flip-flop of its domain. The release is
# bounded to one clk_core period, well inside the shift period at which the
# tester drives the pins, and the hold check is dropped because the pins have
# no launching edge.
set_max_delay -ignore_clock_latency 12.5 -from $reset_ports
set_false_path -hold -from $reset_ports

# Test controls in the flow
# scan_en and test_mode only move with both clocks at the 50 ns shift period.
# No sign-off mode times their setup, since the shift mode holds both at 1 by
# case analysis, as the func mode holds them at 0. Against the functional
# clocks they would land 2.5 ns before a clk_core edge, so the flow drops that
# setup check and keeps the hold check for repair.
if {$mode eq "flow"} {
    set_false_path -setup -from $test_inputs -to [get_clocks clk_core]
}
