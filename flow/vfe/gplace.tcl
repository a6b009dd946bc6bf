source flow/vfe/config.tcl
source flow/common/reports.tcl

set stage_dir $::env(VFE_BUILD)/gplace
set reports $stage_dir/reports
file mkdir $reports
set_thread_count $threads

read_db $::env(VFE_BUILD)/floorplan/vfe.odb
source flow/common/setup.tcl

source flow/vfe/scan.tcl

# Constraints in the flow's own mode, which leaves scan_en and test_mode free
unset -nocomplain MODE
read_sdc $::env(VFE_SDC)
set_dont_use $dont_use_cells

# Port buffers
# Synthesis buffers are taken out first so that timing-driven placement and
# repair size the nets themselves, as the stock flow does.
remove_buffers
buffer_ports -buffer_cell [lindex $port_buffer 0]

# Tie cells
# Synthesis leaves one tie cell for the whole design, and repair_design never
# buffers a constant net, so each load gets a tie cell of its own.
foreach tie [list $tie_high $tie_low] {
  repair_tie_fanout [lindex [get_lib_pins */[join $tie /]] 0]
}

# Port registers beside the macro pins
# Every flop that drives or captures a macro pin directly goes just outside the
# halo next to that pin and is held there through global placement. Read data
# is valid only from the falling edge to the next rising edge, and the placer
# otherwise pulls these flops towards the lanes, so that 32-bit buses cross
# the macros on met1 to met3, which the SRAMs own. Narrow fences (dbRegion)
# made the placer diverge, hence the held locations.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set core [$block getCoreArea]
set held {}
set slot_report [open $reports/port_registers.txt w]
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $sram_name} continue
  set box [$macro getBBox]
  set halo [[$macro getHalo] xMin]
  set used [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp {^(dout0|din0|addr0|wmask0|csb0|web0)} $pin_name]} continue
    set flop ""
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro} continue
      set master [[$inst getMaster] getName]
      if {[regexp {__s?e?df} $master]} { set flop $inst; break }
      # csb0 and web0 come through one inverter
      if {[regexp {__(inv|clkinv)} $master]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            foreach source [[$input getNet] getITerms] {
              if {[$source isOutputSignal] && [regexp {__s?e?df} [[[$source getInst] getMaster] getName]]} {
                set flop [$source getInst]
              }
            }
          }
        }
      }
    }
    if {$flop eq "" || [lsearch -exact $held $flop] >= 0} continue
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [list west [expr {$pin_x - [$box xMin]}] east [expr {[$box xMax] - $pin_x}] \
      south [expr {$pin_y - [$box yMin]}] north [expr {[$box yMax] - $pin_y}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    set width [[$flop getMaster] getWidth]
    switch $side {
      west  { set x [expr {[$box xMin] - $halo - $width}]; set y $pin_y }
      east  { set x [expr {[$box xMax] + $halo}]; set y $pin_y }
      south { set x $pin_x; set y [expr {[$box yMin] - $halo - $row_height}] }
      north { set x $pin_x; set y [expr {[$box yMax] + $halo}] }
    }
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    # Step away from the macro until the slot is free
    set key "$x,$y"
    while {[dict exists $used $key]} {
      switch $side {
        west  { set x [expr {$x - $width}] }
        east  { set x [expr {$x + $width}] }
        south { set y [expr {$y - $row_height}] }
        north { set y [expr {$y + $row_height}] }
      }
      set key "$x,$y"
    }
    dict set used $key 1
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    lappend held $flop
    puts $slot_report [format "%-40s %-12s %-5s %s" [$macro getName] $pin_name $side [$flop getName]]
  }
}
close $slot_report
puts "port registers held beside macro pins: [llength $held]"

# Channel density for global placement
# Crossbar and lane cells that the placer spreads into quad A's channels and
# quad B's address channel are joined to the spine by nets that cross the
# address channels (run 15). Partial blockages lower the density the placer
# may use there, which took quad A's crossing nets from 430 to 257 (run 16).
# They are removed before legalization, which would take them as hard ones
# (run 04).
set channel_density 30
set macro_boxes {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] eq $sram_name} {
    lappend macro_boxes [$macro getBBox]
  }
}
set xs {}
foreach box $macro_boxes {
  lappend xs [$box xMin] [$box xMax]
}
set xs [lsort -integer -unique $xs]
# Macro x edges from west to east: W0/W1, W2/W3, P0/P1, W4/W5
lassign $xs quad_a_west data_a_west data_a_east spine_west spine_east data_b_west data_b_east quad_b_east
set ys {}
foreach box $macro_boxes {
  lappend ys [$box yMin] [$box yMax]
}
set ys [lsort -integer -unique $ys]
lassign $ys south_bottom channel_bottom channel_top north_top
set transit_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend transit_blockages [$blockage getBBox]
  }
}
set transit_a [lindex [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $transit_blockages] 0]
set transit_b [lindex [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $transit_blockages] end]
# The address channels are held everywhere outside the spine and the transit
# parts. With W4 and W5 beside the spine, quad B's transit part starts past
# their address pins, and lane and normalizer cells filled the 210 um between
# it and the spine until that part overflowed by 60 gcells (run 33).
set channel_boxes [list \
  [list $data_a_west [$core yMin] $data_a_east $channel_bottom] \
  [list $data_a_west $channel_top $data_a_east [$core yMax]]]
