# ECO stage, one round: repair of the last timing and electrical misses on
# the parasitics extracted from the routed database (flow/vfe/eco.sh runs the
# rounds; VFE_ECO_INPUT names the round's database, VFE_ECO_ROUND its number)

source flow/vfe/config.tcl
source flow/common/reports.tcl

set stage_dir $::env(VFE_BUILD)/eco
set round $::env(VFE_ECO_ROUND)
set round_dir $stage_dir/round_$round
set reports $round_dir/reports
file mkdir $reports
file delete -force $round_dir/repaired.odb
set_thread_count $threads

read_db $::env(VFE_ECO_INPUT)
source flow/common/setup.tcl

unset -nocomplain MODE
set ::clock_tree_built 1
read_sdc $::env(VFE_SDC)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
# The incremental global route of the ECO sees the guides of every routed
# net, which hold more room than the wires in them. With the route stage's
# adjustments (met1 0.45, met2 0.35) it found no room in quad B's data
# channel for nets of 56 um between their pins and sent them round P0:
# in run 48's second round u_normalizer._1288_'s net got 2,554 um of wire
# (416 fF) and _737_'s 2,664 um, the worst of sign-off's electrical misses.
# The ECO routes with the layers' full capacity, and detailed routing
# settles the crowding where the nets are.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer 0
}

# Slack on extracted parasitics
# Extraction rewrites every net's wire in the session's database as ordered
# paths, and the router misreads some of those (DRT-1010: 58 nets after run
# 44's first ECO, net237's three points on met3 read as one diagonal). The
# round's database is therefore extracted in a session of its own
# (eco_extract.tcl before the first round, eco_route.tcl after each), and
# this one reads the SPEFs and keeps the router's wires.

proc count_misses {} {
  set misses 0
  foreach corner {slow fast} {
    foreach flag {-max -min} {
      if {[sta::worst_slack $flag -corner $corner] < 0} {
        incr misses
      }
    }
  }
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
      + [sta::max_fanout_violation_count] > 0} {
    incr misses
  }
  return $misses
}

# Nets over the antenna ratio, each with the pin that the report names
proc antenna_misses {report} {
  set misses {}
  set net ""
  set pin ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match "*VIOLATED*" $line] && $net ne ""} {
      if {$pin eq ""} {
        error "eco: antenna report names no pin for $net"
      }
      dict set misses $net $pin
    }
  }
  close $file
  return $misses
}

remove_fillers
set antenna_count [check_antennas -report_file $reports/antennas_before.rpt]
set antenna_nets [antenna_misses $reports/antennas_before.rpt]
if {[dict size $antenna_nets] != $antenna_count} {
  error "eco: $antenna_count antenna nets counted, [dict size $antenna_nets] read from the report"
}

# Router markers that the last detailed route left, in the route stage's
# report or in the previous round's
if {[regexp {^round_(\d+)$} [file rootname [file tail $::env(VFE_ECO_INPUT)]] -> previous]} {
  set marker_report $stage_dir/round_$previous/reports/drc.rpt
} else {
  set marker_report $::env(VFE_BUILD)/route/reports/drc.rpt
}
if {![file readable $marker_report]} {
  error "eco: cannot read the router's report $marker_report"
}
set marker_boxes {}
set marker_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set marker_file [open $marker_report]
set marker_count 0
while {[gets $marker_file line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr marker_count
  } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
    lappend marker_boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $marker_dbu)}}]
  }
}
close $marker_file
if {[llength $marker_boxes] != $marker_count} {
  error "eco: $marker_count router markers in $marker_report, [llength $marker_boxes] boxes read"
}
puts "eco: round $round: $marker_count router markers left by the last detailed route"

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


# Placement estimates first, for the nets that the repair makes or changes,
# then the SPEFs over them for every routed net. With no estimate at all,
# the repair costed its new nets by wire-load models (EST-0027): in run 44's
# ECO it drove a 0.663 pF net across the transit part with a clkbuf_1 (12.3
# ns of slew), and setup fell from +0.107 to -2.315 ns. Global-route
# estimates are refused once a buffer is in (EST-0005).
global_route -start_incremental -allow_congestion

