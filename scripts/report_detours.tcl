# Worst setup paths on global-route parasitics beside placement estimates

proc fail {text} {
  puts "report_detours: $text"
  exit 1
}

# Settings
set path_count 50
set net_count 40
foreach name {VFE_KIT FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set sdc_file constraints/vfe.sdc
if {[info exists ::env(VFE_SDC)]} {
  set sdc_file $::env(VFE_SDC)
}
if {![file readable $sdc_file] || ![file readable flow/vfe/config.tcl]} {
  fail "run from the project root (cannot read $sdc_file or flow/vfe/config.tcl)"
}

# Database
# The one given by VFE_ODB, else the global route of VFE_BUILD. It must hold
# its global route, which the global-route stage writes with the database.
if {[info exists ::env(VFE_ODB)]} {
  set odb_file $::env(VFE_ODB)
} elseif {[info exists ::env(VFE_BUILD)]} {
  set odb_file $::env(VFE_BUILD)/groute/vfe.odb
} else {
  fail "no database: set VFE_ODB or VFE_BUILD"
}
if {![file readable $odb_file]} {
  fail "cannot read $odb_file"
}
set report_file [file dirname $odb_file]/reports/detours.txt
if {[info exists ::env(VFE_DETOUR_REPORT)]} {
  set report_file $::env(VFE_DETOUR_REPORT)
}

source flow/vfe/config.tcl
if {[catch {read_db $odb_file} message]} {
  fail "read_db $odb_file: $message"
}
source flow/common/setup.tcl
unset -nocomplain MODE
# The SDC budgets the ports from the tree's latency once the tree is built.
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_leaf_*]] > 0}]
if {[catch {read_sdc $sdc_file} message]} {
  fail "read_sdc $sdc_file: $message"
}
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set routed 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[llength [$net getGuides]] > 0} {
    incr routed
  } else {
    incr unrouted
  }
}
if {$routed == 0} {
  fail "$odb_file holds no global route"
}

# Macros, named as in the floorplan document
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_window_bank\[(\d)\]} $name -> index]} {
    set label W$index
  } elseif {[string match *u_map_products* $name]} {
    set label P0
  } elseif {[string match *u_map_energies* $name]} {
    set label P1
  } else {
    set label $name
  }
  lappend macros $label [$inst getBBox]
}