set free_spans [lsort -integer -index 0 [list \
  [list [$transit_a xMin] [$transit_a xMax]] [list $spine_west $spine_east] \
  [list [$transit_b xMin] [$transit_b xMax]]]]
set held_from [$core xMin]
foreach span $free_spans {
  lassign $span left right
  if {$left > $held_from} {
    lappend channel_boxes [list $held_from $channel_bottom $left $channel_top]
  }
  set held_from [expr {max($held_from, $right)}]
}
if {[$core xMax] > $held_from} {
  lappend channel_boxes [list $held_from $channel_bottom [$core xMax] $channel_top]
}
set density_blockages {}
foreach box $channel_boxes {
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setMaxDensity $channel_density
  lappend density_blockages $blockage
}

# Mouths of quad B's data channel
# Every net between quad B's data channel and the spine turns into the
# address channel at the crossing, so the routes funnel there. With the
# normalizer placed at full density around it, global routing overflowed by
# 118 gcells in quad B's data channel, all within 200 um of the crossing
# (run 21). Held to 40% there in global placement, the channel had 1 and the
# whole route 131 (run 25). The same limit at the spine's end of the transit
# part pushed cells into quad B's address channel (60, run 26), so it is not
# used.
set mouth_density 40
set mouth_length [expr {200 * $micron}]
foreach box [list \
  [list $data_b_west [expr {$channel_bottom - $mouth_length}] $data_b_east $channel_bottom] \
  [list $data_b_west $channel_top $data_b_east [expr {$channel_top + $mouth_length}]]] {
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setMaxDensity $mouth_density
  lappend density_blockages $blockage
}

# Unit homes
# The quadratic initial placement sees no macros and puts some cells of a
# unit on the far side of a macro column from the rest: lanes in quad B's
# data channel, normalizer and peak fit cells in the spine (run 16). Nets
# between them then cross the macro or queue for the transit part. Each cell
# of a unit with a home region that lies outside it after the initial
# placement is moved to the nearest x inside it, at the same y, before the
# Nesterov passes spread the cells. Run 18 took the address channels' global
# route overflow from 0 and 4 to 0 and 0 with it. Where the spine runs full,
# the Nesterov passes still push cells out again: the logic that synthesis
# shares between lanes 0 to 9 (1,350 cells named after lane 0) ends in quad
# B's data channel. Moving those home once more before legalization, with or
# without the buffers on their nets, left lane 0's square path at -10.7 and
# -4.7 ns after the placement stage (runs 19 and 20), so they stay. The
# higher density below keeps more of them in the spine (956 cells left out
# in run 21).
set halo_dbu [expr {round(5.0 * $micron)}]
set home_spans [dict create \
  spine [list [expr {$spine_west + $halo_dbu}] [expr {$spine_east - $halo_dbu}]] \
  quad_b_data [list [expr {$data_b_west + $halo_dbu}] [expr {$data_b_east - $halo_dbu}]]]
proc move_home {block unit_homes home_spans rehomed_var} {
  upvar $rehomed_var rehomed
  foreach inst [$block getInsts] {
    set unit [lindex [split [$inst getName] .] 0]
    if {![dict exists $unit_homes $unit] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [dict get $home_spans [dict get $unit_homes $unit]] left right
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    if {$x < $left} {
      $inst setLocation $left $y
    } elseif {$x + $width > $right} {
      $inst setLocation [expr {$right - $width}] $y
    } else {
      continue
    }
    dict incr rehomed $unit
  }
}
global_placement -skip_nesterov_place -density $place_density
set rehomed [dict create]
move_home $block $unit_homes $home_spans rehomed
set home_report [open $reports/unit_homes.txt w]
foreach unit [dict keys $unit_homes] {
  set count [expr {[dict exists $rehomed $unit] ? [dict get $rehomed $unit] : 0}]
  puts $home_report [format "%-18s %-12s %6d cells moved home" $unit [dict get $unit_homes $unit] $count]
}
close $home_report
puts "cells moved to their unit's home region: [tcl::mathop::+ 0 {*}[dict values $rehomed]]"

# Global placement from the homed initial placement
# The density is that of the spine, which holds the lanes. A lower target
# spreads lane cells across the macros into the data channels: at 0.68 the
# spine's bins stood at 55 to 66% after placement and the shared lane logic
# left it, while 0.75 took the global route's overflow from 3,106 to 885
# (run 21).
global_placement -skip_initial_place -timing_driven -density $place_density
foreach blockage $density_blockages {
  odb::dbBlockage_destroy $blockage
}
estimate_parasitics -placement
report_tns
report_wns

# The held registers go to the legalizer with the rest. Legal positions here
# let the landing checks read this database, and repair legalizes again.
foreach flop $held {
  $flop setPlacementStatus PLACED
}
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
detailed_placement
check_placement
write_db $stage_dir/vfe.odb
save_image -width 2000 $reports/gplace.png
