# Placed vfe database against the floorplan, scan and routing-layer targets

set passed 0
set failed 0
set skipped 0

proc record {verdict item text} {
  puts [format "%-4s %-14s %s" $verdict $item $text]
  incr ::[dict get {PASS passed FAIL failed SKIP skipped} $verdict]
}

proc verdict {ok item text} {
  record [expr {$ok ? "PASS" : "FAIL"}] $item $text
}

proc finish {} {
  puts "check_floorplan: $::passed passed, $::failed failed, $::skipped skipped"
  exit [expr {$::failed > 0 ? 1 : 0}]
}

proc stop {text} {
  record FAIL run $text
  finish
}

# Settings
# VFE_SCAN says how far scan has come: none, swapped (every flip-flop is a
# scan flip-flop) or stitched (the eight chains exist as well).
set variant base
if {[info exists ::env(VFE_VARIANT)]} {
  set variant $::env(VFE_VARIANT)
}
set scan_stage swapped
if {[info exists ::env(VFE_SCAN)]} {
  set scan_stage $::env(VFE_SCAN)
}
if {$scan_stage ni {none swapped stitched}} {
  stop "VFE_SCAN must be none, swapped or stitched, not $scan_stage"
}

# Database
# The one opened with -db, else VFE_ODB, else the placement of VFE_BUILD
set db [ord::get_db]
if {[$db getChip] eq "NULL"} {
  if {[info exists ::env(VFE_ODB)]} {
    set odb_file $::env(VFE_ODB)
  } elseif {[info exists ::env(VFE_BUILD)]} {
    set odb_file $::env(VFE_BUILD)/place/vfe.odb
  } else {
    stop "no database: open one with -db or set VFE_ODB or VFE_BUILD"
  }
  if {![file readable $odb_file]} {
    stop "cannot read $odb_file"
  }
  if {[catch {read_db $odb_file} message]} {
    stop "read_db $odb_file: $message"
  }
  puts "database $odb_file"
}
set block [[$db getChip] getBlock]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set sram_name sky130_sram_2kbyte_1rw1r_32x512_8

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
                && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc corners {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# Instances by kind
set macros [dict create]
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_name} {
    set name [$inst getName]
    if {[regexp {u_window_bank\\?\[(\d)\\?\]} $name -> index]} {
      dict set macros W$index $inst
    } elseif {[regexp {u_map_products} $name]} {
      dict set macros P0 $inst
    } elseif {[regexp {u_map_energies} $name]} {
      dict set macros P1 $inst
    }
    continue
  }
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  lappend cells $inst
}
set banks {W0 W1 W2 W3 W4 W5 P0 P1}
if {[lsort [dict keys $macros]] ne [lsort $banks]} {
  stop "macros found for banks [lsort [dict keys $macros]], expected $banks"
}

# Utilization
# Standard cells with taps, without fill, over the core area the SRAMs leave.
# The outline targets count the design after its clock trees. A placed
# database lacks the trees and their repair, 2 points on the first base
# netlist, so the band reaches further below the target than above it.
set targets {base 42.5 final 46.0}
set below 5.0
set above 2.5
set cell_area 0.0
set tap_count 0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr tap_count
  }
}
set macro_area 0.0
foreach inst [dict values $macros] {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [$box getDX] * double([$box getDY])}]
}
set free_area [expr {[$core dx] * double([$core dy]) - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
if {[dict exists $targets $variant]} {
  set target [dict get $targets $variant]
  set low [expr {$target - $below}]
  set high [expr {$target + $above}]
  verdict [expr {$utilization >= $low && $utilization <= $high}] utilization \
    [format "%.1f%% (%d cells, %d taps, %.0f um2 over %.0f um2 free; band %.1f to %.1f for %s)" \
      $utilization [llength $cells] $tap_count [expr {$cell_area / $dbu / $dbu}] \
      [expr {$free_area / $dbu / $dbu}] $low $high $variant]
} else {
  record FAIL utilization "no target for variant $variant"
}

verdict [expr {$unplaced == 0}] placed "$unplaced of [llength $cells] cells unplaced"

# Keep-outs
# Each macro with its halo, and every hard placement blockage.
set keepouts {}
foreach bank $banks {
  set inst [dict get $macros $bank]
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend keepouts [list [corners $box] "$bank without halo"]
  } else {
    lappend keepouts [list [list \
      [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]] "$bank halo"]
  }
}
set hard_blockages 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepouts [list [corners [$blockage getBBox]] "blockage"]
    incr hard_blockages
  }
}
set intruders {}
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  set box [corners [$inst getBBox]]
  foreach keepout $keepouts {
    if {[overlaps $box [lindex $keepout 0]]} {
      lappend intruders "[$inst getName] in [lindex $keepout 1]"
    }
  }
}
set halo_missing [llength [lsearch -all $keepouts "* without halo"]]
verdict [expr {[llength $intruders] == 0 && $halo_missing == 0}] keep-outs \
  "[llength $intruders] cells inside 8 macro halos and $hard_blockages hard blockages, $halo_missing macros without halo [lrange $intruders 0 2]"

