# Scan chain stitching by location

# Chains 0 to 6 hold the clk_core flip-flops and chain 7 the hclk ones, so no
# chain changes clock and no lockup latch is needed. The gated array clock is
# clk_core behind a clock gate and shares its chains.
#
# The flops are ordered along one path through the floorplan and the path is
# cut into equal chains. The path visits each channel and the spine in turn
# and snakes along the long axis of each, so that no link between neighbours
# crosses a macro, which owns met1 to met4.

source flow/vfe/config.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core_chains 7
set bus_chain 7
set strip_width 40.0

# Clock root of a flip-flop
# Walk back from the clock pin through buffers, inverters and clock gates to
# the port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach pin {A CLK} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL"} {
        set input $candidate
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Floorplan regions
# The macros are found by master, and the channels and the spine follow from
# their edges: address channel between the macro rows, data channels between
# the columns of each quad, spine between the quads.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set columns {}
foreach box $macro_boxes {
  lappend columns [list [$box xMin] [$box xMax]]
}
set columns [lsort -unique -integer -index 0 $columns]
if {[llength $columns] != 4} {
  error "scan: expected four macro columns, found [llength $columns]"
}
set rows {}
foreach box $macro_boxes {
  lappend rows [list [$box yMin] [$box yMax]]
}
set rows [lsort -unique -integer -index 0 $rows]
set channel_bottom [lindex $rows 0 1]
set channel_top [lindex $rows end 0]
lassign $columns column_a0 column_a1 column_b0 column_b1

# Regions along the path, west to east: name, box, long axis
set core [$block getCoreArea]
set regions [list \
  [list address_a_west [list [$core xMin] $channel_bottom [lindex $column_a0 1] $channel_top] x] \
  [list data_a [list [lindex $column_a0 1] [$core yMin] [lindex $column_a1 0] [$core yMax]] y] \
  [list address_a_east [list [lindex $column_a1 0] $channel_bottom [lindex $column_a1 1] $channel_top] x] \
  [list spine [list [lindex $column_a1 1] [$core yMin] [lindex $column_b0 0] [$core yMax]] y] \
  [list address_b_west [list [lindex $column_b0 0] $channel_bottom [lindex $column_b0 1] $channel_top] x] \
  [list data_b [list [lindex $column_b0 1] [$core yMin] [lindex $column_b1 0] [$core yMax]] y] \
  [list address_b_east [list [lindex $column_b1 0] $channel_bottom [$core xMax] $channel_top] x]]

proc region_of {x y} {
  set index 0
  foreach region $::regions {
    lassign [lindex $region 1] x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $index
    }
    incr index
  }
  # Die margin and macro halos: the nearest region by its centre
  set best 0
  set best_distance 1e18
  set index 0
  foreach region $::regions {
    lassign [lindex $region 1] x0 y0 x1 y1
    set dx [expr {max($x0 - $x, 0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0, $y - $y1)}]
    set distance [expr {double($dx) * $dx + double($dy) * $dy}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Sort key: region, then strip across the long axis, then position along it,
# reversed in every other strip
proc path_key {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set index [region_of $x $y]
  lassign [lindex $::regions $index] name box axis
  lassign $box x0 y0 x1 y1
  set strip [expr {round($::strip_width * $::micron)}]
  if {$axis eq "y"} {
    set lane [expr {($x - $x0) / $strip}]
    set along [expr {$y - $y0}]
  } else {
    set lane [expr {($y - $y0) / $strip}]
    set along [expr {$x - $x0}]
  }
  if {$lane % 2} {
    set along [expr {-$along}]
  }
  return [list $index $lane $along]
}

# Scan flip-flops by clock
set core_flops {}
set bus_flops {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL"} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  switch $root {
    clk_core { lappend core_flops [concat [path_key $inst] [list $inst]] }
    hclk { lappend bus_flops [concat [path_key $inst] [list $inst]] }
    default { error "scan: [$inst getName] has clock root '$root'" }
  }
}

# lsort is a merge sort, so sorting by the minor keys first keeps their order
proc path_order {keyed} {
  set sorted [lsort -integer -index 2 $keyed]
  set sorted [lsort -integer -index 1 $sorted]
  set sorted [lsort -integer -index 0 $sorted]
  set order {}
  foreach item $sorted {
    lappend order [lindex $item 3]
  }
  return $order
}

# A synchronizer's first stage may be metastable after capture, so it never
# drives a scan output. It changes places with its predecessor.
proc first_stage {inst} {
  return [regexp {sync\.stage(\\?\[[0-9]+\\?\])?_reg} [$inst getName]]
}

proc fix_chain_end {chain} {
  set last [expr {[llength $chain] - 1}]
  while {$last > 0 && [first_stage [lindex $chain $last]]} {
    set previous [lindex $chain [expr {$last - 1}]]
    set chain [lreplace $chain [expr {$last - 1}] $last [lindex $chain $last] $previous]
    incr last -1
  }
  if {[first_stage [lindex $chain end]]} {
    error "scan: chain ends on synchronizer stage [[lindex $chain end] getName]"
  }
  return $chain
}

set chains {}
set core_order [path_order $core_flops]
set count [llength $core_order]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains $chain [fix_chain_end [lrange $core_order $first $last]]
}
lappend chains $bus_chain [fix_chain_end [path_order $bus_flops]]

