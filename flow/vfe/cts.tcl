source flow/vfe/config.tcl
source flow/common/reports.tcl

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
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load
report_cts -out_file $reports/cts.txt

# Macro clocks on the register tree
# The tree builder gives the SRAM clock pins a tree of their own. Each clk0
# moves to the leaf net of its read-data capture registers, behind one clock
# buffer, so that the capture clock always arrives before the macro starts its
# next cycle and ends the read data's validity.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set leaf_report [open $reports/macro_clocks.txt w]
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $sram_name} {
    continue
  }
  set leaves [dict create]
  foreach iterm [$macro getITerms] {
    if {![string match dout0* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set clock_pin [[$load getInst] findITerm CLK]
      if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        dict incr leaves [[$clock_pin getNet] getName]
      }
    }
  }
  if {[dict size $leaves] == 0} {
    error "cts: no capture register found for [$macro getName]"
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  set leaf_net [$block findNet $leaf]

  set clock_pin [$macro findITerm clk0]
  set old_net [$clock_pin getNet]
  $clock_pin disconnect
  set tap_net [odb::dbNet_create $block "[$macro getName]_clk0"]
  $tap_net setSigType CLOCK
  $clock_pin connect $tap_net
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $macro_clock_buffer 0]] \
    "[$macro getName]_clk0_buffer"]
  [$tap findITerm [lindex $macro_clock_buffer 1]] connect $leaf_net
  [$tap findITerm [lindex $macro_clock_buffer 2]] connect $tap_net
  set pin [$clock_pin getBBox]
  $tap setLocation [$pin xMin] [$pin yMin]
  $tap setPlacementStatus PLACED
  puts $leaf_report [format "%-56s %-40s %s" [$macro getName] $leaf [dict size $leaves]]

  # Macro-tree buffers left without a load go
  set net $old_net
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
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set next [$input getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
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
report_utilization $reports/utilization.txt
report_clock_skew -setup > $reports/skew_setup.txt
report_clock_skew -hold > $reports/skew_hold.txt
report_clock_min_period > $reports/min_period.txt
save_image -width 2000 $reports/cts.png