# Pin sides
proc pin_edge {bterm} {
  set edges {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$bpin getBBox]
    if {[$box xMin] == [$::die xMin]} { lappend edges west }
    if {[$box xMax] == [$::die xMax]} { lappend edges east }
    if {[$box yMin] == [$::die yMin]} { lappend edges south }
    if {[$box yMax] == [$::die yMax]} { lappend edges north }
  }
  return [lsort -unique $edges]
}

set edge_counts {west 0 east 0 south 0 north 0}
set supply_edges {}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set edges [pin_edge $bterm]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_edges "$name [join $edges +]"
    set allowed {west east}
  } elseif {[string match tile_* $name]} {
    set allowed {west}
  } elseif {[string match vec_* $name]} {
    set allowed {east}
  } elseif {[regexp {^(h|scan_|test_mode$|clk_core$|rst_core_n$)} $name]} {
    set allowed {south}
  } else {
    set allowed {}
  }
  if {[llength $edges] == 0} {
    lappend misplaced "$name unplaced"
  }
  foreach edge $edges {
    if {$edge ni $allowed} {
      lappend misplaced "$name $edge"
    }
    if {[$bterm getSigType] ni {POWER GROUND}} {
      dict incr edge_counts $edge
    }
  }
}
verdict [expr {[llength $misplaced] == 0}] pin-sides \
  "signal pins west [dict get $edge_counts west], east [dict get $edge_counts east], south [dict get $edge_counts south], north [dict get $edge_counts north]; supply [join $supply_edges {, }]; wrong [llength $misplaced] [lrange $misplaced 0 4]"

# Macro legality
set grid [$tech getManufacturingGrid]
set problems {}
foreach bank $banks {
  set inst [dict get $macros $bank]
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "$bank off grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$bank outside core"
  }
  if {![$inst isFixed]} {
    lappend problems "$bank not fixed"
  }
  foreach other $banks {
    if {$other ne $bank && [overlaps [corners $box] [corners [[dict get $macros $other] getBBox]]]} {
      lappend problems "$bank overlaps $other"
    }
  }
}
verdict [expr {[llength $problems] == 0}] macro-legal "8 macros on the [microns $grid] um grid, inside the core, apart, fixed [lsort -unique $problems]"

