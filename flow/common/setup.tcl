# Libraries, corners and wire parasitics shared by every OpenROAD stage

set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_name sky130_sram_2kbyte_1rw1r_32x512_8

# Run-time copies of the SRAM views, made by the Makefile (kit target)
set kit_dir $::env(VFE_KIT)
set sram_lef $kit_dir/$sram_name.lef
set sram_lib $kit_dir/${sram_name}_TT_1p8V_25C.lib

set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef

set slow_lib $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

# Synthesis sources this file for the paths above and stops here.
if {[info commands define_corners] eq ""} {
  return
}

# Slow and fast corners in one session; the SRAM has a typical view only
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fast $sram_lib

# A stage that starts from a database has its LEF views already, and reading
# them again would clash with the stored masters.
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
}

# Layer parasitics as the platform correlates them
# set_wire_rc needs a linked design, so a stage that links a netlist after
# this file sources setRC.tcl itself once link_design has run.
if {[sta::network_is_linked]} {
  source $platform_dir/setRC.tcl
}
