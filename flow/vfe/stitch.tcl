source flow/vfe/config.tcl

set stage_dir $::env(VFE_BUILD)/stitch
set reports $stage_dir/reports
file mkdir $reports
set_thread_count $threads

read_db $::env(VFE_BUILD)/place/vfe.odb
source flow/common/setup.tcl

source flow/vfe/scan_chains.tcl

# Legal places for the scan port buffers
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
detailed_placement
check_placement -verbose -report_file_name $reports/check_placement.rpt

write_db $stage_dir/vfe.odb
