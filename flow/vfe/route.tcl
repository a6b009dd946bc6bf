source flow/vfe/config.tcl
source flow/vfe/route_config.tcl
source flow/common/reports.tcl

set stage_dir $::env(VFE_BUILD)/route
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
  error "route: the database has no global route"
}

# Detailed routing
# The router ends by itself once a pass leaves no violation. The make rule
# watches its passes and stops a route whose violations have not fallen for
# several passes. The pass limits are in flow/vfe/route_config.tcl: the
# final revision's main route ends at its limit with a few markers, which the
# ECO stage takes.
set_routing_layers -signal $signal_layers -clock $clock_layers
set route_arguments [list -droute_end_iter $route_end_iteration \
  -output_drc $reports/drc.rpt -drc_report_iter_step 4 -verbose 1]
detailed_route {*}$route_arguments
write_db $stage_dir/routed.odb

# Antennas left after routing get diodes and the router runs again, for at
# most repair_route_end_iteration passes.
# repair_antennas routes the diodes' nets globally and stops on any overflow
# (GRT-0232) unless told otherwise: here the gcells of tied second-port pins
# at the macros' outer faces, which the global router counts inside the macro
# (20 in run 44). It is allowed, as in the global-route stage.
set antenna_rounds 0
while {[check_antennas -report_file $reports/antennas_$antenna_rounds.rpt] > 0
       && $antenna_rounds < $antenna_route_rounds} {
  repair_antennas -allow_congestion
  detailed_route {*}[lreplace $route_arguments 1 1 $repair_route_end_iteration]
  incr antenna_rounds
}
check_antennas -report_file $reports/antennas.rpt

# Filler cells
filler_placement $filler_cells
check_placement -verbose -report_file_name $reports/check_placement.rpt

write_db $stage_dir/vfe.odb
save_image -width 2000 $reports/route.png