# Output of a flip-flop for the next scan input
proc flop_output {inst} {
  set output [$inst findITerm Q]
  if {$output eq "NULL"} {
    error "scan: [$inst getName] has no Q pin"
  }
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $output connect $net
  }
  return $net
}

# Port buffers
# Synthesis leaves the scan inputs without load and the scan outputs tied low,
# so buffer_ports gave them no buffer. Each gets one beside its pin here.
proc port_buffer {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set master [[ord::get_db] findMaster [lindex $::port_buffer 0]]
  set buffer [odb::dbInst_create $::block $master "[regsub -all {[][]} $name _]buffer"]
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set core [$::block getCoreArea]
  $buffer setLocation [expr {max([$box xMin], [$core xMin])}] [$core yMin]
  $buffer setPlacementStatus PLACED
  lappend ::port_buffers $buffer
  return [list $bterm $buffer]
}

proc scan_in_net {name} {
  lassign [port_buffer $name] bterm buffer
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $::block $name]
    $bterm connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      error "scan: $name already has a load"
    }
  }
  [$buffer findITerm [lindex $::port_buffer 1]] connect $port_net
  set net [odb::dbNet_create $::block "${name}_buffered"]
  [$buffer findITerm [lindex $::port_buffer 2]] connect $net
  return $net
}

proc connect_scan_out {name net} {
  set bterm [$::block findBTerm $name]
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$inst getMaster] getName] eq [lindex $::tie_low 0]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$port_net getITerms]] > 0} {
    error "scan: $name is driven by something other than its tie cell"
  }
  lassign [port_buffer $name] bterm buffer
  [$buffer findITerm [lindex $::port_buffer 1]] connect $net
  [$buffer findITerm [lindex $::port_buffer 2]] connect $port_net
}

# Stitching
set port_buffers {}
set chain_report [open $reports/scan_chains.txt w]
puts $chain_report [format "%-6s %-6s %6s  %-44s %s" chain clock length first last]
foreach {chain members} $chains {
  set net [scan_in_net "scan_in\[$chain\]"]
  foreach inst $members {
    set scan_in [$inst findITerm SCD]
    $scan_in disconnect
    $scan_in connect $net
    set net [flop_output $inst]
  }
  connect_scan_out "scan_out\[$chain\]" $net
  set clock [expr {$chain == $bus_chain ? "hclk" : "clk_core"}]
  puts $chain_report [format "%-6d %-6s %6d  %-44s %s" $chain $clock [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $chain_report

set order_report [open $reports/scan_order.txt w]
foreach {chain members} $chains {
  set position 0
  foreach inst $members {
    puts $order_report "$chain $position [$inst getName]"
    incr position
  }
}
close $order_report
utl::info FLW 102 "scan: [expr {[llength $core_order] + [llength $bus_flops]}] flip-flops stitched into [expr {[llength $chains] / 2}] chains"
