# ECO stage, one round's second session: detailed routing of the nets that
# the repair changed, antenna rounds, filler and extraction (flow/vfe/eco.tcl
# writes the round's repaired database; flow/vfe/eco.sh runs the rounds)

source flow/vfe/config.tcl
source flow/vfe/route_config.tcl
source flow/common/reports.tcl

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

# The router stops on a wire segment that runs in x and y at once
# (DRT-1010), after naming every such net. The ECO's sessions no longer write
# extracted (ordered) wires back, which is what made them (run 44), so none
# is expected; should one come, the named nets lose their wires and go to the
# router again, and they are listed in the stage's report. The error's
# message holds only its code, so the router's log is read.
proc route_logged {log_file route_arguments} {
  return [catch {tee -file $log_file [list detailed_route {*}$route_arguments]}]
}
set diagonal_report [open $reports/diagonal_nets.txt w]
set diagonal_nets 0
set attempts 0
while {[route_logged $reports/detailed_route.log $route_arguments]} {
  set log [open $reports/detailed_route.log]
  set text [read $log]
  close $log
  set lines [regexp -all -inline {[^\n]*non-orthogonal wire [^\n]* on net \S+} $text]
  incr attempts
  if {[llength $lines] == 0 || $attempts > 3} {
    close $diagonal_report
    error "eco: detailed routing failed; see $reports/detailed_route.log"
  }
  foreach line $lines {
    regexp {on net (\S+)$} $line -> net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      close $diagonal_report
      error "eco: the router names net $net_name, which is not in the design"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts $diagonal_report $line
      incr diagonal_nets
    }
  }
}
close $diagonal_report
puts "eco: $diagonal_nets nets with a diagonal wire routed again"

# Rerouted long nets can break the antenna rule again: diodes and another
# route, as in the route stage
set antenna_rounds 0
while {[check_antennas -report_file $reports/antennas_$antenna_rounds.rpt] > 0
       && $antenna_rounds < $antenna_route_rounds} {
  repair_antennas -allow_congestion
  detailed_route {*}$route_arguments
  incr antenna_rounds
}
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