# Macro quads and orientation
# Quad A holds W0 to W3 against the west core edge. Quad B holds W4 and W5 in
# its west column, with their data pins on the spine, and P0 and P1 in its
# east column against the east edge, facing quad B's data channel. Every
# macro faces its address pins into the address channel and lies closer to
# the north or south core edge than its halo, so that no row is left between
# them (the north row sits 2.87 um from the edge, inside its 5 um halo).
set quads {
  A {west {W0 W1} east {W2 W3}}
  B {west {W4 W5} east {P0 P1}}
}
set data_faces {W0 east W1 east W2 west W3 west W4 west W5 west P0 west P1 west}
set problems {}
set orientations {}
dict for {quad columns} $quads {
  set west_x [[[dict get $macros [lindex [dict get $columns west] 0]] getBBox] xMin]
  set east_x [[[dict get $macros [lindex [dict get $columns east] 0]] getBBox] xMin]
  dict for {column members} $columns {
    set column_x [expr {$column eq "west" ? $west_x : $east_x}]
    set south_y [[[dict get $macros [lindex $members 0]] getBBox] yMin]
    foreach bank $members {
      set inst [dict get $macros $bank]
      set box [$inst getBBox]
      lappend orientations "$bank=[$inst getOrient]"
      if {[$box xMin] != $column_x} {
        lappend problems "$bank not in the $column column of quad $quad"
      }
      if {[$box yMin] == $south_y} {
        set address_face north
        if {[$box yMin] - [$core yMin] >= [[$inst getHalo] yMin]} {
          lappend problems "$bank off the south core edge"
        }
      } else {
        set address_face south
        if {[$core yMax] - [$box yMax] >= [[$inst getHalo] yMax]} {
          lappend problems "$bank off the north core edge"
        }
      }
      set data_face [dict get $data_faces $bank]
      foreach {pin face} [list din0\[0\] $data_face dout0\[31\] $data_face addr0\[8\] $address_face csb0 $address_face] {
        set pin_box [[$inst findITerm $pin] getBBox]
        set side [dict create \
          west [expr {[$pin_box xMin] == [$box xMin]}] \
          east [expr {[$pin_box xMax] == [$box xMax]}] \
          south [expr {[$pin_box yMin] == [$box yMin]}] \
          north [expr {[$pin_box yMax] == [$box yMax]}]]
        if {![dict get $side $face]} {
          lappend problems "$bank $pin not on $face face"
        }
      }
    }
  }
}
if {[[[dict get $macros W0] getBBox] xMin] - [$core xMin] >= [[[dict get $macros W0] getHalo] xMin]} {
  lappend problems "quad A off the west core edge"
}
if {[$core xMax] - [[[dict get $macros P0] getBBox] xMax] >= [[[dict get $macros P0] getHalo] xMax]} {
  lappend problems "quad B off the east core edge"
}
if {[[[dict get $macros W2] getBBox] xMax] >= [[[dict get $macros W4] getBBox] xMin]} {
  lappend problems "quad A not west of quad B"
}
verdict [expr {[llength $problems] == 0}] macro-quads "$orientations [lrange $problems 0 5]"

# Scan flip-flops
proc is_flop {master_name} {
  return [regexp {^sky130_fd_sc_hd__(s|se|e)?df} $master_name]
}
proc is_scan_flop {master_name} {
  return [regexp {^sky130_fd_sc_hd__se?df} $master_name]
}
set flops {}
set plain {}
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {[is_flop $master_name]} {
    lappend flops $inst
    if {![is_scan_flop $master_name]} {
      lappend plain [$inst getName]
    }
  }
}
if {$scan_stage eq "none"} {
  record SKIP scan-flops "VFE_SCAN=none: [llength $plain] of [llength $flops] flip-flops without scan"
} else {
  verdict [expr {[llength $flops] > 0 && [llength $plain] == 0}] scan-flops \
    "[llength $plain] of [llength $flops] flip-flops without scan [lrange $plain 0 2]"
}

# Scan chains
# A chain runs from scan_in[i] through buffers and lockup latches to the SCD
# pin of each flip-flop in turn, and from the last one to scan_out[i].
proc is_passthrough {master_name} {
  return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf|dlxtn|dlxtp|dlxbn)} $master_name]
}

