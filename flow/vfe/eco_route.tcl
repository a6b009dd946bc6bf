# ECO stage, one round's second session: detailed routing of the nets that
# the repair changed, antenna rounds, filler and extraction (flow/vfe/eco.tcl
# writes the round's repaired database; flow/vfe/eco.sh runs the rounds)

source flow/vfe/config.tcl
source flow/vfe/route_config.tcl
source flow/common/reports.tcl
source flow/vfe/reroute.tcl

set stage_dir $::env(VFE_BUILD)/eco
set round $::env(VFE_ECO_ROUND)
set round_dir $stage_dir/round_$round
set reports $round_dir/reports
set_thread_count $threads

read_db $round_dir/repaired.odb
source flow/common/setup.tcl

unset -nocomplain MODE
set ::clock_tree_built 1
read_sdc $::env(VFE_SDC)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set route_arguments [list -droute_end_iter $repair_route_end_iteration \
  -output_drc $reports/drc.rpt -verbose 1]

# A route on a routed database, with the restarts that
# flow/vfe/reroute.tcl describes
route_with_restarts $block $reports $route_arguments

# Rerouted long nets can break the antenna rule again: diodes and another
# route, as in the route stage
set antenna_rounds 0
set moved_report [open $reports/antenna_moved_cells.txt w]
while {[check_antennas -report_file $reports/antennas_$antenna_rounds.rpt] > 0
       && $antenna_rounds < $antenna_route_rounds} {
  repair_antennas_kept $block $moved_report "round $round, antenna round $antenna_rounds"
  route_with_restarts $block $reports $route_arguments
  incr antenna_rounds
}
close $moved_report
set antenna_left [check_antennas -report_file $reports/antennas.rpt]
filler_placement $filler_cells
check_placement -verbose -report_file_name $reports/check_placement.rpt
global_connect

write_db $stage_dir/round_$round.odb
# The SPEFs go to the stage's folder, where the next round reads them.
extract_corners $stage_dir

# Reports
report_timing_corners $reports
report_utilization $reports/utilization.txt
set drc_file [open $reports/drc.rpt]
set router_markers [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
set summary [open $stage_dir/rounds.txt a]
puts $summary [format "round %d: setup %.3f ns at ss, hold %.3f ns at ss and %.3f ns at ff, %d slew, %d capacitance and %d fanout misses, %d antenna nets, %d router markers" \
  $round [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] \
  [sta::worst_slack -min -corner fast] [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count] \
  $antenna_left $router_markers]
close $summary
