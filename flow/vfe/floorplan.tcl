# Floorplan stage of the vfe block

source flow/vfe/config.tcl
source flow/common/setup.tcl

set build $::env(VFE_BUILD)
set stage_dir $build/floorplan
set reports $stage_dir/reports
file mkdir $reports

set sdc_file constraints/vfe.sdc
if {[info exists ::env(VFE_SDC)]} {
  set sdc_file $::env(VFE_SDC)
}

read_verilog $build/synth/vfe.v
link_design $design_name
source $platform_dir/setRC.tcl
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# The core edges are on the site and row grid, which initialize_floorplan
# enforces from the die origin.
initialize_floorplan -site unithd \
  -die_area {0 0 2325.3 1561.28} \
  -core_area {11.5 13.6 2313.8 1547.68}
source $platform_dir/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macro slots
# Lower-left corner and orientation. A macro edge that faces a channel reaches
# at most 0.8 um into the channel's 6.9 um global-routing cell, and each row
# sits at 0.15 um modulo 0.68 um so that the data pins land on met3 tracks.
# A macro is exactly 99 routing cells tall, so its outer face then lies just
# short of a cell edge. At 0.11 um short, the north row's outer cells had no
# capacity for the tied second-port pins there (29 gcells of overflow, run
# 30), so that row sits one track lower and leaves 0.79 um, as the south
# row's outer faces leave 0.63 um.
# W4 and W5 open their data pins onto the spine, beside the crossbar, and P0
# and P1 face quad B's data channel, which holds the ensemble, normalizer and
# peak fit. Only the drain chain and control then cross quad B's transit part.
#
# The data pins are met4 shapes 1.06 um deep at a vertical face. A met4 track
# 0.36 um inside the face put the access via's met3 0.19 um from the macro's
# obstruction, and those spacing markers stayed through every router pass
# (run 35). Every column therefore sits so that a met4 track (0.46 um plus
# 0.92 um steps) runs through the middle of its data pins (run 37): the access
# via then stands on that track at the pin's centre, once the run-time
# abstract leaves the band behind the pins open (flow/common/kit_views.py).
# W0 and W1 stand 0.75 um inside the west core edge and P0 and P1 0.29 um
# inside the east one for that, within their halos.
set slots {
  W0 {12.25   14.43  MYR90}
  W1 {12.25   861.71 R90}
  W2 {510.53  14.43  R270}
  W3 {510.53  861.71 MXR90}
  W4 {1322.89 14.43  R270}
  W5 {1322.89 861.71 MXR90}
  P0 {1896.97 14.43  R270}
  P1 {1896.97 861.71 MXR90}
}

# Columns from west to east, each a south and a north bank
set columns {{W0 W1} {W2 W3} {W4 W5} {P0 P1}}

# Macros by master and instance name
# The netlist may separate hierarchy with '.' or '/', so only the local
# names are matched.
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_name} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_window_bank\\?\[(\d)\\?\]} $name -> index]} {
    set bank W$index
  } elseif {[regexp {u_map_products} $name]} {
    set bank P0
  } elseif {[regexp {u_map_energies} $name]} {
    set bank P1
  } else {
    error "floorplan: macro $name matches no bank"
  }
  if {[dict exists $macros $bank]} {
    error "floorplan: $name and [[dict get $macros $bank] getName] both match bank $bank"
  }
  dict set macros $bank $inst
}
if {[dict size $macros] != [dict size $slots]} {
  error "floorplan: found banks [lsort [dict keys $macros]], expected [lsort [dict keys $slots]]"
}

# Macro placement
# place_macro checks the unrotated outline against the core and refuses the
# east column, so the macros are placed through the database.
set halo 5.0
set halo_dbu [expr {round($halo * $dbu)}]
dict for {bank slot} $slots {
  lassign $slot x y orientation
  set inst [dict get $macros $bank]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# Macro legality
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed [dict values $macros]
foreach inst $placed {
  set box [$inst getBBox]
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % $grid != 0} {
      error "floorplan: [$inst getName] is off the manufacturing grid"
    }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] is not inside the core"
  }
  foreach other $placed {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
}

