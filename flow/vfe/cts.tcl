source flow/vfe/config.tcl
source flow/common/reports.tcl
source flow/common/sram_clocks.tcl
source flow/vfe/clock_taps.tcl

set stage_dir $::env(VFE_BUILD)/cts
set reports $stage_dir/reports
file mkdir $reports
set_thread_count $threads

read_db $::env(VFE_BUILD)/stitch/vfe.odb
source flow/common/setup.tcl

# Constraints in the flow's own mode, which leaves scan_en and test_mode free
unset -nocomplain MODE
read_sdc $::env(VFE_SDC)
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Clock trees
# The SRAM clock pins are taken off the tree builder, which otherwise builds
# a macro tree beside the register tree and lengthens the register tree with
# delay buffers to match it. The pins go back onto register leaves below.
# This took the slow-corner skew on run 11's placement from 2.39 to 1.71 ns.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_name} {
    [$inst findITerm clk0] disconnect
  }
}
repair_clock_inverters

# Clock trunk
# The trunk runs up the spine from the clock pin to the middle of the address
# channels and along them to the mouths of quad A's data channel, the spine
# and quad B's data channel, the only room the macros leave for it. Each mouth
# drives a tap for the ungated registers of its region and the clock gates
# that stand there. The tree builder then builds a tree below each tap and
# each gate, and the taps are balanced against each other further down.
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set macros {}
set quad_a {}
set quad_b {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros $box
    if {[$box xMax] < $core_middle} {
      lappend quad_a $box
    } else {
      lappend quad_b $box
    }
  }
}

# Channels between the macro columns and rows
lassign [channel_between $quad_a xMin xMax] quad_a_west quad_a_east
lassign [channel_between $quad_b xMin xMax] quad_b_west quad_b_east
lassign [channel_between $macros yMin yMax] channel_south channel_north
set quad_a_mouth [expr {($quad_a_west + $quad_a_east) / 2}]
set quad_b_mouth [expr {($quad_b_west + $quad_b_east) / 2}]
set spine_west [tcl::mathfunc::max {*}[lmap box $quad_a {$box xMax}]]
set spine_east [tcl::mathfunc::min {*}[lmap box $quad_b {$box xMin}]]
set spine_mouth [expr {($spine_west + $spine_east) / 2}]
set channel_y [expr {($channel_south + $channel_north) / 2}]

# The riser and each arm are one hop of up to 770 um, which a clkbuf_16
# drives with a slew well inside the limit. Each arm starts at the centre, so
# the centre drives only the three arm buffers, and the spine's arm is as many
# stages deep as the others.
set clock_net [[$block findBTerm clk_core] getNet]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_net [trunk_buffer clock_trunk_root $clock_net [list [$port_box xMin] [expr {[$core yMin] + 10 * $micron}]]]
set centre_point [list $spine_mouth $channel_y]
set centre_net [trunk_buffer clock_trunk_centre $root_net $centre_point]
set mouths [dict create]
set taps [dict create]
foreach {region x} [list quad_a $quad_a_mouth spine $spine_mouth quad_b $quad_b_mouth] {
  set arm_net [trunk_buffer clock_arm_$region $centre_net $centre_point]
  dict set mouths $region [trunk_buffer clock_mouth_$region $arm_net [list $x $channel_y]]
  dict set taps $region [trunk_buffer clock_tap_$region [dict get $mouths $region] [list $x $channel_y]]
}

# Sinks onto the taps by region, clock gates straight onto the mouths
set gated_nets {}
foreach sink [$clock_net getITerms] {
  if {![$sink isInputSignal]} {
    continue
  }
  set inst [$sink getInst]
  if {[string match clock_trunk_* [$inst getName]]} {
    continue
  }
  set x [lindex [$inst getLocation] 0]
  set region [expr {$x < $spine_west ? "quad_a" : ($x < $spine_east ? "spine" : "quad_b")}]
  $sink disconnect
  if {[$inst findITerm GCLK] ne "NULL"} {
    $sink connect [dict get $mouths $region]
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  } else {
    $sink connect [dict get $taps $region]
  }
}

