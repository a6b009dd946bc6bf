# ECO stage, extraction of the routed database at the three corners, in a
# session of its own so that the ordered wires that extraction leaves in the
# session's database are never written back (see flow/vfe/eco.tcl). It runs
# once, before the first round (flow/vfe/eco.sh).

source flow/vfe/config.tcl
source flow/common/reports.tcl

set stage_dir $::env(VFE_BUILD)/eco
file mkdir $stage_dir
set_thread_count $threads

read_db $::env(VFE_ECO_INPUT)
source flow/common/setup.tcl
extract_corners $stage_dir
