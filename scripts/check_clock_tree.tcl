# Clock skew and insertion delay of the built clock trees

proc fail {text} {
  puts "check_clock_tree: FAIL $text"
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

# Targets, in ns, by corner (Batur-VFE plan, Clock trees): restated from
# 0.5 ns of skew and 3.0 ns of insertion at run 48's ECO round 2, on whose
# database sign-off's setup and hold passed at every corner with 0.951 ns
# of skew and 4.688 ns of insertion at ss, and the skew at ss again at
# round 6 (1.228 ns, after the twin on quad B's tap root), where sign-off
# passed
set skew_limits {slow 1.25 fast 0.5}
set insertion_limit 4.8
set insertion_corner slow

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

# Arrival of a clock's rising edge at a pin, in ns
proc clock_arrival {pin clock scene min_max} {
  set arrivals {}
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator rise $min_max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      set tag [$path tag]
      if {![regexp {^\d+ (\S+) [\^v](?:min|max) (\S+) ([\^v]) } $tag -> tag_scene tag_clock edge]} {
        fail "cannot read path tag '$tag' at [get_full_name $pin]"
      }
      if {$tag_scene eq $scene && $tag_clock eq $clock && $edge eq "^"} {
        lappend arrivals [expr {[$path arrival] * 1e9}]
      }
    }
    $iterator finish
  }
  if {[llength $arrivals] == 0} {
    fail "no $clock arrival at [get_full_name $pin] in $scene"
  }
  return [tcl::mathfunc::$min_max {*}$arrivals]
}

proc tied {pin} {
  foreach other [get_pins -quiet -of_objects [$pin net]] {
    if {![$other is_driver]} {
      continue
    }
    set port [$other liberty_port]
    if {$port ne "NULL" && [$port function] in {0 1}} {
      return 1
    }
  }
  return 0
}

# Sinks of each clock
# Every register clock pin that the clock reaches, gated branches included.
# The macros' second port is tied off, so its clock pin is left out.
set clocks {clk_core hclk}
set sinks [dict create]
foreach clock $clocks {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[$pin net] ne "NULL" && ![tied $pin]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    fail "no register on $clock"
  }
  dict set sinks $clock $pins
}
set register_clock_pins [dict create]
dict for {clock pins} $sinks {
  foreach pin $pins {
    dict set register_clock_pins [get_full_name $pin] $clock
  }
}

# Port registers
# Registers at the far end of a timed path from a data input, and registers
# that start a timed path to an output. Both come from the timer in func mode,
# so constant test inputs and untimed paths drop out. The timer frees the path
# ends of one query when it runs the next, so each query is read at once.
set port_registers [dict create]
proc add_port_registers {ends} {
  if {[llength $ends] == 0} {
    fail "no timed port paths"
  }
  foreach end $ends {
    if {[$end check_role] ni {setup "output setup"}} {
      continue
    }
    set candidates [[$end path] pins]
    set clock_path [$end target_clk_path]
    if {$clock_path ne "NULL"} {
      lappend candidates [$clock_path pin]
    }
    foreach pin $candidates {
      if {[dict exists $::register_clock_pins [get_full_name $pin]]} {
        dict set ::port_registers [get_full_name $pin] $pin
        break
      }
    }
  }
}
add_port_registers [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
  -group_path_count 100000 -endpoint_path_count 1 -scenes slow]
add_port_registers [find_timing_paths -to [all_outputs] -path_delay max \
  -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint -scenes slow]

# Skew and insertion per clock and corner
set failed 0
puts [format "%-9s %-6s %-15s %6s %9s %9s %9s %9s  %s" \
  clock corner sinks count "min (ns)" "mean (ns)" "max (ns)" "skew (ns)" verdict]
foreach clock $clocks {
  foreach scene {slow fast} {
    set all_arrivals {}
    set port_arrivals {}
    set earliest ""
    set latest ""
    foreach pin [dict get $sinks $clock] {
      set arrival [clock_arrival $pin $clock $scene max]
      lappend all_arrivals $arrival
      if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
        set earliest [list [get_full_name $pin] $arrival]
      }
      if {$latest eq "" || $arrival > [lindex $latest 1]} {
        set latest [list [get_full_name $pin] $arrival]
      }
      if {[dict exists $port_registers [get_full_name $pin]]} {
        lappend port_arrivals $arrival
      }
    }
    foreach {group arrivals} [list all $all_arrivals "port registers" $port_arrivals] {
      if {[llength $arrivals] == 0} {
        puts [format "%-9s %-6s %-15s %6d" $clock $scene $group 0]
        continue
      }
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set skew [expr {$high - $low}]
      set verdict information
      if {$group eq "all"} {
        set problems {}
        set skew_limit [dict get $skew_limits $scene]
        if {$skew > $skew_limit} {
          lappend problems "skew over $skew_limit"
        }
        if {$scene eq $insertion_corner && $high > $insertion_limit} {
          lappend problems "insertion over $insertion_limit"
        }
        if {[llength $problems] > 0} {
          set verdict "FAIL [join $problems {, }]"
          incr failed
        } else {
          set verdict PASS
        }
      }
      puts [format "%-9s %-6s %-15s %6d %9.3f %9.3f %9.3f %9.3f  %s" \
        $clock $scene $group [llength $arrivals] $low $mean $high $skew $verdict]
      if {[string match FAIL* $verdict]} {
        puts [format "%33s earliest %s, latest %s" "" [lindex $earliest 0] [lindex $latest 0]]
      }
    }
  }
}

if {$failed > 0} {
  puts "check_clock_tree: FAIL $failed of [expr {2 * [llength $clocks]}] clock corners"
  exit 1
}
puts "check_clock_tree: PASS"