# Trees below the taps, the gates and hclk
set tree_nets [concat [dict values $taps] $gated_nets [[$block findBTerm hclk] getNet]]
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] \
  -root_buf $clock_root_buffer -tree_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load
report_cts -out_file $reports/cts.txt

# Registers on branch nets
# The tree builder leaves a few registers on a branch net beside its buffers,
# a level early (three normalizer registers, 0.3 ns before the rest). Each
# moves onto the nearest leaf that the same net drives.
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set leaves {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm X] eq "NULL"} {
      lappend registers $iterm
    } elseif {[is_leaf $inst]} {
      lappend leaves $inst
    }
  }
  if {[llength $leaves] == 0} {
    continue
  }
  foreach register $registers {
    set leaf [nearest [[$register getInst] getLocation] $leaves]
    $register disconnect
    $register connect [[$leaf findITerm X] getNet]
  }
}

# Macro clocks on the register tree
# Each macro's read-data capture registers get leaves of their own, and clk0
# hangs on one of them behind one clock buffer, so that the capture clock
# always arrives before the macro starts its next cycle and ends the read
# data's validity. The registers that launch the macro's address, control and
# write data hang behind the same capture leaves at the same depth as clk0, so
# that their data cannot change before the macro's own edge. A launch register
# that feeds several macros goes with the nearest one, since the others are
# reached over a long wire.
set macro_leaf_buffer sky130_fd_sc_hd__clkbuf_16
set macro_pin_buffer sky130_fd_sc_hd__clkbuf_4
set launch_macro [dict create]
foreach macro [get_cells -filter "ref_name == $sram_name" *] {
  set clock_box [[[sta::sta_to_db_inst $macro] findITerm clk0] getBBox]
  foreach clock_input [sram_launch_registers $macro] {
    set register [sta::sta_to_db_inst [$clock_input instance]]
    lassign [$register getLocation] x y
    set distance [expr {abs($x - [$clock_box xMin]) + abs($y - [$clock_box yMin])}]
    if {![dict exists $launch_macro $register]
        || $distance < [lindex [dict get $launch_macro $register] 1]} {
      dict set launch_macro $register [list [sta::sta_to_db_inst $macro] $distance]
    }
  }
}

set leaf_report [open $reports/macro_clocks.txt w]
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $sram_name} {
    continue
  }
  set registers [capture_registers $macro]
  if {[llength $registers] == 0} {
    error "cts: no capture register found for [$macro getName]"
  }

  # The capture leaves hang one level above the leaf that clocks most of the
  # captures, so that clk0 and the launch registers, one buffer further down,
  # arrive with the other leaves. The captures run the length of the macro
  # face, so they are split in two leaves along it; one leaf for all of them
  # had a clock slew of 200 ps at tt.
  set leaves [dict create]
  foreach register $registers {
    dict incr leaves [[[$register findITerm CLK] getNet] getName]
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  set leaf_driver [[[$block findNet $leaf] getFirstOutput] getInst]
  set parent_net [[$leaf_driver findITerm A] getNet]
  set parent_input [[[$parent_net getFirstOutput] getInst] findITerm A]
  if {$parent_input ne "NULL"} {
    set parent_net [$parent_input getNet]
  }
  set axis [expr {[[$macro getBBox] getDY] > [[$macro getBBox] getDX] ? 1 : 0}]
  set registers [lmap pair [lsort -integer -index 0 [lmap register $registers {
    list [lindex [$register getLocation] $axis] $register}]] {lindex $pair 1}]
  set half [expr {[llength $registers] / 2}]
  set capture_leaves {}
  foreach group [list [lrange $registers 0 $half-1] [lrange $registers $half end]] {
    lappend capture_leaves [clock_buffer $macro_leaf_buffer "[$macro getName]_capture_[llength $capture_leaves]" \
      $parent_net [centre $group] [lmap register $group {$register findITerm CLK}]]
  }

  # clk0 has a tap of its own, and the launch registers a tap beside it or
  # one among the capture registers, whichever is nearer, each behind the
  # nearest capture leaf. With clk0 on the launch registers' tap its clock
  # slew was 168 ps at tt.
  set clock_pin [$macro findITerm clk0]
  set pin [$clock_pin getBBox]
  set anchors [dict create \
    clk0 [list [$pin xMin] [$pin yMin]] \
    address [list [$pin xMin] [$pin yMin]] \
    data [centre $registers]]
  set tap_loads [dict create clk0 [list $clock_pin] address {} data {}]
  dict for {register owner} $launch_macro {
    if {[lindex $owner 0] ne $macro} {
      continue
    }
    lassign [$register getLocation] x y
    set nearest_anchor ""
    foreach name {address data} {
      lassign [dict get $anchors $name] anchor_x anchor_y
      set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
      if {$nearest_anchor eq "" || $distance < $nearest_distance} {
        set nearest_anchor $name
        set nearest_distance $distance
      }
    }
    dict lappend tap_loads $nearest_anchor [$register findITerm CLK]
  }
  dict for {name loads} $tap_loads {
    if {[llength $loads] > 0} {
      set master [expr {$name eq "clk0" ? $macro_pin_buffer : $macro_leaf_buffer}]
      set location [dict get $anchors $name]
      set capture_leaf [nearest $location $capture_leaves]
      clock_buffer $master "[$macro getName]_$name" [[$capture_leaf findITerm X] getNet] $location $loads
    }
  }
  puts $leaf_report [format "%-56s %-40s %2d capture registers, launch registers %2d at clk0 and %2d at the data face" \
    [$macro getName] [$parent_net getName] [llength $registers] \
    [llength [dict get $tap_loads address]] [llength [dict get $tap_loads data]]]
}
close $leaf_report

