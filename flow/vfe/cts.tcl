source flow/vfe/config.tcl
source flow/common/reports.tcl
source flow/common/sram_clocks.tcl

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
# The trunk is built from the root buffer's cell, which took the mean
# insertion delay at ss from 4.29 to 3.93 ns on run 18's placement, at the
# same skew.
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -tree_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load
report_cts -out_file $reports/cts.txt

# Macro clocks on the register tree
# Each macro's read-data capture registers move onto one leaf net, the one
# that already clocks most of them, and clk0 hangs on that net behind one clock
# buffer, so that the capture clock always arrives before the macro starts its
# next cycle and ends the read data's validity. The registers that launch the
# macro's address, control and write data share clk0's net, so that their
# data cannot change before the macro's own edge. A launch register that
# feeds several macros goes with the nearest one, since the others are reached
# over a long wire.
set micron [$block getDbUnitsPerMicron]
set leaf_report [open $reports/macro_clocks.txt w]

set macro_tap_buffer sky130_fd_sc_hd__clkbuf_8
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

proc capture_registers {macro} {
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![string match dout0* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads [[$iterm getNet] getITerms]
    foreach load $loads {
      set inst [$load getInst]
      if {$inst eq $macro || ![$load isInputSignal]} {
        continue
      }
      # Repair may have put one buffer between the pin and its register.
      if {[regexp {__buf_} [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          foreach next [[$output getNet] getITerms] {
            if {[$next isInputSignal]} {
              lappend loads $next
            }
          }
        }
        continue
      }
      if {[$inst findITerm CLK] ne "NULL" && [lsearch -exact $registers $inst] < 0} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

proc remove_unloaded_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return
    }
    set next [$input getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $sram_name} {
    continue
  }
  set registers [capture_registers $macro]
  if {[llength $registers] == 0} {
    error "cts: no capture register found for [$macro getName]"
  }
  set leaves [dict create]
  foreach register $registers {
    dict incr leaves [[[$register findITerm CLK] getNet] getName]
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  set leaf_net [$block findNet $leaf]
  set moved 0
  foreach register $registers {
    set clock_input [$register findITerm CLK]
    set old_leaf [$clock_input getNet]
    if {$old_leaf ne $leaf_net} {
      $clock_input disconnect
      $clock_input connect $leaf_net
      remove_unloaded_buffers $old_leaf
      incr moved
    }
  }

  # The leaf now runs the length of the macro face with the captures on it,
  # which a leaf buffer of the tree drove with a slew of 702 ps at tt
  # (run 15), so its driver becomes the root buffer's cell.
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] swapMaster [[ord::get_db] findMaster $clock_root_buffer]
    }
  }

  set clock_pin [$macro findITerm clk0]
  set tap_net [odb::dbNet_create $block "[$macro getName]_clk0"]
  $tap_net setSigType CLOCK
  $clock_pin connect $tap_net
  set pin [$clock_pin getBBox]
  set x_sum [$pin xMin]
  set y_sum [$pin yMin]
  set launches 0
  dict for {register owner} $launch_macro {
    if {[lindex $owner 0] ne $macro} {
      continue
    }
    set clock_input [$register findITerm CLK]
    set old_leaf [$clock_input getNet]
    $clock_input disconnect
    $clock_input connect $tap_net
    remove_unloaded_buffers $old_leaf
    lassign [$register getLocation] x y
    incr x_sum $x
    incr y_sum $y
    incr launches
  }
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $macro_tap_buffer] \
    "[$macro getName]_clk0_buffer"]
  [$tap findITerm A] connect $leaf_net
  [$tap findITerm X] connect $tap_net
  $tap setLocation [expr {$x_sum / ($launches + 1)}] [expr {$y_sum / ($launches + 1)}]
  $tap setPlacementStatus PLACED
  puts $leaf_report [format "%-56s %-40s %2d registers, %2d moved from %d other leaves, %2d launch registers" \
    [$macro getName] $leaf [llength $registers] $moved [expr {[dict size $leaves] - 1}] $launches]
}
close $leaf_report

# Propagated clocks from here on
set ::clock_tree_built 1
read_sdc $::env(VFE_SDC)
estimate_parasitics -placement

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
