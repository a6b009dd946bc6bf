# Report procedures shared by the stages after floorplan

proc report_timing_corners {reports} {
  report_checks -path_delay max -scenes slow -group_path_count 5 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 \
    > $reports/setup_slow.rpt
  report_checks -path_delay max -scenes fast -group_path_count 5 \
    -fields {slew capacitance fanout} -digits 3 > $reports/setup_fast.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 \
    > $reports/hold_fast.rpt
  report_checks -path_delay min -scenes slow -group_path_count 5 \
    -fields {slew capacitance fanout} -digits 3 > $reports/hold_slow.rpt
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end \
    > $reports/setup_slow_endpoints.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/electrical.rpt

  set summary [open $reports/slack.txt w]
  puts $summary [format "%-8s %-6s %10s %10s" corner check "WNS (ns)" "TNS (ns)"]
  foreach corner {slow fast} {
    foreach {check flag} {setup -max hold -min} {
      puts $summary [format "%-8s %-6s %10.3f %10.3f" $corner $check \
        [sta::worst_slack $flag -corner $corner] \
        [sta::total_negative_slack $flag -corner $corner]]
    }
  }
  close $summary
}

# Utilization is standard-cell area, taps included and fill left out, over the
# core area that the macros leave free.
proc report_utilization {file} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
  set macro_area 0.0
  set cell_area 0.0
  set cells 0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macros
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set free_area [expr {$core_area - $macro_area}]

  set report [open $file w]
  puts $report [format "%-32s %12.0f" "core area (um2)" $core_area]
  puts $report [format "%-32s %12.0f" "macro area (um2), $macros macros" $macro_area]
  puts $report [format "%-32s %12.0f" "free area (um2)" $free_area]
  puts $report [format "%-32s %12d" "standard cells" $cells]
  puts $report [format "%-32s %12.0f" "standard-cell area (um2)" $cell_area]
  puts $report [format "%-32s %11.1f%%" "utilization" [expr {100.0 * $cell_area / $free_area}]]
  close $report
}

# Overflow of the global route by region. The regions follow the macros: each
# quad of four has a data channel between its columns and an address channel
# between its rows, and the spine lies between the quads. The outline file
# takes the core and macro boxes for the congestion picture.
proc report_overflow_by_region {congestion_file file outline_file} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_box [list [expr {[$core xMin] / $micron}] [expr {[$core yMin] / $micron}] \
    [expr {[$core xMax] / $micron}] [expr {[$core yMax] / $micron}]]
  set middle [expr {([lindex $core_box 0] + [lindex $core_box 2]) / 2}]

  set macro_boxes {}
  set quads [dict create A {} B {}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set macro [list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
      [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
    lappend macro_boxes $macro
    set quad [expr {([lindex $macro 0] + [lindex $macro 2]) / 2 < $middle ? "A" : "B"}]
    dict lappend quads $quad $macro
  }

  # Channels between the columns and between the rows of each quad
  set regions {}
  set quad_spans [dict create]
  dict for {quad boxes} $quads {
    if {[llength $boxes] == 0} {
      continue
    }
    set left [lindex [lsort -real [lmap box $boxes {lindex $box 0}]] 0]
    set right [lindex [lsort -real [lmap box $boxes {lindex $box 2}]] end]
    set bottom [lindex [lsort -real [lmap box $boxes {lindex $box 1}]] 0]
    set top [lindex [lsort -real [lmap box $boxes {lindex $box 3}]] end]
    dict set quad_spans $quad [list $left $right]
    set west_edge [lindex [lsort -real [lmap box $boxes {
      expr {[lindex $box 0] == $left ? [lindex $box 2] : $right}}]] 0]
    set east_edge [lindex [lsort -real [lmap box $boxes {
      expr {[lindex $box 0] > $left ? [lindex $box 0] : $right}}]] 0]
    set south_edge [lindex [lsort -real [lmap box $boxes {
      expr {[lindex $box 1] == $bottom ? [lindex $box 3] : $top}}]] 0]
    set north_edge [lindex [lsort -real [lmap box $boxes {
      expr {[lindex $box 1] > $bottom ? [lindex $box 1] : $top}}]] 0]
    lappend regions "quad $quad address channel" \
      [list $left $south_edge $right $north_edge]
    lappend regions "quad $quad data channel" \
      [list $west_edge [lindex $core_box 1] $east_edge [lindex $core_box 3]]
  }
  if {[dict exists $quad_spans A] && [dict exists $quad_spans B]} {
    lappend regions spine [list [lindex [dict get $quad_spans A] 1] [lindex $core_box 1] \
      [lindex [dict get $quad_spans B] 0] [lindex $core_box 3]]
  }
  foreach macro $macro_boxes {
    lappend regions "over macros" $macro
  }
  lappend regions "core, other" $core_box

  set outline [open $outline_file w]
  puts $outline "core $core_box"
  foreach macro $macro_boxes {
    puts $outline "macro $macro"
  }
  close $outline

  set names {}
  foreach {name box} $regions {
    if {$name ni $names} {
      lappend names $name
      set cells($name) 0
      set overflow($name) 0
    }
  }
  lappend names "die margin"
  set cells(die\ margin) 0
  set overflow(die\ margin) 0

  # Each congested global-routing cell is one entry of the report
  set input [open $congestion_file]
  set entry_overflow 0
  while {[gets $input line] >= 0} {
    regexp {overflow:\s*(-?[0-9]+)} $line -> entry_overflow
    if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} \
        $line -> x0 y0 x1 y1]} {
      continue
    }
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set found "die margin"
    foreach {name box} $regions {
      lassign $box left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        set found $name
        break
      }
    }
    incr cells($found)
    incr overflow($found) $entry_overflow
    set entry_overflow 0
  }
  close $input

  set report [open $file w]
  puts $report [format "%-26s %16s %10s" region "congested gcells" overflow]
  foreach name $names {
    puts $report [format "%-26s %16d %10d" $name $cells($name) $overflow($name)]
  }
  puts $report ""
  foreach {name box} $regions {
    if {$name ne "over macros"} {
      puts $report [format "%-26s (%.1f %.1f) (%.1f %.1f)" $name {*}$box]
    }
  }
  close $report
}

# Extraction at the corners that sign-off uses: maximum RC with the slow
# cells, minimum RC with the fast ones, and nominal RC for the typical SPEF
# of the hand-off. Each run of the extractor replaces the last one's
# parasitics, so every SPEF is written and then read back by corner.
proc extract_corners {directory} {
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
  foreach {corner rc} {typical nom fast min slow max} {
    extract_parasitics -ext_model_file $rules.$rc.calibre
    write_spef $directory/vfe_$corner.spef
  }
  read_spef -corner slow $directory/vfe_slow.spef
  read_spef -corner fast $directory/vfe_fast.spef
}