# The antenna buffer goes in after the incremental global route has started,
# so that its new net is routed: inserted before it, in run 46's first
# round, the net got no guide and came out of detailed routing open
# (eco1_antenna_net_020393, found by sign-off's routing, LVS and parasitics
# checks).
# A net that the route stage's diodes left over the ratio gets a buffer
# 10 um outside the pin that the report names, which splits the metal that
# the pin's gate sees. Run 44 left one: an SRAM address net on met3, at a
# side-area ratio of 5,283 against 5,217, with the net's diodes in place.
set antenna_buffer_cell sky130_fd_sc_hd__buf_4
set antenna_buffers 0
dict for {net_name pin_name} $antenna_nets {
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: antenna pin $pin_name not found"
  }
  set inst [$iterm getInst]
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "eco: antenna pin $pin_name has no shape"
  }
  set step [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
  set to_west [expr {$x - [$box xMin]}]
  set to_east [expr {[$box xMax] - $x}]
  set to_south [expr {$y - [$box yMin]}]
  set to_north [expr {[$box yMax] - $y}]
  set nearest [lindex [lsort -integer [list $to_west $to_east $to_south $to_north]] 0]
  if {$nearest == $to_west} {
    set x [expr {[$box xMin] - $step}]
  } elseif {$nearest == $to_east} {
    set x [expr {[$box xMax] + $step}]
  } elseif {$nearest == $to_south} {
    set y [expr {[$box yMin] - $step}]
  } else {
    set y [expr {[$box yMax] + $step}]
  }
  # A pin on a macro face at the core's edge would put the buffer outside the
  # core: it is held inside, and a place inside a macro's halo is left to
  # move_off_macros below.
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  set micron [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $antenna_buffer_cell -load_pins [get_pins $pin_name] \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name eco${round}_antenna_buffer_$antenna_buffers -net_name eco${round}_antenna_net_$antenna_buffers
  incr antenna_buffers
}
puts "eco: $antenna_buffers antenna buffers"

# Clock pins over the slew limit at tt, and clock nets within 10 ps of the
# transition limit at ss (eco_clock.tcl lists them)
# In run 48's first round sign-off found 16 clock pins at 164 ps against
# 150, all on W2's capture net: a clkbuf_16 whose own output was at 162 ps,
# with 0.149 pF on it, 0.101 pF of that wire to the capture registers and to
# the macro's clock and address buffers 250 um away. Each such net gets a
# twin of its driver, on the same input net and beside it, which takes the
# loads of the farther of two groups (split about the two loads farthest
# apart). The clock keeps its number of stages, so the arrivals move by
# the drivers' lighter loads only; other clock edits stay with the
# clock-tree stage (below).
set clock_slew_nets {}
foreach clock_slew_file [list $round_dir/clock_slew.txt $round_dir/clock_slew_slow.txt] {
  if {![file exists $clock_slew_file]} {
    error "eco: $clock_slew_file missing (eco_clock.tcl runs before each round)"
  }
  set file [open $clock_slew_file]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 3} {
      error "eco: unread line in $clock_slew_file: $line"
    }
    lappend clock_slew_nets [lindex $line 0]
  }
  close $file
}
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
set clock_twins 0
set twin_report [open $reports/clock_twins.txt w]
foreach net_name [lsort -unique $clock_slew_nets] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
  }
  if {$net eq "NULL"} {
    error "eco: clock net $net_name not found"
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < 2} {
    error "eco: clock net $net_name has no driver or fewer than two loads"
  }
  set driver_inst [$driver getInst]
  set master [$driver_inst getMaster]
  set input ""
  foreach iterm [$driver_inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      if {$input ne ""} {
        error "eco: clock driver [$driver_inst getName] has more than one input"
      }
      set input $iterm
    }
  }
  if {$input eq ""} {
    error "eco: clock driver [$driver_inst getName] has no connected input"
  }
  lassign [iterm_xy $driver] dx dy
  set far ""
  set far_distance -1
  foreach load $loads {
    lassign [iterm_xy $load] x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance > $far_distance} {
      set far $load
      set far_distance $distance
    }
  }
  lassign [iterm_xy $far] fx fy
  set other ""
  set other_distance -1
  foreach load $loads {
    lassign [iterm_xy $load] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$distance > $other_distance} {
      set other $load
      set other_distance $distance
    }
  }
  lassign [iterm_xy $other] ox oy
  set moved {}
  foreach load $loads {
    lassign [iterm_xy $load] x y
    if {abs($x - $fx) + abs($y - $fy) < abs($x - $ox) + abs($y - $oy)} {
      lappend moved $load
    }
  }
  if {[llength $moved] == 0 || [llength $moved] == [llength $loads]} {
    error "eco: clock net $net_name: the loads do not split into two groups"
  }
  set twin_name eco${round}_clock_twin_$clock_twins
  set twin [odb::dbInst_create $block $master $twin_name]
  lassign [$driver_inst getLocation] lx ly
  $twin setOrient [$driver_inst getOrient]
  $twin setLocation [expr {$lx + [$master getWidth]}] $ly
  $twin setPlacementStatus PLACED
  set twin_net [odb::dbNet_create $block eco${round}_clock_twin_net_$clock_twins]
  $twin_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $twin_net setNonDefaultRule [$net getNonDefaultRule]
  }
  [$twin findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$twin findITerm [[$driver getMTerm] getName]] connect $twin_net
  foreach load $moved {
    $load disconnect
    $load connect $twin_net
  }
  puts $twin_report [format "%s: driver %s %s, %d of %d loads to %s (farthest load %s)" \
    $net_name [$driver_inst getName] [$master getName] [llength $moved] [llength $loads] \
    $twin_name "[[$far getInst] getName]/[[$far getMTerm] getName]"]
  incr clock_twins
}
close $twin_report
puts "eco: round $round: $clock_twins clock nets split with a twin driver"

