# Procedures of the clock tree stage: channels, clock buffers and the
# clock paths below the trunk

# Edges of the channel between the macro columns (xMin xMax) or rows
# (yMin yMax)
proc channel_between {boxes low_edge high_edge} {
  set first [tcl::mathfunc::min {*}[lmap box $boxes {$box $low_edge}]]
  set near_side {}
  set far_side {}
  foreach box $boxes {
    if {[$box $low_edge] == $first} {
      lappend near_side [$box $high_edge]
    } else {
      lappend far_side [$box $low_edge]
    }
  }
  return [list [tcl::mathfunc::max {*}$near_side] [tcl::mathfunc::min {*}$far_side]]
}

proc centre {insts} {
  set x_sum 0
  set y_sum 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  return [list [expr {$x_sum / [llength $insts]}] [expr {$y_sum / [llength $insts]}]]
}

proc nearest {point insts} {
  set best ""
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Removes the buffers that drive nothing any more, up the tree from a net
proc remove_unloaded_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return
    }
    set next [$input getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# A placed clock buffer on the input net, driving the given load pins
proc clock_buffer {master name input location loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  foreach load $loads {
    set old_net [$load getNet]
    $load disconnect
    $load connect $output
    remove_unloaded_buffers $old_net
  }
  $buffer setLocation {*}[lmap value $location {expr {round($value)}}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc trunk_buffer {name input location} {
  return [[[clock_buffer $::clock_root_buffer $name $input $location {}] findITerm X] getNet]
}

proc is_leaf {buffer} {
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm X] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Read-data capture registers of a macro, on dout0 directly or behind buffers
proc capture_registers {macro} {
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![string match dout0* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads [[$iterm getNet] getITerms]
    foreach load $loads {
      set inst [$load getInst]
      if {$inst eq $macro || ![$load isInputSignal]} {
        continue
      }
      # Repair may have put one buffer between the pin and its register.
      if {[regexp {__buf_} [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          foreach next [[$output getNet] getITerms] {
            if {[$next isInputSignal]} {
              lappend loads $next
            }
          }
        }
        continue
      }
      if {[$inst findITerm CLK] ne "NULL" && [lsearch -exact $registers $inst] < 0} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

# The pin below a mouth through which a sink is clocked, delay buffers
# passed over
proc branch_of {iterm mouth_nets} {
  set branch ""
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    if {![string match clock_delay_* [[$iterm getInst] getName]]} {
      set branch $iterm
    }
    set net [$iterm getNet]
    if {[$net getName] in $mouth_nets} {
      return $branch
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
  }
  return ""
}

# Late clock arrivals of the clk_core sinks at a corner, by branch
proc branch_arrivals {scene mouth_nets} {
  find_timing_paths -path_delay min_max -group_path_count 1
  set arrivals [dict create]
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set branch [branch_of [sta::sta_to_db_pin $pin] $mouth_nets]
    if {$branch ne ""} {
      dict lappend arrivals $branch [clock_arrival $pin $scene max]
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