# Propagated clocks from here on
set ::clock_tree_built 1
read_sdc $::env(VFE_SDC)
estimate_parasitics -placement

# Balance of the taps
# The tree builder balances no tap or gate against another, so each one whose
# mean arrival at ss is early gets delay buffers between its mouth and itself.
# A round adds what its deficit asks for at an assumed 0.3 ns a buffer, and
# the next round measures again.
set delay_buffer sky130_fd_sc_hd__clkbuf_4
set delay_step 0.3
set mouth_nets [lmap net [dict values $mouths] {$net getName}]
set delays 0
for {set round 0} {$round < 3} {incr round} {
  set arrivals [branch_arrivals slow $mouth_nets]
  set target [tcl::mathfunc::max {*}[lmap values [dict values $arrivals] {mean $values}]]
  set added 0
  dict for {branch values} $arrivals {
    set count [expr {round(($target - [mean $values]) / $delay_step)}]
    if {$count < 1} {
      continue
    }
    for {set i 0} {$i < $count} {incr i} {
      clock_buffer $delay_buffer clock_delay_$delays [$branch getNet] \
        [[$branch getInst] getLocation] [list $branch]
      incr delays
    }
    incr added $count
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}

set tap_report [open $reports/clock_taps.txt w]
puts $tap_report [format "%-40s %6s %9s %9s" branch sinks "ss (ns)" "ff (ns)"]
set fast_arrivals [branch_arrivals fast $mouth_nets]
dict for {branch values} [branch_arrivals slow $mouth_nets] {
  set name [[$branch getInst] getName]
  puts $tap_report [format "%-40s %6d %9.3f %9.3f" $name [llength $values] [mean $values] \
    [mean [dict get $fast_arrivals $branch]]]
}
puts $tap_report "$delays delay buffers"
close $tap_report

set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
detailed_placement
estimate_parasitics -placement
report_timing_corners $reports
file rename -force $reports/slack.txt $reports/slack_before_repair.txt
report_sram_clocks $reports/sram_clocks_before_repair.txt

# Timing repair at both corners
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin \
  -max_buffer_percent 20 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/check_placement.rpt
estimate_parasitics -placement
write_db $stage_dir/vfe.odb

# Reports
report_timing_corners $reports
report_sram_clocks $reports/sram_clocks.txt
report_utilization $reports/utilization.txt
report_clock_skew -setup > $reports/skew_setup.txt
report_clock_skew -hold > $reports/skew_hold.txt
report_clock_min_period > $reports/min_period.txt
save_image -width 2000 $reports/cts.png
