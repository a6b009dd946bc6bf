# SRAM read-data capture clock against the macro clock

proc fail {text} {
  puts "check_capture_clock: FAIL $text"
  exit 1
}

# Settings
set root [file dirname [file dirname [file normalize [info script]]]]
foreach name {PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![info exists ::env(VFE_KIT)]} {
  set ::env(VFE_KIT) $root/build/kit
}
if {![info exists ::env(VFE_ODB)]} {
  fail "VFE_ODB is not set"
}
set odb_file $::env(VFE_ODB)
set spef_file ""
if {[info exists ::env(VFE_SPEF)]} {
  set spef_file $::env(VFE_SPEF)
}
set sdc_file $root/constraints/vfe.sdc
if {[info exists ::env(VFE_SDC)]} {
  set sdc_file $::env(VFE_SDC)
}
foreach file [concat $odb_file $spef_file $sdc_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Database, libraries and constraints
if {[catch {read_db $odb_file} message]} {
  fail "read_db $odb_file: $message"
}
if {[catch {source $root/flow/common/setup.tcl} message]} {
  fail "setup: $message"
}
set MODE func
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail "read_sdc $sdc_file: $message"
}
if {$spef_file ne "" && [info exists ::env(VFE_SPEF_FAST)]} {
  # Slow corner from VFE_SPEF, fast corner from its own extraction
  foreach {corner file} [list slow $spef_file fast $::env(VFE_SPEF_FAST)] {
    if {[catch {read_spef -corner $corner $file} message]} {
      fail "read_spef $file: $message"
    }
  }
  set parasitics "extracted ([file tail $spef_file], [file tail $::env(VFE_SPEF_FAST)])"
} elseif {$spef_file ne ""} {
  if {[catch {read_spef $spef_file} message]} {
    fail "read_spef $spef_file: $message"
  }
  set parasitics "extracted ([file tail $spef_file])"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "cannot read the parasitic annotation report"
}
puts "database $odb_file, $parasitics, $unannotated drivers without parasitics"

# We remove the common path pessimism ourselves below, because the race is
# between two rising edges at clk0 and CLK while the timer pairs clk0's
# falling edge with CLK.
sta::set_crpr_enabled 0

# Timing update before the arrivals are read
find_timing_paths -path_delay min_max -group_path_count 1

# Arrival of the rising clk_core edge at a pin, in ns
proc clock_arrival {pin scene transition min_max} {
  set arrivals {}
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator $transition $min_max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      set tag [$path tag]
      if {![regexp {^\d+ (\S+) [\^v](?:min|max) (\S+) ([\^v]) } $tag -> tag_scene clock edge]} {
        fail "cannot read path tag '$tag' at [get_full_name $pin]"
      }
      if {$tag_scene eq $scene && $clock eq "clk_core" && $edge eq "^"} {
        lappend arrivals [expr {[$path arrival] * 1e9}]
      }
    }
    $iterator finish
  }
  if {[llength $arrivals] == 0} {
    fail "no clk_core arrival at [get_full_name $pin] in $scene"
  }
  return [tcl::mathfunc::$min_max {*}$arrivals]
}

# Clock path of a sink, as the list of driver pins from the sink up to the
# clock port, each with the number of inversions between it and the sink
proc clock_path {sink} {
  set path {}
  set inversions 0
  set pin $sink
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach other [get_pins -quiet -of_objects [$pin net]] {
      if {[$other is_driver]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      if {[llength [get_ports -quiet -of_objects [$pin net]]] == 1} {
        return $path
      }
      fail "no driver on the clock net of [get_full_name $pin]"
    }
    lappend path [list $driver $inversions]
    set cell [[$driver instance] liberty_cell]
    if {[$cell is_inverter]} {
      incr inversions
    }
    set pin NULL
    foreach name {A CLK} {
      set pin [[$driver instance] find_pin $name]
      if {$pin ne "NULL"} {
        break
      }
    }
    if {$pin eq "NULL"} {
      fail "clock path of [get_full_name $sink] stops at [get_full_name $driver]"
    }
  }
  fail "clock path of [get_full_name $sink] deeper than 64 cells"
}

# Clock reconvergence pessimism of two sinks at their last common pin
proc common_pessimism {first second scene} {
  set second_drivers [lmap item [clock_path $second] {get_full_name [lindex $item 0]}]
  foreach item [clock_path $first] {
    lassign $item pin inversions
    if {[get_full_name $pin] in $second_drivers} {
      set transition [expr {$inversions % 2 ? "fall" : "rise"}]
      set late [clock_arrival $pin $scene $transition max]
      set early [clock_arrival $pin $scene $transition min]
      return [list [expr {$late - $early}] [get_full_name $pin]]
    }
  }
  return [list 0.0 port]
}

