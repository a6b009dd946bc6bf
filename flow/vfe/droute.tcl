# Main detailed route, a stage of its own so that a change to what follows it
# (antenna rounds, filler) does not route the whole design again: the final
# revision's main route takes over three hours at 12 threads (runs 58 and 63)

source flow/vfe/config.tcl
source flow/vfe/route_config.tcl
source flow/common/reports.tcl

set stage_dir $::env(VFE_BUILD)/droute
set reports $stage_dir/reports
file mkdir $reports
set_thread_count $threads

read_db $::env(VFE_BUILD)/groute/vfe.odb
source flow/common/setup.tcl

unset -nocomplain MODE
set ::clock_tree_built 1
read_sdc $::env(VFE_SDC)
set_dont_use $dont_use_cells

if {![grt::have_routes]} {
  error "droute: the database has no global route"
}

# The router ends by itself once a pass leaves no violation. The make rule
# watches its passes and stops a route whose violations have not fallen for
# several passes. The pass limits are in flow/vfe/route_config.tcl: the
# final revision's main route ends at its limit with a few markers, which the
# ECO stage takes.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -droute_end_iter $route_end_iteration \
  -output_drc $reports/drc.rpt -drc_report_iter_step 4 -verbose 1
write_db $stage_dir/vfe.odb
