# Buffers on nets that cross a macro
#
# Repair places the buffers of a long net along its straight-line tree. A net
# between quad B's data channel and the spine (a captured row of W4 or W5
# into the crossbar, for example) then gets one buffer at each edge of P0 or
# P1 at the same height, and the wire between them can only cross the macro,
# which owns met1 to met3, or go round it through the address channel. In
# run 18 such buffer pairs held most of the global-route overflow left over
# the macros. This procedure moves every buffer on a net that crosses a macro
# (pins west and east of it, both within its height) to the edge of the
# address channel on its own side, at the same x, so that the wire between
# the buffers runs along the channel, where its route goes anyway.
# Legalization follows. Returns the number of buffers moved.

proc crossing_buffers_to_channel {block sram_name report_file} {
  set micron [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_name} {
      lappend macros [$inst getBBox]
    }
  }
  if {[llength $macros] == 0} {
    error "crossing_buffers_to_channel: no macro $sram_name"
  }
  # The address channel lies between the tops of the south macros and the
  # bottoms of the north ones.
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set channel_bottom [$core yMin]
  set channel_top [$core yMax]
  foreach box $macros {
    if {[$box yMax] < $middle} {
      set channel_bottom [expr {max($channel_bottom, [$box yMax])}]
    } else {
      set channel_top [expr {min($channel_top, [$box yMin])}]
    }
  }
  set halo [expr {round(5.0 * $micron)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set moves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
      lappend pins [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend pins [list "" [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach macro $macros {
      set west {}
      set east {}
      foreach pin $pins {
        lassign $pin inst x y
        if {$y < [$macro yMin] || $y > [$macro yMax]} {
          continue
        }
        if {$x < [$macro xMin]} {
          lappend west $inst
        } elseif {$x > [$macro xMax]} {
          lappend east $inst
        }
      }
      if {[llength $west] == 0 || [llength $east] == 0} {
        continue
      }
      foreach inst [concat $west $east] {
        if {$inst ne "" && [$inst getPlacementStatus] eq "PLACED"
            && [regexp {__buf_\d+$} [[$inst getMaster] getName]]} {
          dict set moves [$inst getName] $inst
        }
      }
    }
  }

  set report [open $report_file w]
  dict for {name inst} $moves {
    lassign [$inst getLocation] x y
    if {$y < $channel_bottom} {
      set new_y [expr {$channel_bottom + $halo}]
    } else {
      set new_y [expr {$channel_top - $halo - $row_height}]
    }
    $inst setLocation $x $new_y
    puts $report [format "%-40s (%.1f %.1f) -> (%.1f %.1f)" $name \
      [expr {double($x) / $micron}] [expr {double($y) / $micron}] \
      [expr {double($x) / $micron}] [expr {double($new_y) / $micron}]]
  }
  close $report
  return [dict size $moves]
}
