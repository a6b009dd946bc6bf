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