# Channel geometry from the placed macros
proc bank_box {bank} {
  return [[dict get $::macros $bank] getBBox]
}
proc microns {value} {
  return [expr {$value / double($::dbu)}]
}
set channel_bottom [microns [[bank_box W0] yMax]]
set channel_top [microns [[bank_box W1] yMin]]
set channel_middle [expr {($channel_bottom + $channel_top) / 2}]
lassign $columns quad_a_west quad_a_east quad_b_west quad_b_east
set spine_left [microns [[bank_box [lindex $quad_a_east 0]] xMax]]
set spine_right [microns [[bank_box [lindex $quad_b_west 0]] xMin]]

# Pins
# Each group is centred on its channel mouth or the spine and placed bit by
# bit from the low end, at a fixed multiple of the layer's track pitch.
proc place_pin_row {ports edge layer center pitch} {
  set die [$::block getDieArea]
  set count [llength $ports]
  set start [expr {$center - ($count - 1) * $pitch / 2.0}]
  set index 0
  foreach port $ports {
    set along [expr {$start + $index * $pitch}]
    switch $edge {
      west  { set location [list [microns [$die xMin]] $along]; set size {1.0 0.3} }
      east  { set location [list [microns [$die xMax]] $along]; set size {1.0 0.3} }
      south { set location [list $along [microns [$die yMin]]]; set size {0.14 1.0} }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set west_pins [concat [bus tile_data 32] [bus tile_tag 16] tile_valid tile_ready]
set east_pins [concat [bus vec_data 32] vec_valid vec_ready]
set south_pins [concat \
  hsel [bus htrans 2] hwrite [bus hsize 3] hready [bus haddr 12] [bus hwdata 32] \
  hclk hresetn clk_core rst_core_n \
  hreadyout hresp [bus hrdata 32] \
  scan_en test_mode [bus scan_in 8] [bus scan_out 8]]

set listed [concat $west_pins $east_pins $south_pins]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $listed} {
    error "floorplan: port [$bterm getName] has no edge"
  }
}

place_pin_row $west_pins west met3 $channel_middle 1.36
place_pin_row $east_pins east met3 $channel_middle 1.36
place_pin_row $south_pins south met2 [expr {($spine_left + $spine_right) / 2}] 1.84

# Soft blockages
# Global placement stays out of the crossing of each quad's channels, where
# the data and address traffic of four macros turns.
set crossings [list \
  [list [microns [[bank_box [lindex $quad_a_west 0]] xMax]] [microns [[bank_box [lindex $quad_a_east 0]] xMin]]] \
  [list [microns [[bank_box [lindex $quad_b_west 0]] xMax]] [microns [[bank_box [lindex $quad_b_east 0]] xMin]]]]
foreach span $crossings {
  lassign $span left right
  create_blockage -region [list $left $channel_bottom $right $channel_top] -soft
}

# Transit blockages
# Between the spine and the address pins of the macros beside it, an address
# channel only carries the nets between the quad's data channel and the
# spine. Cells there take the met1 and met2 tracks that these nets need, and
# the global router then sends them over the macros (run 03b), so this part
# of each channel is kept free of cells. The held address-port registers
# stand beside their pins, west of the blockage in quad A and east of it in
# quad B, with a margin for their drivers.
set transit_margin 25.0
proc address_pin_span {banks} {
  set low 1e12
  set high -1e12
  foreach bank $banks {
    foreach iterm [[dict get $::macros $bank] getITerms] {
      if {![regexp {^(addr0\[[2-8]\]|csb0|web0|clk0)$} [[$iterm getMTerm] getName]]} {
        continue
      }
      set box [$iterm getBBox]
      set low [expr {min($low, [microns [$box xMin]])}]
      set high [expr {max($high, [microns [$box xMax]])}]
    }
  }
  if {$low > $high} {
    error "floorplan: no address pins found on [join $banks {, }]"
  }
  return [list $low $high]
}
# The transit part of a column lies between its address pins and the face
# opposite its data pins.
proc transit_span {column margin} {
  set box [bank_box [lindex $column 0]]
  lassign [address_pin_span $column] low high
  if {[[dict get $::macros [lindex $column 0]] getOrient] in {R270 MXR90}} {
    return [list [expr {$high + $margin}] [microns [$box xMax]]]
  }
  return [list [microns [$box xMin]] [expr {$low - $margin}]]
}
set transits [list [transit_span $quad_a_east $transit_margin] [transit_span $quad_b_west $transit_margin]]
foreach span $transits {
  lassign $span left right
  if {$right - $left < 50.0} {
    error "floorplan: transit blockage $left to $right is too short"
  }
  create_blockage -region [list $left $channel_bottom $right $channel_top]
}

# The rows under a transit blockage are cut as well, so that no tap and no
# met1 rail is placed there and its met1 tracks are left to the through nets.
proc cut_rows_under {left bottom right top} {
  set x0 [expr {round($left * $::dbu)}]
  set x1 [expr {round($right * $::dbu)}]
  set y0 [expr {round($bottom * $::dbu)}]
  set y1 [expr {round($top * $::dbu)}]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    set site [$row getSite]
    set pitch [$row getSpacing]
    set orient [$row getOrient]
    set name [$row getName]
    lassign [$row getOrigin] origin_x origin_y
    set west_sites [expr {max(0, ($x0 - $origin_x) / $pitch)}]
    set east_x [expr {$origin_x + (($x1 - $origin_x + $pitch - 1) / $pitch) * $pitch}]
    set east_sites [expr {max(0, ([$box xMax] - $east_x) / $pitch)}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $::block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL \
        $west_sites $pitch
    }
    if {$east_sites > 0} {
      odb::dbRow_create $::block ${name}_east $site $east_x $origin_y $orient HORIZONTAL \
        $east_sites $pitch
    }
  }
}
foreach span $transits {
  lassign $span left right
  cut_rows_under $left $channel_bottom $right $channel_top
}

