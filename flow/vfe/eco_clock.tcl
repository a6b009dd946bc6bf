# ECO stage, one round: clock nets over a slew limit, at one corner
# (flow/vfe/eco.sh runs it before each round's repair, VFE_ECO_INPUT names
# the round's database, VFE_ECO_ROUND its number, VFE_ECO_CLOCK_CORNER the
# corner: typical or slow)
#
# Sign-off holds every register's clock pin to 150 ps of slew at tt. The
# repair sessions load the slow and fast corners only, so the typical session
# reads the typical Liberty and the typical SPEF of the round's database and
# lists each clock pin over the limit with its net, in
# round_N/clock_slew.txt, for eco.tcl to split that net between its driver
# and a twin of it.
#
# Every pin is also held to the design's transition limit, 0.5 ns
# (constraints), at ss. The ECO's repair leaves clock nets alone, and in run
# 48's third round sign-off found 9 clock pins at 0.500 to 0.503 ns, all on
# quad B's tap root net (a clkbuf_16 with eight loads over 1,031 um). The
# slow session lists every pin of a clock net over the limit less 10 ps, in
# round_N/clock_slew_slow.txt, for the same split.

source flow/vfe/config.tcl

set stage_dir $::env(VFE_BUILD)/eco
set round $::env(VFE_ECO_ROUND)
set round_dir $stage_dir/round_$round
file mkdir $round_dir
set corner $::env(VFE_ECO_CLOCK_CORNER)
switch -- $corner {
  typical {
    set out_file $round_dir/clock_slew.txt
    set liberty sky130_fd_sc_hd__tt_025C_1v80.lib
    set clock_pin_slew_limit 0.150
  }
  slow {
    set out_file $round_dir/clock_slew_slow.txt
    set liberty sky130_fd_sc_hd__ss_100C_1v60.lib
    set clock_pin_slew_limit 0.490
  }
  default {
    error "eco_clock: corner $corner is neither typical nor slow"
  }
}
file delete -force $out_file
set_thread_count $threads

set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
set sram_name sky130_sram_2kbyte_1rw1r_32x512_8
read_db $::env(VFE_ECO_INPUT)
read_liberty $pdk_ref/sky130_fd_sc_hd/lib/$liberty
read_liberty $::env(VFE_KIT)/${sram_name}_TT_1p8V_25C.lib
set spef $stage_dir/vfe_$corner.spef
if {![file exists $spef]} {
  error "eco_clock: $spef missing"
}
read_spef $spef
set ::MODE func
set ::clock_tree_built 1
read_sdc $::env(VFE_SDC)

if {$corner eq "typical"} {
  set pins [all_registers -clock_pins]
} else {
  # Every pin of the clock network's nets: drivers, buffer inputs, gates,
  # register and macro clock pins
  set pins {}
  foreach db_net [sta::find_all_clk_nets] {
    set net [get_nets -quiet [$db_net getName]]
    if {$net eq ""} {
      error "eco_clock: clock net [$db_net getName] not found by the timer"
    }
    lappend pins {*}[get_pins -of_objects $net]
  }
}
if {[llength $pins] == 0} {
  error "eco_clock: no clock pins found at $corner"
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
puts "eco_clock: round $round: [llength $over] of [llength $pins] clock pins over $clock_pin_slew_limit ns at $corner"