estimate_parasitics -placement
read_spef -corner slow $stage_dir/vfe_slow.spef
read_spef -corner fast $stage_dir/vfe_fast.spef
report_timing_corners $reports
file rename -force $reports/slack.txt $reports/slack_before.txt
file rename -force $reports/electrical.rpt $reports/electrical_extracted.rpt

if {[count_misses] == 0 && $antenna_count == 0 && $clock_twins == 0 && $marker_count == 0} {
  puts "eco: round $round: no timing, electrical, antenna or routing miss"
  exit
}

# Repair

# A buffer that the repair puts on a net's Steiner tree over a macro would be
# legalized to the nearest free row, up to 249 um from the loads that it was
# sized for (run 44 and its release build). Each new cell that overlaps a
# macro or its halo goes first to the side of the macro nearest to the pins
# that it connects to, at the same x or y, and is then legalized from there.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend macro_boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  }
}
# An antenna buffer is there to stand beside the pin that it protects, so
# only its output net counts for it.
proc pin_distance {inst x y} {
  set distance 0
  set antenna_buffer [string match "eco*_antenna_buffer_*" [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {$antenna_buffer && ![$iterm isOutputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      lassign [$other getAvgXY] found px py
      if {!$found} {
        set other_box [[$other getInst] getBBox]
        set px [expr {([$other_box xMin] + [$other_box xMax]) / 2}]
        set py [expr {([$other_box yMin] + [$other_box yMax]) / 2}]
      }
      set distance [expr {$distance + abs($px - $x) + abs($py - $y)}]
    }
    foreach bterm [$net getBTerms] {
      set pin_box [$bterm getBBox]
      set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set distance [expr {$distance + abs($px - $x) + abs($py - $y)}]
    }
  }
  return $distance
}
proc move_off_macros {block before macro_boxes log} {
  set core [$block getCoreArea]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    foreach box $macro_boxes {
      lassign $box left bottom right top
      if {$x + $width <= $left || $x >= $right || $y + $height <= $bottom || $y >= $top} {
        continue
      }
      set best ""
      foreach spot [list [list [expr {$left - $width}] $y] [list $right $y] \
                         [list $x [expr {$bottom - $height}]] [list $x $top]] {
        lassign $spot sx sy
        set sx [expr {min(max($sx, [$core xMin]), [$core xMax] - $width)}]
        set sy [expr {min(max($sy, [$core yMin]), [$core yMax] - $height)}]
        set on_macro 0
        foreach other $macro_boxes {
          lassign $other oleft obottom oright otop
          if {$sx + $width > $oleft && $sx < $oright && $sy + $height > $obottom && $sy < $otop} {
            set on_macro 1
            break
          }
        }
        if {$on_macro} {
          continue
        }
        set cost [pin_distance $inst [expr {$sx + $width / 2}] [expr {$sy + $height / 2}]]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $sx $sy]
        }
      }
      if {$best ne ""} {
        $inst setLocation [lindex $best 1] [lindex $best 2]
        puts $log [format "%-40s %10.2f %10.2f -> %10.2f %10.2f" [$inst getName] \
          [expr {$x / $micron}] [expr {$y / $micron}] \
          [expr {[lindex $best 1] / $micron}] [expr {[lindex $best 2] / $micron}]]
        incr moved
      }
      break
    }
  }
  return $moved
}

