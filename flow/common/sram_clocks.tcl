# Clock arrivals at the SRAMs against their launch and capture registers
# Launch registers are the register starts of the timed paths into addr0,
# csb0, web0, wmask0 and din0. Capture registers are the flip-flops on dout0,
# directly or behind buffers.

proc clock_arrival {pin scene min_max} {
  set arrivals {}
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator rise $min_max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {[regexp {^\d+ (\S+) [\^v](?:min|max) clk_core \^ } [$path tag] -> tag_scene]
          && $tag_scene eq $scene} {
        lappend arrivals [expr {[$path arrival] * 1e9}]
      }
    }
    $iterator finish
  }
  if {[llength $arrivals] == 0} {
    error "no clk_core arrival at [get_full_name $pin] in $scene"
  }
  return [tcl::mathfunc::$min_max {*}$arrivals]
}

proc sram_input_pins {macro} {
  set pins {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[regexp {^(addr0|din0|wmask0)\[|^(csb0|web0)$} [get_name $pin]]
        && [$pin net] ne "NULL"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc sram_launch_registers {macro} {
  set registers [dict create]
  foreach pin [sram_input_pins $macro] {
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      set inst [$start instance]
      if {$inst eq "NULL"} {
        continue
      }
      set clock_pin [$inst find_pin CLK]
      if {$clock_pin ne "NULL"} {
        dict set registers [get_full_name $inst] $clock_pin
      }
    }
  }
  return [dict values $registers]
}

proc sram_capture_registers {macro} {
  set registers [dict create]
  foreach dout [get_pins -of_objects $macro -filter "direction == output"] {
    if {![string match dout0* [get_name $dout]] || [$dout net] eq "NULL"} {
      continue
    }
    set loads [get_pins -quiet -of_objects [$dout net]]
    while {[llength $loads] > 0} {
      set loads [lassign $loads load]
      if {[$load is_driver]} {
        continue
      }
      set inst [$load instance]
      if {[[$inst liberty_cell] is_buffer]} {
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
          lappend loads {*}[get_pins -quiet -of_objects [$output net]]
        }
      } elseif {[get_name $load] eq "D" && [$inst find_pin CLK] ne "NULL"} {
        dict set registers [get_full_name $inst] [$inst find_pin CLK]
      }
    }
  }
  return [dict values $registers]
}

proc report_sram_clocks {file} {
  set macros [get_cells -filter "ref_name == $::sram_name" *]
  if {[llength $macros] == 0} {
    error "report_sram_clocks: no $::sram_name macro"
  }
  # Arrivals are read from the timer's paths, which a query brings up to date.
  find_timing_paths -path_delay min_max -group_path_count 1
  set report [open $file w]
  puts $report "Clock arrivals in ns. Launch: registers on addr0, csb0, web0, wmask0, din0;\
capture: registers on dout0. Hold: worst slack and failing pins at the macro's inputs."
  puts $report [format "%-6s %-44s %6s %6s  %4s %6s %6s %6s  %4s %6s %6s  %7s %4s" \
    corner macro clk0 clk0 launch early late "c-l" capt late "c-c" hold fail]
  puts $report [format "%-6s %-44s %6s %6s  %4s %6s %6s %6s  %4s %6s %6s  %7s %4s" \
    "" "" early late count "" "" "" count "" "" slack pins]
  foreach scene {slow fast} {
    foreach macro $macros {
      set clock_pin [$macro find_pin clk0]
      set clock_early [clock_arrival $clock_pin $scene min]
      set clock_late [clock_arrival $clock_pin $scene max]
      set launch [sram_launch_registers $macro]
      set launch_early [tcl::mathfunc::min {*}[lmap pin $launch {clock_arrival $pin $scene min}]]
      set launch_late [tcl::mathfunc::max {*}[lmap pin $launch {clock_arrival $pin $scene max}]]
      set capture [sram_capture_registers $macro]
      set capture_late [tcl::mathfunc::max {*}[lmap pin $capture {clock_arrival $pin $scene max}]]
      set worst ""
      set failing 0
      foreach end [find_timing_paths -path_delay min -to [sram_input_pins $macro] -scenes $scene \
          -group_path_count 1000 -endpoint_path_count 1] {
        set slack [expr {[$end slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          incr failing
        }
      }
      puts $report [format "%-6s %-44s %6.3f %6.3f  %4d %6.3f %6.3f %6.3f  %4d %6.3f %6.3f  %7.3f %4d" \
        $scene [get_full_name $macro] $clock_early $clock_late \
        [llength $launch] $launch_early $launch_late [expr {$clock_late - $launch_early}] \
        [llength $capture] $capture_late [expr {$clock_early - $capture_late}] $worst $failing]
    }
  }
  close $report
}
