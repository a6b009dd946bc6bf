source flow/vfe/config.tcl

set stage_dir $::env(VFE_BUILD)/stitch
set reports $stage_dir/reports
file mkdir $reports
set_thread_count $threads

read_db $::env(VFE_BUILD)/place/vfe.odb
source flow/common/setup.tcl

source flow/vfe/scan_chains.tcl

# The chain links and the scan port nets are new, and some run far, so their
# slew and capacitance are repaired before the clock tree.
unset -nocomplain MODE
read_sdc $::env(VFE_SDC)
set_dont_use $dont_use_cells
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Legal places for the scan port buffers and the repair buffers
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
detailed_placement
check_placement -verbose -report_file_name $reports/check_placement.rpt

write_db $stage_dir/vfe.odb