# Cells that the legalizer may move: those that the repair added or resized.
# The rest are locked while it runs.
proc legalize_changed {block before padded_masters padding_sites} {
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
  # A cell with no free site within the legalizer's default reach (500 sites,
  # 100 rows) is legalized again with twice that, and the report says so.
  if {[catch {detailed_placement} message]} {
    puts "eco: legalization failed ($message), again with a reach of 1000 sites and 200 rows"
    detailed_placement -max_displacement {1000 200}
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Cells on clock nets keep their size
# A register that the repair resizes or moves has its clock net routed
# again, and in quad B's data channel the router took such nets far round:
# run 48's second round resized 16 registers, among them
# u_normalizer.scale_zero_reg on the normalizer's leaf 126, whose new route
# put u_normalizer.shifted[25]_reg's clock 1.8 ns after its neighbour's
# (hold -0.927 ns at ss); run 46's rounds had the same leaf at 1,393 ps of
# clock slew. Holding these cells with dont_touch stops repair_design
# outright (RSZ-3006: no buffer may go before a dont_touch load), so every
# cell with a pin on a clock net (registers, clock gates, tree buffers,
# macros) gets its master back after each repair pass, before legalization,
# and the next pass or round mends its paths with buffers and the logic
# between the registers. The twins above are the only clock edits.
set clock_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $before $name]} {
      dict set clock_cells $name $inst
    }
  }
}
puts "eco: round $round: [dict size $clock_cells] cells on clock nets keep their masters"
proc restore_clock_cells {before clock_cells log} {
  set db [ord::get_db]
  set restored 0
  dict for {name inst} $clock_cells {
    set master_name [lindex [dict get $before $name] 1]
    if {[[$inst getMaster] getName] ne $master_name} {
      puts $log "$name [[$inst getMaster] getName] -> $master_name"
      $inst swapMaster [$db findMaster $master_name]
      incr restored
    }
  }
  return $restored
}
set restored_log [open $reports/clock_cells_restored.txt w]

# Setup is repaired to 0.1 ns here, not to the stages' 0: sign-off's slack
# stood 0.066 ns below the flow's on run 48's third round (its own
# extraction of the finished database, and the port budgets' reference
# register, which sign-off picks at the mean clock arrival of its own
# timing), and the fourth round's twin on quad B's tap root took that mean
# 0.09 ns earlier, and scan_out[5]'s budget with it, to -0.010 ns.
set eco_setup_margin 0.1
# The incremental global route follows each changed net from its routed
# segments. With the setup repair at work, run 48's fifth round stopped on
# its first move with GRT-0703 (no routed segment reaches the pin position):
# a pin swap moves a routed net onto another pin of its cell, and a buffer
# removal joins two routed nets, and the route of neither reaches its new
# pins. The ECO's timing repair leaves out both moves.

# Two passes: the second repairs what the first pass's cells left once they
# stand at their legal places. In run 70's fourth round the second pass's
# repair_design stopped on a net whose incremental global route reached 1 of
# its 14 pins after the first pass's legalization (RSZ-0074, net19678). The
# second pass's repair is then left out and said so, and what it would have
# mended goes to the long-wire step and the next round.
set moved_log [open $reports/moved_off_macros.txt w]
foreach pass {1 2} {
  if {$pass == 1} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $hold_margin \
      -skip_pin_swap -skip_buffer_removal -max_buffer_percent 5 -verbose
  } elseif {[catch {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $hold_margin \
      -skip_pin_swap -skip_buffer_removal -max_buffer_percent 5 -verbose
  } message]} {
    if {![string match "*RSZ-0074*" $message]} {
      error $message
    }
    puts "eco: round $round, pass 2: repair left out, $message"
    set skipped [open $reports/repair_skipped.txt w]
    puts $skipped "pass 2: $message"
    close $skipped
  }
  puts $restored_log "pass $pass"
  set restored [restore_clock_cells $before $clock_cells $restored_log]
  flush $restored_log
  puts "eco: round $round, pass $pass: $restored cells on clock nets given their masters back"
  puts $moved_log "pass $pass"
  set moved [move_off_macros $block $before $macro_boxes $moved_log]
  flush $moved_log
  puts "eco: round $round, pass $pass: $moved new cells moved off the macros"
  legalize_changed $block $before $padded_masters $padding_sites
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/electrical_pass_$pass.rpt
}
close $moved_log
close $restored_log

