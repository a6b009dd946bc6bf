source flow/vfe/config.tcl
source flow/common/reports.tcl

set stage_dir $::env(VFE_BUILD)/place
set reports $stage_dir/reports
file mkdir $reports
set_thread_count $threads

read_db $::env(VFE_BUILD)/gplace/vfe.odb
source flow/common/setup.tcl

# Constraints in the flow's own mode, which leaves scan_en and test_mode free
unset -nocomplain MODE
read_sdc $::env(VFE_SDC)
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Design repair
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
report_floating_nets > $reports/floating_nets.rpt

# Legalization
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
detailed_placement

# Repair on a trial global route
# Placement estimates run straight across the macros, while the routes of
# nets between the spine and quad B's data channel go round P0 and P1
# through the transit part, up to five times as long. Left to the
# global-route stage, the repair of these nets put 394 buffers and 1,276
# resized cells into a routed design and took its overflow from 170 to 498
# (run 27). So the legal placement is routed once here, without pin access,
# and slew, capacitance and setup are repaired on those parasitics. The
# route is thrown away; the global-route stage routes again after the tree.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
tee -file $reports/global_route.txt [list global_route -allow_congestion -verbose \
  -congestion_iterations $congestion_iterations -congestion_report_file $reports/congestion.rpt]
estimate_parasitics -global_routing
report_timing_corners $reports
file rename -force $reports/slack.txt $reports/slack_trial_route.txt
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent 20
report_timing_corners $reports
file rename -force $reports/slack.txt $reports/slack_trial_route_repaired.txt

# Buffers on a net across a macro land on its straight line, more than the
# default 500 sites from a legal row (run 21), so they may move further.
detailed_placement -max_displacement {600 400}
optimize_mirroring
check_placement -verbose -report_file_name $reports/check_placement.rpt
estimate_parasitics -placement
write_db $stage_dir/vfe.odb

# Reports
report_timing_corners $reports
report_utilization $reports/utilization.txt
report_design_area

# Standard cells over soft blockages
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set blockage_report [open $reports/blockages.txt w]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set inside 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$inst getBBox]
    if {[$master isCore] && [$master getType] ne "CORE_WELLTAP"
        && [$cell xMin] < [$box xMax] && [$box xMin] < [$cell xMax]
        && [$cell yMin] < [$box yMax] && [$box yMin] < [$cell yMax]} {
      incr inside
    }
  }
  puts $blockage_report [format "soft blockage (%.1f %.1f) (%.1f %.1f): %d cells" \
    [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
    [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}] $inside]
}
close $blockage_report

save_image -width 2000 $reports/place.png
