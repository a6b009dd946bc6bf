# ECO stage: the last timing and electrical misses on the routed database

source flow/vfe/config.tcl
source flow/common/reports.tcl

set stage_dir $::env(VFE_BUILD)/eco
set reports $stage_dir/reports
file mkdir $reports
set_thread_count $threads

read_db $::env(VFE_BUILD)/route/vfe.odb
source flow/common/setup.tcl

unset -nocomplain MODE
set ::clock_tree_built 1
read_sdc $::env(VFE_SDC)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Slack on extracted parasitics
extract_corners $stage_dir
report_timing_corners $reports
file rename -force $reports/slack.txt $reports/slack_before.txt

proc count_misses {} {
  set misses 0
  foreach corner {slow fast} {
    foreach flag {-max -min} {
      if {[sta::worst_slack $flag -corner $corner] < 0} {
        incr misses
      }
    }
  }
  set electrical [report_check_types -max_slew -max_capacitance -max_fanout -violators]
  if {[string length [string trim $electrical]] > 0} {
    incr misses
  }
  return $misses
}

if {[count_misses] == 0} {
  puts "eco: no timing or electrical miss, routed database kept"
  write_db $stage_dir/vfe.odb
  exit
}

# Cells before the change
# Every cell is locked during legalization, so that only the cells that the
# repair adds or resizes move.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Pins of each net, so that a net that gains or loses a pin (a buffer added
# or removed) is routed again even where no cell on it moved
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Repair
remove_fillers
global_route -start_incremental -allow_congestion
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin \
  -max_buffer_percent 5 -verbose

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  if {![dict exists $pins_before [$net getName]]
      || [dict get $pins_before [$net getName]] ne [net_pins $net]} {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [expr {[dict size $touched]}] nets to route again"

global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion.rpt
set route_arguments [list -output_drc $reports/drc.rpt -verbose 1]
detailed_route {*}$route_arguments

# Rerouted long nets can break the antenna rule again: diodes and another
# route, as in the route stage
set antenna_rounds 0
while {[check_antennas -report_file $reports/antennas_$antenna_rounds.rpt] > 0
       && $antenna_rounds < $antenna_route_rounds} {
  repair_antennas -allow_congestion
  detailed_route {*}$route_arguments
  incr antenna_rounds
}
check_antennas -report_file $reports/antennas.rpt
filler_placement $filler_cells
check_placement -verbose -report_file_name $reports/check_placement.rpt
global_connect

write_db $stage_dir/vfe.odb
extract_corners $stage_dir

# Reports
report_timing_corners $reports
report_utilization $reports/utilization.txt