# Long wires and overloaded drivers that the repair leaves
# repair_design buffers a net along its Steiner estimate, so a routed net
# that it reads over the limit from the SPEF but estimates straight across a
# macro is left as it is. In run 46's first round these were 18 pins:
# repeaters from the global-route repair whose routes go round a macro
# (net19967, 720 um apart on the Steiner tree and about 1,260 um routed) and
# clock-tap nets at 0.51 ns. Each data net over the slew or capacitance limit
# at its driver gets a buffer beside the driver for all its loads; each data
# net over the slew limit only at loads gets a buffer for those loads at the
# point that halves the route, with the detour round a macro counted. Clock
# nets are left and listed (below). What is still over the limit afterwards
# is left to the next round and listed in the report.
set split_buffer_cell sky130_fd_sc_hd__buf_8

# Violating pins of report_check_types, by check
proc electrical_violations {report} {
  set found [dict create max_slew {} max_capacitance {}]
  set check ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {$line eq "max slew"} {
      set check max_slew
    } elseif {$line eq "max capacitance"} {
      set check max_capacitance
    } elseif {$line eq "max fanout"} {
      # Fanout misses are repair_design's alone, and none has been seen
      set check max_fanout
    } elseif {[string match "*(VIOLATED)" $line]} {
      if {$check eq "max_fanout"} {
        continue
      }
      if {$check eq ""} {
        close $file
        error "eco: violation outside the slew and capacitance sections: $line"
      }
      dict lappend found $check [lindex $line 0]
    }
  }
  close $file
  return $found
}

# Does a horizontal or vertical segment cross a box?
proc segment_blocked {x1 y1 x2 y2 boxes} {
  set left [expr {min($x1, $x2)}]
  set right [expr {max($x1, $x2)}]
  set bottom [expr {min($y1, $y2)}]
  set top [expr {max($y1, $y2)}]
  foreach box $boxes {
    lassign $box bl bb br bt
    if {$right > $bl && $left < $br && $top > $bb && $bottom < $bt} {
      return 1
    }
  }
  return 0
}

# Route length between two points: Manhattan where one of the two L paths is
# free of macros, else the shortest path of three legs that passes the macros
# in the way through a channel beside them (above or below, or to either
# side), inside the core
proc route_length {x1 y1 x2 y2 boxes core} {
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  if {![segment_blocked $x1 $y1 $x2 $y1 $boxes] && ![segment_blocked $x2 $y1 $x2 $y2 $boxes]} {
    return $length
  }
  if {![segment_blocked $x1 $y1 $x1 $y2 $boxes] && ![segment_blocked $x1 $y2 $x2 $y2 $boxes]} {
    return $length
  }
  set best ""
  foreach box $boxes {
    lassign $box bl bb br bt
    if {![segment_blocked $x1 $y1 $x2 $y2 [list $box]]} {
      continue
    }
    foreach yc [list [expr {$bb - 1}] [expr {$bt + 1}]] {
      if {$yc < [$core yMin] || $yc > [$core yMax]
          || [segment_blocked $x1 $y1 $x1 $yc $boxes] || [segment_blocked $x1 $yc $x2 $yc $boxes]
          || [segment_blocked $x2 $yc $x2 $y2 $boxes]} {
        continue
      }
      set path [expr {abs($x2 - $x1) + abs($yc - $y1) + abs($y2 - $yc)}]
      if {$best eq "" || $path < $best} {
        set best $path
      }
    }
    foreach xc [list [expr {$bl - 1}] [expr {$br + 1}]] {
      if {$xc < [$core xMin] || $xc > [$core xMax]
          || [segment_blocked $x1 $y1 $xc $y1 $boxes] || [segment_blocked $xc $y1 $xc $y2 $boxes]
          || [segment_blocked $xc $y2 $x2 $y2 $boxes]} {
        continue
      }
      set path [expr {abs($y2 - $y1) + abs($xc - $x1) + abs($x2 - $xc)}]
      if {$best eq "" || $path < $best} {
        set best $path
      }
    }
  }
  if {$best eq ""} {
    # No three-leg path found: the Manhattan length doubled stands in
    return [expr {2 * $length}]
  }
  return $best
}