# Tap cells
# Rows inside the halos are cut first, and the checkerboard keeps every cell
# within 7 um of a tap in its own row.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $halo -halo_width_y $halo

# Power grid
source flow/vfe/pdn.tcl

foreach net {VPWR VGND} {
  check_power_grid -net $net
}

# Reports
set macro_area 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set free_area [expr {$core_area - $macro_area}]

set report [open $reports/floorplan.txt w]
set die [$block getDieArea]
puts $report [format "die      %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]]]
puts $report [format "core     %.2f %.2f %.2f %.2f um (%.2f x %.2f)" \
  [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]] \
  [microns [$core dx]] [microns [$core dy]]]
puts $report [format "free     %.0f um2 of %.0f um2 core" $free_area $core_area]
puts $report [format "cells    %.0f um2 with taps, utilization %.1f%%" \
  $cell_area [expr {100.0 * $cell_area / $free_area}]]
puts $report [format "channels address %.2f, spine %.2f um" \
  [expr {$channel_top - $channel_bottom}] [expr {$spine_right - $spine_left}]]
foreach span $transits {
  puts $report [format "transit  x %.2f to %.2f, y %.2f to %.2f um" {*}$span $channel_bottom $channel_top]
}
puts $report ""
foreach bank [dict keys $slots] {
  set inst [dict get $macros $bank]
  set box [$inst getBBox]
  puts $report [format "%-3s %-6s %9.2f %9.2f %9.2f %9.2f  %s" $bank [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$inst getName]]
}
puts $report ""
puts $report "pins     west [llength $west_pins], east [llength $east_pins], south [llength $south_pins], north 0"
foreach {net points} $supply_feeds {
  puts $report "feeds    $net [llength $points] pins on met5"
}
close $report

set feeds [open $reports/supply_feeds.txt w]
foreach {net points} $supply_feeds {
  foreach point $points {
    puts $feeds "$net met5 $point"
  }
}
close $feeds

write_db $stage_dir/vfe.odb
save_image -width 1800 $reports/floorplan.png