proc follow {net visited} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[is_scan_flop $master_name] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {[is_passthrough $master_name] && [[$iterm getMTerm] getName] in {A D}
              && [$inst getName] ni $visited} {
      lappend visited [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [concat $found [follow [$output getNet] $visited]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

if {$scan_stage ne "stitched"} {
  record SKIP scan-chains "VFE_SCAN=$scan_stage: chains not stitched yet, not traced"
} else {
  set chained [dict create]
  set chain_problems {}
  set chain_lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend chain_problems "scan_in\[$chain\] missing"
      lappend chain_lengths 0
      continue
    }
    set net [$bterm getNet]
    set members {}
    while 1 {
      set found [follow $net {}]
      set next_flops [lsearch -all -inline -index 0 $found flop]
      set ports {}
      foreach entry [lsearch -all -inline -index 0 $found port] {
        lappend ports [lindex $entry 1]
      }
      if {[llength $next_flops] == 0} {
        if {"scan_out\[$chain\]" ni $ports} {
          lappend chain_problems "chain $chain ends after [llength $members] flops without scan_out\[$chain\]"
        }
        break
      }
      if {[llength $next_flops] > 1} {
        lappend chain_problems "chain $chain forks after [llength $members] flops"
        break
      }
      set flop [lindex $next_flops 0 1]
      if {[dict exists $chained [$flop getName]]} {
        lappend chain_problems "[$flop getName] in chains [dict get $chained [$flop getName]] and $chain"
        break
      }
      dict set chained [$flop getName] $chain
      lappend members $flop
      set net NULL
      foreach pin {Q Q_N} {
        set iterm [$flop findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          if {[llength [follow $net {}]] > 0} {
            break
          }
        }
      }
      if {$net eq "NULL"} {
        lappend chain_problems "chain $chain stops at [$flop getName]"
        break
      }
    }
    lappend chain_lengths [llength $members]
    # A synchronizer's first stage never drives a scan output.
    if {[llength $members] > 0
        && [regexp {sync\.stage(\\?\[[0-9]+\\?\])?_reg} [[lindex $members end] getName]]} {
      lappend chain_problems "chain $chain ends on [[lindex $members end] getName]"
    }
  }

  # Clock domains from the constraints
  source flow/vfe/config.tcl
  if {[catch {
    source flow/common/setup.tcl
    set sdc_file constraints/vfe.sdc
    if {[info exists ::env(VFE_SDC)]} {
      set sdc_file $::env(VFE_SDC)
    }
    read_sdc $sdc_file
    set hclk_flops {}
    foreach inst [get_cells -quiet [all_registers -clock hclk -edge_triggered]] {
      lappend hclk_flops [string map {\\ {}} [get_full_name $inst]]
    }
  } message]} {
    stop "clock domains: $message"
  }
  set unchained [expr {[llength $flops] - [dict size $chained]}]
  set misplaced_domain 0
  dict for {name chain} $chained {
    # The database escapes the brackets of bus bits and the timer may not.
    set on_hclk [expr {[lsearch -exact $hclk_flops [string map {\\ {}} $name]] >= 0}]
    if {$on_hclk != ($chain == 7)} {
      incr misplaced_domain
    }
  }
  verdict [expr {[llength $chain_problems] == 0 && $unchained == 0 && $misplaced_domain == 0}] scan-chains \
    "lengths $chain_lengths, $unchained flip-flops in no chain, $misplaced_domain in the wrong chain for their clock ([llength $hclk_flops] on hclk) [lrange $chain_problems 0 3]"
}

# Routing layers
# Signals stay on met1 to met4 and the supply grid adds met5 only.
if {[catch {source flow/vfe/config.tcl} message]} {
  record FAIL routing-layers "flow settings: $message"
} else {
  set max_level [[$tech findLayer met4] getRoutingLevel]
  set problems {}
  foreach {kind layers} [list signal $signal_layers clock $clock_layers] {
    set top [lindex [split $layers -] end]
    set top_layer [$tech findLayer $top]
    if {$top_layer eq "NULL" || [$top_layer getRoutingLevel] > $max_level} {
      lappend problems "$kind layers $layers"
    }
  }
  set block_top [$block getMaxRoutingLayer]
  if {$block_top > $max_level} {
    lappend problems "database routing layers end at level $block_top"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
          lappend problems "[$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  set supply_layers {}
  foreach net_name {VPWR VGND} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      lappend problems "no $net_name"
      continue
    }
    # pdngen pads the via stacks from met1 to met4 with met2 and met3 fill
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
          lappend supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  foreach layer $supply_layers {
    if {$layer ni {met1 met4 met5}} {
      lappend problems "supply wire on $layer"
    }
  }
  foreach layer {met4 met5} {
    if {$layer ni $supply_layers} {
      lappend problems "no supply straps on $layer"
    }
  }
  verdict [expr {[llength $problems] == 0}] routing-layers \
    "signal $signal_layers, clock $clock_layers, supply wires on [join $supply_layers {, }] [lrange $problems 0 4]"
}

finish