# The free spot that halves the route between a driver and its loads' centre
proc halving_spot {dx dy lx ly boxes core width height} {
  set mx [expr {($dx + $lx) / 2}]
  set my [expr {($dy + $ly) / 2}]
  set spots [list [list $mx $my] [list $lx $dy] [list $dx $ly]]
  foreach spot [list [list $mx $my] [list $lx $dy] [list $dx $ly]] {
    lassign $spot sx sy
    foreach box $boxes {
      lassign $box bl bb br bt
      if {$sx >= $bl && $sx <= $br && $sy >= $bb && $sy <= $bt} {
        lappend spots [list [expr {$bl - $width}] $sy] [list $br $sy] \
          [list $sx [expr {$bb - $height}]] [list $sx $bt]
      }
    }
  }
  set best ""
  foreach spot $spots {
    lassign $spot sx sy
    set sx [expr {min(max($sx, [$core xMin]), [$core xMax] - $width)}]
    set sy [expr {min(max($sy, [$core yMin]), [$core yMax] - $height)}]
    if {[segment_blocked $sx $sy [expr {$sx + $width}] [expr {$sy + $height}] $boxes]} {
      continue
    }
    set cost [expr {max([route_length $dx $dy $sx $sy $boxes $core], [route_length $sx $sy $lx $ly $boxes $core])}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $sx $sy]
    }
  }
  return $best
}

# The report prints names without the database's escapes on brackets that
# are part of a name (lane_group\[0\]); only the instance's part is escaped,
# not the pin's bus index (wmask0[2]).
proc report_iterm {block pin_name} {
  set iterm [$block findITerm $pin_name]
  set slash [string last / $pin_name]
  if {$iterm eq "NULL" && $slash > 0} {
    set inst_part [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$slash - 1}]]]
    set iterm [$block findITerm "$inst_part/[string range $pin_name [expr {$slash + 1}] end]"]
  }
  return $iterm
}

report_check_types -max_slew -max_capacitance -violators > $reports/electrical_left.rpt
set left_over [electrical_violations $reports/electrical_left.rpt]

