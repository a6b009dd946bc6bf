source flow/vfe/config.tcl
source flow/common/reports.tcl

set stage_dir $::env(VFE_BUILD)/groute
set reports $stage_dir/reports
file mkdir $reports
set_thread_count $threads

set source_stage cts
if {[info exists ::env(VFE_GROUTE_FROM)]} {
  set source_stage $::env(VFE_GROUTE_FROM)
}
read_db $::env(VFE_BUILD)/$source_stage/vfe.odb
source flow/common/setup.tcl

# Constraints in the flow's own mode, which leaves scan_en and test_mode free
unset -nocomplain MODE
if {$source_stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(VFE_SDC)
set_dont_use $dont_use_cells

# Layers and capacity
# The adjustments are set here and not before placement, because the placer
# reads them too and inflates cells with them.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global routing
pin_access
tee -file $reports/global_route.txt [list global_route -allow_congestion -verbose \
  -congestion_iterations $congestion_iterations -congestion_report_file $reports/congestion.rpt]
estimate_parasitics -global_routing
report_timing_corners $reports
file rename -force $reports/slack.txt $reports/slack_before_repair.txt
write_db $stage_dir/vfe_before_repair.odb

# Total overflow of the global route
proc total_overflow {file} {
  set report [open $file]
  set overflow ""
  foreach line [split [read $report] \n] {
    regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow
  }
  close $report
  if {$overflow eq ""} {
    error "groute: no total overflow in $file"
  }
  return $overflow
}
set overflow [total_overflow $reports/global_route.txt]

# Repair on global-route parasitics
# While global routing overflows heavily, the detours over the macros make
# the repair take hours for figures that detailed routing will not keep
# (runs 06 and 13), so it waits for a route with little overflow. The
# repaired design is then routed again from scratch: an incremental route of
# the repaired nets had not ended after 22 minutes in runs 23 and 25, while
# the whole global route takes 3 to 6.
if {$source_stage ne "place" && $overflow <= $groute_repair_overflow} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin \
    -max_buffer_percent 20
  set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
  # Repair puts some buffers on the straight line across a macro, more than
  # the default 500 sites from a legal row (run 21), so they may move further.
  detailed_placement -max_displacement {600 400}
  file rename -force $reports/global_route.txt $reports/global_route_before_repair.txt
  file rename -force $reports/congestion.rpt $reports/congestion_before_repair.rpt
  report_overflow_by_region $reports/congestion_before_repair.rpt \
    $reports/overflow_by_region_before_repair.txt $stage_dir/outline.txt
  tee -file $reports/global_route.txt [list global_route -allow_congestion -verbose \
    -congestion_iterations $congestion_iterations -congestion_report_file $reports/congestion.rpt]
  estimate_parasitics -global_routing
  set overflow [total_overflow $reports/global_route.txt]
} elseif {$source_stage ne "place"} {
  puts "groute: repair skipped, global route overflow $overflow"
}

# Antennas
# The SRAM pins carry a gate area in the run-time LEF, so nets into the
# macros are repaired too. The diodes move cells, and the incremental route
# that follows did not end within 40 minutes on an overflowing route (runs 06
# and 13), so the repair waits for a route without overflow.
if {$source_stage ne "place" && $overflow == 0} {
  tee -file $reports/antenna_repair.txt [list repair_antennas -iterations 5 \
    -ratio_margin $antenna_margin]
  check_placement -verbose -report_file_name $reports/check_placement.rpt
} elseif {$source_stage ne "place"} {
  puts "groute: antenna repair skipped, global route overflow $overflow"
}
check_antennas -report_file $reports/antennas.rpt
estimate_parasitics -global_routing
write_db $stage_dir/vfe.odb
write_guides $stage_dir/vfe.guide

# Reports
report_timing_corners $reports
report_utilization $reports/utilization.txt
report_overflow_by_region $reports/congestion.rpt $reports/overflow_by_region.txt \
  $stage_dir/outline.txt

save_image -width 2000 $reports/groute.png
exec klayout -zz -r flow/common/congestion_map.py -rd boxes=$stage_dir/outline.txt \
  -rd report=$reports/congestion.rpt -rd image=$reports/congestion.png