# Capture registers of a read-data pin: flip-flop D pins on its net, or on
# the net behind one buffer
proc capture_pins {dout} {
  set found {}
  foreach load [get_pins -quiet -of_objects [$dout net]] {
    if {[$load is_driver]} {
      continue
    }
    set inst [$load instance]
    set cell [$inst liberty_cell]
    if {[get_name $load] eq "D" && [$inst find_pin CLK] ne "NULL"} {
      lappend found $load
    } elseif {[$cell is_buffer]} {
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        foreach next [get_pins -quiet -of_objects [$output net]] {
          set next_inst [$next instance]
          if {![$next is_driver] && [get_name $next] eq "D" && [$next_inst find_pin CLK] ne "NULL"} {
            lappend found $next
          }
        }
      }
    }
  }
  return $found
}

# Macros
set macros [dict create]
foreach cell [get_cells -quiet -filter "ref_name == $sram_name" *] {
  dict set macros [get_full_name $cell] $cell
}
if {[dict size $macros] != 8} {
  fail "found [dict size $macros] $sram_name macros, expected 8"
}

# Margin of every read-data bit
# margin = early clk0 + pessimism - (late CLK + hold + uncertainty). The hold
# time and uncertainty come from the hold check at D, which with pessimism
# removal off requires exactly late CLK + hold + uncertainty after its edge.
set scenes {slow fast}
set failed 0
set checked 0
puts [format "%-6s %-44s %8s %6s  %-50s %7s %7s %8s %7s %6s" \
  corner macro margin bit "capture register" clk0 CLK hold+unc crpr unused]
foreach scene $scenes {
  if {[sta::find_scene $scene] eq "NULL"} {
    fail "no scene $scene"
  }
  foreach macro [lsort [dict keys $macros]] {
    set cell [dict get $macros $macro]
    set clock_pin [$cell find_pin clk0]
    if {$clock_pin eq "NULL"} {
      fail "$macro has no pin clk0"
    }
    set macro_arrival [clock_arrival $clock_pin $scene rise min]
    set worst ""
    set unused 0
    for {set bit 0} {$bit < 32} {incr bit} {
      set dout [$cell find_pin "dout0\[$bit\]"]
      if {$dout eq "NULL"} {
        fail "$macro has no pin dout0\[$bit\]"
      }
      # A bit that nothing reads has no race
      set loads 0
      if {[$dout net] ne "NULL"} {
        foreach pin [get_pins -quiet -of_objects [$dout net]] {
          incr loads [expr {![$pin is_driver]}]
        }
      }
      if {$loads == 0} {
        incr unused
        continue
      }
      set captures [capture_pins $dout]
      if {[llength $captures] == 0} {
        fail "no capture register on $macro dout0\[$bit\]"
      }
      incr checked
      foreach capture $captures {
        set register [$capture instance]
        set register_clock [$register find_pin CLK]
        set register_arrival [clock_arrival $register_clock $scene rise max]
        set ends [find_timing_paths -path_delay min -through $dout -to $capture \
          -scenes $scene -endpoint_path_count 2]
        set required ""
        foreach end $ends {
          if {![$end is_check]} {
            continue
          }
          set edge_time [expr {[[$end target_clk_edge] time] * 1e9}]
          set value [expr {[$end data_required_time] * 1e9 - $edge_time}]
          if {$required eq "" || $value > $required} {
            set required $value
          }
        }
        if {$required eq ""} {
          fail "no hold check at [get_full_name $capture] in $scene"
        }
        set hold_uncertainty [expr {$required - $register_arrival}]
        lassign [common_pessimism $register_clock $clock_pin $scene] pessimism common
        set margin [expr {$macro_arrival + $pessimism - $required}]
        if {$worst eq "" || $margin < [lindex $worst 0]} {
          set worst [list $margin $bit [get_full_name $register] $register_arrival \
            $hold_uncertainty $pessimism]
        }
      }
    }
    if {$worst eq ""} {
      fail "$macro has no read-data bit in use"
    }
    lassign $worst margin bit register register_arrival hold_uncertainty pessimism
    if {$margin < 0} {
      incr failed
    }
    puts [format "%-6s %-44s %8.3f %6s  %-50s %7.3f %7.3f %8.3f %7.3f %6d" $scene $macro $margin \
      "\[$bit\]" $register $macro_arrival $register_arrival $hold_uncertainty $pessimism $unused]
  }
}

if {$failed > 0} {
  puts "check_capture_clock: FAIL $failed of [expr {8 * [llength $scenes]}] macro corners with negative margin"
  exit 1
}
puts "check_capture_clock: PASS [expr {$checked / [llength $scenes]}] read-data bits of 8 macros at [join $scenes { and }]"
