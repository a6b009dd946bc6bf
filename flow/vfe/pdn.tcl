# Power grid of the vfe block

# Supply connections
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# Rails and met4 straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.6 -offset 13.8

# Macro face straps
# A rotated SRAM has its vccd1 and vssd1 met4 stripes along its short faces,
# running east-west like the met5 straps, so no ordinary strap crosses them.
# Each face gets a VPWR and VGND pair of met5 straps right above its stripes,
# across the whole core, and the core met4 straps in the channels and the
# spine join the pair to the grid.
set strap_width 1.6
set stripes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_name} {
    continue
  }
  foreach {pin net} {vccd1 VPWR vssd1 VGND} {
    foreach shape [[$inst findITerm $pin] getGeometries] {
      lassign $shape layer rect
      if {[$layer getName] eq "met4" && [$rect dx] > [$rect dy]} {
        set center [expr {([$rect yMin] + [$rect yMax]) / 2.0 / $dbu}]
        lappend stripes [list [format %.3f $center] $net]
      }
    }
  }
}
set stripes [lsort -real -index 0 [lsort -unique $stripes]]

# Both straps of a face go into one add_pdn_stripe call. Given one at a time,
# pdngen silently drops the second, 1.8 um from the first.
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set face_centers {}
foreach {lower upper} $stripes {
  lassign $lower lower_center lower_net
  lassign $upper upper_center upper_net
  if {$lower_net eq $upper_net || $upper_center - $lower_center > 5.0} {
    error "pdn: macro stripes at $lower_center and $upper_center do not form a face pair"
  }
  set first [expr {$lower_net eq "VPWR" ? "POWER" : "GROUND"}]
  add_pdn_stripe -grid core -layer met5 -width $strap_width \
    -spacing [expr {$upper_center - $lower_center - $strap_width}] -starts_with $first \
    -offset [expr {$lower_center - $core_bottom}] -pitch 27.6 -number_of_straps 1 \
    -extend_to_boundary
  lappend face_centers $lower_center $upper_center
}

# Regular met5 straps
# VPWR and VGND alternate every 27.6 um. A strap that would come within
# 6.9 um of a face strap is left out, as pdngen would drop it or the face.
set strap_pitch 27.6
set strap_count [llength $face_centers]
set index 0
for {set center [expr {$core_bottom + 13.8}]} {$center < $core_top - 2} \
    {set center [expr {$center + $strap_pitch}]} {
  set net [lindex {VPWR VGND} [expr {$index % 2}]]
  incr index
  set clear 1
  foreach face_center $face_centers {
    if {abs($face_center - $center) < 6.9} {
      set clear 0
    }
  }
  if {$clear} {
    add_pdn_stripe -grid core -layer met5 -width $strap_width -nets $net \
      -offset [expr {$center - $core_bottom}] -pitch $strap_pitch \
      -number_of_straps 1 -extend_to_boundary
    incr strap_count
  }
}

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Macro connections
# The core met4 straps stop at the macro halos, and each macro's stripes
# reach the face straps through via4 only.
define_pdn_grid -name sram -macro -cells $sram_name -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Full-width met5 straps, counted because pdngen drops a crowded one silently
set die [$block getDieArea]
set met5 [[ord::get_db_tech] findLayer met5]
set full_straps 0
foreach net_name {VPWR VGND} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $met5 && [$box getDX] == [$die dx]} {
        incr full_straps
      }
    }
  }
}
if {$full_straps != $strap_count} {
  error "pdn: $full_straps met5 straps span the die, $strap_count were asked for"
}

# Supply pins
# Every met5 strap ends in a pin on the west and east die edges. These are the
# grid's feed points, as the chip grid joins the block there.
set pin_length [expr {round(2.0 * $dbu)}]
set supply_feeds {}
foreach net_name {VPWR VGND} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set points {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $met5} {
        continue
      }
      set ends {}
      if {[$box xMin] == [$die xMin]} {
        lappend ends [list [$box xMin] [expr {[$box xMin] + $pin_length}]]
      }
      if {[$box xMax] == [$die xMax]} {
        lappend ends [list [expr {[$box xMax] - $pin_length}] [$box xMax]]
      }
      foreach end $ends {
        lassign $end left right
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $met5 $left [$box yMin] $right [$box yMax]
        $bpin setPlacementStatus FIRM
        lappend points [format "%.2f %.2f" [expr {($left + $right) / 2.0 / $dbu}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      }
    }
  }
  dict set supply_feeds $net_name $points
}
