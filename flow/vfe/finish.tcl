source flow/vfe/config.tcl
source flow/common/reports.tcl

set stage_dir $::env(VFE_BUILD)/final
set reports $stage_dir/reports
file mkdir $reports
set_thread_count $threads

read_db $::env(VFE_BUILD)/eco/vfe.odb
source flow/common/setup.tcl

unset -nocomplain MODE
set ::clock_tree_built 1
read_sdc $::env(VFE_SDC)

# Supply pins of the cells added after the floorplan
# Repair, the clock trees and filler placement add cells whose supply pins
# global_connect has not seen yet.
global_connect

# Views for sign-off, the scan simulation and the GDS
# The database and DEF are written before extraction, which drops the
# wires' patches.
write_db $stage_dir/vfe.odb
write_def $stage_dir/vfe.def
write_verilog $stage_dir/vfe.v
write_verilog -include_pwr_gnd $stage_dir/vfe_power.v

# Extraction at the three corners
extract_corners $stage_dir
file copy -force $stage_dir/vfe_slow.spef $stage_dir/vfe.spef

# Reports on extracted parasitics
report_timing_corners $reports
report_utilization $reports/utilization.txt
report_clock_skew -setup > $reports/skew_setup.txt
report_clock_skew -hold > $reports/skew_hold.txt
check_antennas -report_file $reports/antennas.rpt
save_image -width 2000 $reports/final.png
