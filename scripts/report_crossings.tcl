# Nets across the transit part of each address channel, by the cells they join

if {![info exists ::env(VFE_ODB)]} {
  puts "report_crossings: VFE_ODB is not set"
  exit 1
}
if {[catch {read_db $::env(VFE_ODB)} message]} {
  puts "report_crossings: read_db: $message"
  exit 1
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set smallest 4

proc buffer {inst} {
  return [regexp {__(buf|clkbuf|dlygate|dlymetal)_} [[$inst getMaster] getName]]
}

# A cell's unit is the first part of its instance path. Capture registers are
# told apart, and cells that the flow added go by their name prefix.
proc unit {inst} {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  if {[string first . $name] < 0} {
    return "([regsub {_?\d+$} $name {}])"
  }
  set unit [lindex [split $name .] 0]
  if {[regexp {capture} $name]} {
    append unit " (captures)"
  }
  return $unit
}

# The driver of a net, traced back through buffers
proc source_of {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return "port [regsub {\[\d+\]} [[lindex [$net getBTerms] 0] getName] {}]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return undriven
    }
    if {![buffer $driver]} {
      return [unit $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
  return "buffer chain"
}

proc center_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Transit parts are the hard placement blockages
set transits {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend transits [$blockage getBBox]
  }
}
if {[llength $transits] == 0} {
  puts "report_crossings: no hard blockage in $::env(VFE_ODB)"
  exit 1
}

foreach transit [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $transits] {
  set left [$transit xMin]
  set right [$transit xMax]
  set groups [dict create]
  set total 0
  set clocks 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set west 0
    set east 0
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set x [center_x [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]]
      if {$x < $left} {
        incr west
      } elseif {$x > $right} {
        incr east
      }
      if {[$iterm isInputSignal] && ![buffer $inst]} {
        lappend sinks [unit $inst]
      }
    }
    foreach bterm [$net getBTerms] {
      set x [center_x [$bterm getBBox]]
      if {$x < $left} {
        incr west
      } elseif {$x > $right} {
        incr east
      }
    }
    if {$west == 0 || $east == 0} {
      continue
    }
    incr total
    set kind ""
    if {[$net getSigType] eq "CLOCK"} {
      incr clocks
      set kind "clock "
    }
    set sinks [lsort -unique $sinks]
    if {[llength $sinks] == 0} {
      set sinks (buffers)
    }
    dict incr groups "$kind[source_of $net] -> [join $sinks {, }]"
  }
  puts [format "transit x %.2f to %.2f um: %d nets, %d of them clock" \
    [expr {$left / double($micron)}] [expr {$right / double($micron)}] $total $clocks]
  foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $groups]] {
    if {$count >= $smallest} {
      puts [format "  %5d  %s" $count $group]
    }
  }
}
