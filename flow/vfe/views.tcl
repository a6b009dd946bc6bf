# Hand-off views of the routed block
# Each session writes one view (VFE_VIEW): the Liberty model of one corner
# (ss, tt or ff), the SDC of one mode (func or shift), or the abstract (lef).
# With several corners loaded every timing model gets the slow corner's
# clock-to-output, and a second read_sdc adds to the first, hence one each.

source flow/vfe/config.tcl

set build $::env(VFE_BUILD)
set out_dir $build/views
file mkdir $out_dir
set_thread_count $threads

set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
set sram_name sky130_sram_2kbyte_1rw1r_32x512_8
set view $::env(VFE_VIEW)

read_db $build/final/vfe.odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/vfe.lef
  exit
}

set corners {
  ss {sky130_fd_sc_hd__ss_100C_1v60 slow}
  tt {sky130_fd_sc_hd__tt_025C_1v80 typical}
  ff {sky130_fd_sc_hd__ff_n40C_1v95 fast}
  func {sky130_fd_sc_hd__ss_100C_1v60 slow}
  shift {sky130_fd_sc_hd__ss_100C_1v60 slow}
}
lassign [dict get $corners $view] cell_library spef_corner
read_liberty $pdk_ref/sky130_fd_sc_hd/lib/$cell_library.lib
read_liberty $::env(VFE_KIT)/${sram_name}_TT_1p8V_25C.lib
read_spef $build/final/vfe_$spef_corner.spef
set ::clock_tree_built 1

# Constraints of one mode
if {$view in {func shift}} {
  set ::MODE $view
  read_sdc $::env(VFE_SDC)
  write_sdc -no_timestamp $out_dir/vfe_$view.sdc
  exit
}

# Timing model in the functional mode
# The port's driving cell would be counted into every arc of the model, so
# the model sees ideal drivers and the chip's own drivers are timed at the top.
set ::MODE func
read_sdc $::env(VFE_SDC)
set_drive 0 [all_inputs]
write_timing_model -library_name vfe_$view $out_dir/vfe_$view.lib
