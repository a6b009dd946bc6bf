# ECO stage, one round: clock pins over the slew limit at the typical corner
# (flow/vfe/eco.sh runs it before each round's repair, VFE_ECO_INPUT names
# the round's database, VFE_ECO_ROUND its number)
#
# Sign-off holds every register's clock pin to 150 ps of slew at tt. The
# repair sessions load the slow and fast corners only, so this session reads
# the typical Liberty and the typical SPEF of the round's database and lists
# each clock pin over the limit with its net, in round_N/clock_slew.txt, for
# eco.tcl to split that net between its driver and a twin of it.

source flow/vfe/config.tcl

set stage_dir $::env(VFE_BUILD)/eco
set round $::env(VFE_ECO_ROUND)
set round_dir $stage_dir/round_$round
file mkdir $round_dir
set out_file $round_dir/clock_slew.txt
file delete -force $out_file
set_thread_count $threads

set clock_pin_slew_limit 0.150

set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
set sram_name sky130_sram_2kbyte_1rw1r_32x512_8
read_db $::env(VFE_ECO_INPUT)
read_liberty $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $::env(VFE_KIT)/${sram_name}_TT_1p8V_25C.lib
set spef $stage_dir/vfe_typical.spef
if {![file exists $spef]} {
  error "eco_clock: $spef missing"
}
read_spef $spef
set ::MODE func
set ::clock_tree_built 1
read_sdc $::env(VFE_SDC)

set pins [all_registers -clock_pins]
if {[llength $pins] == 0} {
  error "eco_clock: no register clock pins found"
}
set over {}
foreach pin $pins {
  set slew [get_property $pin slew_max_rise]
  if {$slew eq "" || ![string is double -strict $slew]} {
    error "eco_clock: no slew read at [get_full_name $pin]"
  }
  set fall [get_property $pin slew_max_fall]
  if {[string is double -strict $fall] && $fall > $slew} {
    set slew $fall
  }
  if {$slew > $clock_pin_slew_limit} {
    set net [get_nets -of_objects $pin]
    lappend over [list [get_full_name $net] [get_full_name $pin] $slew]
  }
}
set file [open $out_file w]
foreach row [lsort -real -decreasing -index 2 $over] {
  puts $file [format "%s %s %.4f" {*}$row]
}
close $file
puts "eco_clock: round $round: [llength $over] of [llength $pins] clock pins over $clock_pin_slew_limit ns at tt"