# Nets that the extraction put over the limit and that the repair left as
# they were: the repair reads them by estimates, which their routes exceed
# many times (run 46, round 2: u_normalizer.scale[3], nine loads within
# 90 um and 0.46 pF of wire). They join the list.
set extracted [electrical_violations $reports/electrical_extracted.rpt]
set joined 0
dict for {check pins} $extracted {
  foreach pin_name $pins {
    if {[lsearch -exact [dict get $left_over $check] $pin_name] >= 0} {
      continue
    }
    set iterm [report_iterm $block $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {![dict exists $pins_before [$net getName]]
        || [dict get $pins_before [$net getName]] ne [net_pins $net]} {
      continue
    }
    set unchanged 1
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {![dict exists $before [$inst getName]]
          || [dict get $before [$inst getName]] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        set unchanged 0
      }
    }
    if {$unchanged} {
      dict lappend left_over $check $pin_name
      incr joined
    }
  }
}
puts "eco: round $round: $joined pins over the limit on the extraction, on nets that the repair left, join the list"
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set split_master [[ord::get_db] findMaster $split_buffer_cell]
set split_width [$split_master getWidth]
set split_height [$split_master getHeight]
set at_driver [dict create]
set at_loads [dict create]
set unresolved {}
dict for {check pins} $left_over {
  foreach pin_name $pins {
    set iterm [report_iterm $block $pin_name]
    if {$iterm eq "NULL"} {
      if {[string first / $pin_name] >= 0} {
        error "eco: pin $pin_name of the electrical report not found"
      }
      # A port: its net is split below
      lappend unresolved $pin_name
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    # The timer's own names go to insert_buffer.
    if {[$iterm isOutputSignal] || $check eq "max_capacitance"} {
      dict set at_driver [$net getName] $pin_name
    } else {
      dict lappend at_loads [$net getName] [list $iterm $pin_name]
    }
  }
}
set split_report [open $reports/long_wires.txt w]
set splits 0
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
# A clock net reaches a register's clock pin or a macro's clk0, through
# buffers and inverters at most; a clkbuf that the repair used as a data
# repeater does not make a net a clock net (run 46: net14347 and W5's mask
# net are driven by clkbuf_16 repeaters).
proc is_clock_net {net driver {depth 0}} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  if {$depth > 24} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set mterm [$iterm getMTerm]
    set master [[$iterm getInst] getMaster]
    if {[$mterm getSigType] eq "CLOCK" || ([$master isBlock] && [regexp {^clk} [$mterm getName]])} {
      return 1
    }
    if {[regexp {__(clkbuf|clkinv|buf|inv)_} [$master getName]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"
            && [is_clock_net [$out getNet] $out [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}
foreach net_name [lsort -unique [concat [dict keys $at_driver] [dict keys $at_loads]]] {
  set net [$block findNet $net_name]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    puts $split_report "$net_name: no driving cell, left"
    continue
  }
  set driver_inst [$driver getInst]
  # Clock nets are left to the clock-tree stage and listed. In run 46 the
  # ECO's own clock edits (a twin of the quad B tap's root driver, repeaters
  # on long clock wires, a stronger leaf driver) broke the read capture rule
  # at P0 and P1 (-0.372 ns at ss), with clk_core's skew at 1.527 ns at ss,
  # to mend misses of 0.01 ns of slew on tree nets.
  if {[is_clock_net $net $driver]} {
    puts $split_report "$net_name: clock net, driver [$driver_inst getName] [[$driver_inst getMaster] getName], left to the clock-tree stage"
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  if {!$found} {
    set box [$driver_inst getBBox]
    set dx [$box xMin]
    set dy [$box yMin]
  }
  if {[dict exists $at_driver $net_name]} {
    set name eco${round}_split_buffer_$splits
    insert_buffer -buffer_cell $split_buffer_cell \
      -net [get_nets -of_objects [get_pins [dict get $at_driver $net_name]]] \
      -location [list [expr {double($dx) / $micron}] [expr {double($dy) / $micron}]] \
      -buffer_name $name -net_name eco${round}_split_net_$splits
    puts $split_report [format "%s: driver %s over the limit, buffer beside it (%.1f %.1f)" \
      $net_name [$driver_inst getName] [expr {double($dx) / $micron}] [expr {double($dy) / $micron}]]
    incr splits
    continue
  }
  set loads [dict get $at_loads $net_name]
  set lx 0
  set ly 0
  foreach load $loads {
    lassign [[lindex $load 0] getAvgXY] found x y
    set lx [expr {$lx + $x}]
    set ly [expr {$ly + $y}]
  }
  set lx [expr {$lx / [llength $loads]}]
  set ly [expr {$ly / [llength $loads]}]
  set spot [halving_spot $dx $dy $lx $ly $macro_boxes $core $split_width $split_height]
  if {$spot eq ""} {
    puts $split_report "$net_name: no free spot between driver and loads, left"
    continue
  }
  lassign $spot cost sx sy
  set load_names [lmap load $loads {lindex $load 1}]
  insert_buffer -buffer_cell $split_buffer_cell -load_pins [get_pins $load_names] \
    -location [list [expr {double($sx) / $micron}] [expr {double($sy) / $micron}]] \
    -buffer_name eco${round}_split_buffer_$splits -net_name eco${round}_split_net_$splits
  puts $split_report [format "%s: %d loads over the limit, driver at (%.1f %.1f), buffer at (%.1f %.1f), longer half about %.0f um" \
    $net_name [llength $loads] [expr {double($dx) / $micron}] [expr {double($dy) / $micron}] \
    [expr {double($sx) / $micron}] [expr {double($sy) / $micron}] [expr {double($cost) / $micron}]]
  incr splits
}
# Output ports over the slew limit
# The vec_data port buffers stand beside the vector register, about 1,000 um
# from the east pins, and repair_design reads those nets by their estimates
# (run 70: vec_data[0] at 0.77 ns through two rounds). The driver moves to a
# new net and a buffer at the point that halves the way drives the port net,
# so that the port keeps its net.
foreach pin_name $unresolved {
  set bterm [$block findBTerm $pin_name]
  if {$bterm eq "NULL"} {
    error "eco: port $pin_name of the electrical report not found"
  }
  set net [$bterm getNet]
  set driver [net_driver $net]
  if {[$bterm getIoType] ne "OUTPUT" || $driver eq "NULL"} {
    puts $split_report "$pin_name: port without a driving cell, left"
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set spot [halving_spot $dx $dy $px $py $macro_boxes $core $split_width $split_height]
  if {!$found || $spot eq ""} {
    puts $split_report "$pin_name: port, no free spot between driver and pin, left"
    continue
  }
  lassign $spot cost sx sy
  set buffer [odb::dbInst_create $block $split_master eco${round}_port_buffer_$splits]
  $buffer setLocation $sx $sy
  $buffer setPlacementStatus PLACED
  set driver_net [odb::dbNet_create $block eco${round}_port_net_$splits]
  $driver disconnect
  $driver connect $driver_net
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm X] connect $net
  puts $split_report [format "%s: port, driver at (%.1f %.1f), buffer at (%.1f %.1f), longer half about %.0f um" \
    $pin_name [expr {double($dx) / $micron}] [expr {double($dy) / $micron}] \
    [expr {double($sx) / $micron}] [expr {double($sy) / $micron}] [expr {double($cost) / $micron}]]
  incr splits
}
close $split_report
puts "eco: round $round: $splits long wires or drivers split"
legalize_changed $block $before $padded_masters $padding_sites
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/electrical_after_split.rpt

# Cells at the router's markers
# The router can keep a short between the pins of tightly packed cells for
# tens of passes (run 58: 4 and then 2 markers from pass 43 on, between
# crossbar cells at the spine's end of quad A's address channel). Each cell
# within 1 um of a marker is pushed off its place by its own width, gets a
# site of padding on each side and is legalized again with every other cell
# locked, and its nets are routed again with those of the repair. The
# legalizer keeps a legal cell where it stands whatever its padding, hence
# the push.
set marker_cells {}
set reach [expr {round(1.0 * $micron)}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![[$inst getMaster] isCore]} {
    continue
  }
  set cell [$inst getBBox]
  foreach box $marker_boxes {
    lassign $box x0 y0 x1 y1
    if {[$cell xMin] < $x1 + $reach && [$cell xMax] > $x0 - $reach
        && [$cell yMin] < $y1 + $reach && [$cell yMax] > $y0 - $reach} {
      lappend marker_cells $inst
      break
    }
  }
}
if {[llength $marker_cells] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $marker_cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $marker_cells {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  }
  # One name at a time: a list of names with escaped brackets matches none
  set padded {}
  foreach inst $marker_cells {
    lappend padded {*}[get_cells -quiet [$inst getName]]
  }
  if {[llength $padded] != [llength $marker_cells]} {
    error "eco: [llength $marker_cells] cells at router markers, [llength $padded] found by the timer"
  }
  set_placement_padding -instances $padded -left $padding_sites -right $padding_sites
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
set marker_moves [open $reports/marker_cells.txt w]
foreach inst $marker_cells {
  lassign [lindex [dict get $before [$inst getName]] 0] x y
  lassign [$inst getLocation] new_x new_y
  puts $marker_moves [format "%-40s %-28s (%.2f %.2f) to (%.2f %.2f)" [$inst getName] \
    [[$inst getMaster] getName] [expr {double($x) / $micron}] [expr {double($y) / $micron}] \
    [expr {double($new_x) / $micron}] [expr {double($new_y) / $micron}]]
}
close $marker_moves
puts "eco: round $round: [llength $marker_cells] cells at router markers legalized again"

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

# Nets whose guides reach far beyond their pins are listed
set detour_report [open $reports/detours.txt w]
set detoured 0
dict for {name net} $touched {
  set pin_box ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    if {$pin_box eq ""} {
      set pin_box [list $x $y $x $y]
    } else {
      lassign $pin_box a b c d
      set pin_box [list [expr {min($a, $x)}] [expr {min($b, $y)}] [expr {max($c, $x)}] [expr {max($d, $y)}]]
    }
  }
  set guide_box ""
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {$guide_box eq ""} {
      set guide_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $guide_box a b c d
      set guide_box [list [expr {min($a, [$box xMin])}] [expr {min($b, [$box yMin])}] \
        [expr {max($c, [$box xMax])}] [expr {max($d, [$box yMax])}]]
    }
  }
  if {$pin_box eq "" || $guide_box eq ""} {
    continue
  }
  lassign $pin_box a b c d
  set pin_span [expr {($c - $a + $d - $b) / double($micron)}]
  lassign $guide_box a b c d
  set guide_span [expr {($c - $a + $d - $b) / double($micron)}]
  if {$guide_span > $pin_span + 200.0} {
    puts $detour_report [format "%-40s pins span %8.1f um, guides span %8.1f um" $name $pin_span $guide_span]
    incr detoured
  }
}
close $detour_report
puts "eco: round $round: $detoured nets with guides over 200 um beyond their pins' span"

# Every net that is to be routed again must have a guide now: the detailed
# router leaves a net without one unrouted and counts no violation for it.
set unguided {}
dict for {name net} $touched {
  if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unguided $name
  }
}
if {[llength $unguided] > 0} {
  error "eco: [llength $unguided] nets to route have no global route: [lrange $unguided 0 9]"
}

# Detailed routing runs in a session of its own (eco_route.tcl), from the
# repaired database and its guides, as the route stage does.
write_db $round_dir/repaired.odb
