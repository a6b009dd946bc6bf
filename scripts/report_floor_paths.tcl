# Setup at ss of the final revision's energy-floor paths, on extracted parasitics

proc fail {text} {
  puts "report_floor_paths: FAIL $text"
  exit 1
}

# Settings
set root [file dirname [file dirname [file normalize [info script]]]]
foreach name {PDK_ROOT FLOW_HOME VFE_ODB VFE_SPEF} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![info exists ::env(VFE_KIT)]} {
  set ::env(VFE_KIT) $root/build/kit
}
set odb_file $::env(VFE_ODB)
set spef_file $::env(VFE_SPEF)
set sdc_file $root/constraints/vfe.sdc
foreach file [list $odb_file $spef_file $sdc_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Database, slow corner only, functional mode
if {[catch {read_db $odb_file} message]} {
  fail "read_db $odb_file: $message"
}
set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(VFE_KIT)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set MODE func
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail "read_sdc $sdc_file: $message"
}
if {[catch {read_spef $spef_file} message]} {
  fail "read_spef $spef_file: $message"
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "cannot read the parasitic annotation report"
}
puts "database $odb_file, extracted ([file tail $spef_file]), $unannotated drivers without parasitics"

# Path groups
# The floor register is sampled into the sequencer at a start, each pair's
# energy record is compared with it and counted into the half's use flags,
# count and Ek_used, and the use and first flags go with every drain word
# into the ensemble's accumulate and write control.
set groups {
  "floor register to the sequencer"
    {-from u_regs.energy_floor*_reg -to u_sequencer.gate_floor*_reg}
  "floor and pair records to use flags, count and Ek_used"
    {-to {u_sequencer.half_use* u_sequencer.half_count* u_sequencer.half_energy*}}
  "use and first flags into the ensemble"
    {-from {u_correlator.drain_use_reg u_correlator.drain_first_reg}}
}

proc endpoint_objects {arguments} {
  set result {}
  foreach {option pattern} $arguments {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
      fail "no cell matches $pattern"
    }
    lappend result $option $cells
  }
  return $result
}

set design_slack [sta::worst_slack -max]
puts [format "design setup WNS at ss: %.3f ns" $design_slack]
foreach {name arguments} $groups {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}[endpoint_objects $arguments]]
  if {[llength $paths] == 0} {
    fail "no constrained path in group '$name'"
  }
  set slack [[lindex $paths 0] slack]
  if {![string is double -strict $slack]} {
    fail "no slack read in group '$name'"
  }
  puts [format "%-56s worst setup slack at ss %.3f ns" $name [expr {$slack * 1e9}]]
  report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} \
    -digits 3 {*}[endpoint_objects $arguments]
}
