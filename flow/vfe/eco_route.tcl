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
# The router can also stop on a pin that it finds no access point for
# (DRT-1231), in a pass's worker, naming only the first one. In run 63's ECO
# trial it stopped on the B pin of an xor2_2 whose cell, neighbours and net
# the round had not changed, and whose net's wire reached that pin; a pin
# access session on the same database (pin_access alone) found a preferred
# access point on every signal pin. The cause is not known. The named cell
# is mirrored about its vertical axis, which keeps its outline and its row's
# rails and gives its pins other access points, its nets lose their wires and
# go to the router again, the cell is listed in the stage's report, and the
# route starts again, at most 8 times. In the trial the route then stopped
# on a register's RESET_B, and after that cell was mirrored too it went on
# through its first pass. A cell named again stops the stage.
proc mirrored_orient {orient} {
  return [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
}
set diagonal_report [open $reports/diagonal_nets.txt w]
set access_report [open $reports/access_cells.txt w]
set diagonal_nets 0
set access_cells 0
set mirrored {}
set attempts 0
while {[route_logged $reports/detailed_route.log $route_arguments]} {
  set log [open $reports/detailed_route.log]
  set text [read $log]
  close $log
  set lines [regexp -all -inline {[^\n]*non-orthogonal wire [^\n]* on net \S+} $text]
  set access_lines [regexp -all -inline {[^\n]*DRT-1231\] Pin \S+ does not have access point} $text]
  incr attempts
  if {([llength $lines] == 0 && [llength $access_lines] == 0) || $attempts > 8} {
    close $diagonal_report
    close $access_report
    error "eco: detailed routing failed; see $reports/detailed_route.log"
  }
  foreach line $lines {
    regexp {on net (\S+)$} $line -> net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      close $diagonal_report
      close $access_report
      error "eco: the router names net $net_name, which is not in the design"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts $diagonal_report $line
      incr diagonal_nets
    }
  }
  foreach line $access_lines {
    regexp {Pin (\S+) does not have access point} $line -> pin_name
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
      close $diagonal_report
      close $access_report
      error "eco: the router names pin $pin_name, whose cell is not a placed cell of the design"
    }
    if {$inst_name in $mirrored} {
      close $diagonal_report
      close $access_report
      error "eco: pin $pin_name has no access point with its cell mirrored either"
    }
    lappend mirrored $inst_name
    set outline [$inst getBBox]
    set before [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    $inst setOrient [mirrored_orient $orient]
    $inst setLocation $x $y
    set outline [$inst getBBox]
    if {$before ne [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]} {
      close $diagonal_report
      close $access_report
      error "eco: mirroring [$inst getName] moved its outline"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts $access_report [format "%-60s %-28s %s to %s at (%.2f %.2f)" $pin_name \
      [[$inst getMaster] getName] $orient [$inst getOrient] \
      [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
    flush $access_report
    incr access_cells
  }
}
close $diagonal_report
close $access_report
puts "eco: $access_cells cells mirrored for a pin without an access point"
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
