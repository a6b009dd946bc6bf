# Route stage: antenna rounds and filler on the main route's database
# (flow/vfe/droute.tcl)

source flow/vfe/config.tcl
source flow/vfe/route_config.tcl
source flow/common/reports.tcl
source flow/vfe/reroute.tcl

set stage_dir $::env(VFE_BUILD)/route
set reports $stage_dir/reports
file mkdir $reports
set_thread_count $threads

read_db $::env(VFE_BUILD)/droute/vfe.odb
source flow/common/setup.tcl

unset -nocomplain MODE
set ::clock_tree_built 1
read_sdc $::env(VFE_SDC)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# The main route's markers stay the stage's until an antenna round routes
# again; the ECO stage reads them here.
file copy -force $::env(VFE_BUILD)/droute/reports/drc.rpt $reports/drc.rpt

# Antennas left after routing get diodes (flow/vfe/reroute.tcl says how they
# are placed) and the router runs again, for at most
# repair_route_end_iteration passes.
set antenna_rounds 0
set moved_report [open $reports/antenna_moved_cells.txt w]
set moved_cells 0
while {[check_antennas -report_file $reports/antennas_$antenna_rounds.rpt] > 0
       && $antenna_rounds < $antenna_route_rounds} {
  incr moved_cells [repair_antennas_kept $block $moved_report "round $antenna_rounds"]
  route_with_restarts $block $reports [list -droute_end_iter $repair_route_end_iteration \
    -output_drc $reports/drc.rpt -verbose 1]
  incr antenna_rounds
}
close $moved_report
puts "route: $antenna_rounds antenna rounds, $moved_cells routed cells moved by their diodes"
check_antennas -report_file $reports/antennas.rpt

# Filler cells
filler_placement $filler_cells
check_placement -verbose -report_file_name $reports/check_placement.rpt

write_db $stage_dir/vfe.odb
save_image -width 2000 $reports/route.png