# Macros that a net's pins lie on both sides of, within the macro's span
proc crossed_macros {db_net} {
  set points {}
  foreach iterm [$db_net getITerms] {
    set box [$iterm getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$db_net getBTerms] {
    set box [$bterm getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set crossed {}
  foreach {label box} $::macros {
    set west 0
    set east 0
    set south 0
    set north 0
    foreach {x y} $points {
      if {$y > [$box yMin] && $y < [$box yMax]} {
        if {$x <= [$box xMin]} { set west 1 }
        if {$x >= [$box xMax]} { set east 1 }
      }
      if {$x > [$box xMin] && $x < [$box xMax]} {
        if {$y <= [$box yMin]} { set south 1 }
        if {$y >= [$box yMax]} { set north 1 }
      }
    }
    if {($west && $east) || ($south && $north)} {
      lappend crossed $label
    }
  }
  return [join $crossed ,]
}

# Pins and arrivals of a path; each stage is a driver pin and the load after it
proc path_points {path_end} {
  set points {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    lappend points [get_full_name $pin] [get_property $point arrival]
  }
  return $points
}

# Delay of each stage, driver cell and wire, keyed by the driver pin
proc stage_delays {points} {
  set stages [dict create]
  set previous ""
  set previous_arrival 0.0
  foreach {pin arrival} $points {
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin eq ""} {
      set sta_pin [get_ports $pin]
      set driver [expr {[get_property $sta_pin direction] eq "input"}]
    } else {
      set driver [$sta_pin is_driver]
    }
    if {$driver} {
      set cell [expr {$previous eq "" ? 0.0 : $arrival - $previous_arrival}]
      set driver_pin $pin
      set driver_arrival $arrival
    } elseif {[info exists driver_pin]} {
      dict set stages $driver_pin [list $cell [expr {$arrival - $driver_arrival}] $pin]
      unset driver_pin
    }
    set previous $pin
    set previous_arrival $arrival
  }
  return $stages
}

# Worst paths on global-route parasitics
estimate_parasitics -global_routing
set ends [find_timing_paths -path_delay max -group_path_count $path_count \
  -endpoint_path_count 1 -sort_by_slack -scenes slow]
set ranked {}
foreach path_end $ends {
  lappend ranked [list $path_end [get_property $path_end slack]]
}
set ends [lmap item [lrange [lsort -real -index 1 $ranked] 0 [expr {$path_count - 1}]] {lindex $item 0}]
if {[llength $ends] == 0} {
  fail "no setup paths at the slow corner"
}
set paths {}
foreach path_end $ends {
  set points [path_points $path_end]
  set stages [stage_delays $points]
  set nets [dict create]
  dict for {driver stage} $stages {
    set net [get_nets -of_objects [get_pins -quiet $driver]]
    if {$net eq ""} {
      set net [get_nets [[[$block findBTerm $driver] getNet] getName]]
    }
    set db_net [sta::sta_to_db_net $net]
    if {[llength [$db_net getGuides]] == 0} {
      fail "net [$db_net getName] on a worst path has no global route"
    }
    dict set nets $driver [list [$db_net getName] \
      [expr {[sta::Net_capacitance $net [sta::find_scene slow] max] * 1e15}] $net]
  }
  lappend paths [dict create endpoint [lindex $points end-1] \
    startpoint [lindex $points 0] slack [get_property $path_end slack] \
    points $points stages $stages nets $nets]
}

# Global-route length of every net on the paths
set length_file [file rootname $report_file].lengths.csv
file mkdir [file dirname $report_file]
grt::create_wl_report_file $length_file 0
set seen [dict create]
foreach path $paths {
  foreach {driver net} [dict get $path nets] {
    set name [lindex $net 0]
    if {![dict exists $seen $name]} {
      dict set seen $name 1
      grt::report_net_wire_length [$block findNet $name] 1 0 0 $length_file
    }
  }
}
set routed_length [dict create]
set lengths [open $length_file]
foreach line [lrange [split [read $lengths] \n] 1 end] {
  if {[regexp {^\S+\s+(\S+)\s+([0-9.]+)} $line -> name length]} {
    dict set routed_length $name $length
  }
}
close $lengths
file delete $length_file

# The same paths on placement estimates
estimate_parasitics -placement
for {set index 0} {$index < [llength $paths]} {incr index} {
  set path [lindex $paths $index]
  set through {}
  foreach driver [dict keys [dict get $path stages]] {
    set pin [get_pins -quiet $driver]
    if {$pin eq ""} {
      lappend through -from [get_ports $driver]
    } else {
      lappend through -through $pin
    }
  }
  set endpoint [get_pins -quiet [dict get $path endpoint]]
  if {$endpoint eq ""} {
    set endpoint [get_ports [dict get $path endpoint]]
  }
  set again [find_timing_paths -path_delay max {*}$through -to $endpoint -scenes slow]
  if {[llength $again] == 0} {
    fail "path to [dict get $path endpoint] not found on placement estimates"
  }
  set placed_path [lindex $again 0]
  dict set path placed_slack [get_property $placed_path slack]
  dict set path placed_stages [stage_delays [path_points $placed_path]]
  set placed_caps [dict create]
  foreach driver [dict keys [dict get $path nets]] {
    set net [lindex [dict get $path nets $driver] 2]
    dict set placed_caps $driver [expr {[sta::Net_capacitance $net [sta::find_scene slow] max] * 1e15}]
  }
  dict set path placed_caps $placed_caps
  lset paths $index $path
}

# Nets by the delay they lose, the worst path through each
set losses [dict create]
foreach path $paths {
  dict for {driver stage} [dict get $path stages] {
    if {![dict exists [dict get $path placed_stages] $driver]} {
      continue
    }
    lassign $stage cell wire
    lassign [dict get $path placed_stages $driver] placed_cell placed_wire
    set loss [expr {$cell + $wire - $placed_cell - $placed_wire}]
    lassign [dict get $path nets $driver] name cap
    if {[dict exists $losses $name] && [lindex [dict get $losses $name] 0] >= $loss} {
      dict set losses $name [lreplace [dict get $losses $name] end end \
        [expr {[lindex [dict get $losses $name] end] + 1}]]
      continue
    }
    set count [expr {[dict exists $losses $name] ? [lindex [dict get $losses $name] end] + 1 : 1}]
    dict set losses $name [list $loss $driver $placed_cell $placed_wire $cell $wire \
      [dict get $path placed_caps $driver] $cap $count]
  }
}

# Report
set report [open $report_file w]
puts $report "database $odb_file"
puts $report "setup at the slow corner: global-route parasitics against placement estimates of the same netlist"
puts $report "signal nets with a global route: $routed, without: $unrouted"
puts $report ""
puts $report [format "%4s %9s %9s %7s  %-48s %s" path "groute" "placed" "loss" endpoint startpoint]
set total_loss 0.0
set rank 0
foreach path $paths {
  incr rank
  set loss [expr {[dict get $path placed_slack] - [dict get $path slack]}]
  set total_loss [expr {$total_loss + $loss}]
  puts $report [format "%4d %9.3f %9.3f %7.3f  %-48s %s" $rank [dict get $path slack] \
    [dict get $path placed_slack] $loss [dict get $path endpoint] [dict get $path startpoint]]
}
puts $report [format "mean loss over %d paths: %.3f ns" [llength $paths] [expr {$total_loss / [llength $paths]}]]
puts $report ""
puts $report "Nets on these paths by stage delay lost (driver cell and wire, ns); lengths in um, load in fF"
puts $report [format "%-44s %-24s %6s %7s %7s %6s %6s %6s %6s %6s %5s  %s" net driver \
  placed groute loss hpwl routed ratio "cap pl" "cap gr" paths crosses]
set ordered {}
dict for {name entry} $losses {
  lappend ordered [list $name [lindex $entry 0]]
}
foreach item [lrange [lsort -real -decreasing -index 1 $ordered] 0 [expr {$net_count - 1}]] {
  set name [lindex $item 0]
  lassign [dict get $losses $name] loss driver placed_cell placed_wire cell wire placed_cap cap count
  set db_net [$block findNet $name]
  set box [$db_net getTermBBox]
  set hpwl [expr {([$box dx] + [$box dy]) / $micron}]
  if {![dict exists $routed_length $name]} {
    fail "no global-route length for net $name"
  }
  set length [dict get $routed_length $name]
  set driver_cell [get_property [get_cells -quiet -of_objects [get_pins -quiet $driver]] ref_name]
  if {$driver_cell eq ""} {
    set driver_cell port
  }
  puts $report [format "%-44s %-24s %6.3f %7.3f %7.3f %6.0f %6.0f %6.2f %6.1f %6.1f %5d  %s" \
    $name [regsub {sky130_fd_sc_hd__} $driver_cell {}] [expr {$placed_cell + $placed_wire}] \
    [expr {$cell + $wire}] $loss $hpwl $length [expr {$hpwl > 0 ? $length / $hpwl : 0}] \
    $placed_cap $cap $count [crossed_macros $db_net]]
}
close $report
puts "report_detours: [llength $paths] paths, [dict size $losses] nets, report in $report_file"
