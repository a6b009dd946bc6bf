source flow/vfe/config.tcl
source flow/common/reports.tcl

set stage_dir $::env(VFE_BUILD)/groute
set reports $stage_dir/reports
file mkdir $reports
set_thread_count $threads

read_db $::env(VFE_BUILD)/place/vfe.odb
source flow/common/setup.tcl

# Constraints in the flow's own mode, which leaves scan_en and test_mode free
unset -nocomplain MODE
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
tee -file $reports/global_route.txt [list global_route -allow_congestion -verbose \
  -congestion_iterations $congestion_iterations -congestion_report_file $reports/congestion.rpt \
  -guide_file $stage_dir/vfe.guide]
estimate_parasitics -global_routing
write_db $stage_dir/vfe.odb

# Reports
report_timing_corners $reports
report_utilization $reports/utilization.txt
report_overflow_by_region $reports/congestion.rpt $reports/overflow_by_region.txt \
  $stage_dir/outline.txt

save_image -width 2000 $reports/groute.png
exec klayout -zz -r flow/common/congestion_map.py -rd boxes=$stage_dir/outline.txt \
  -rd report=$reports/congestion.rpt -rd image=$reports/congestion.png
