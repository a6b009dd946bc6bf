# Scan flip-flops

# Every sky130 flop (dfxtp, dfrtp, edfxtp and the rest) has a twin with the
# same pins plus SCD and SCE, named with a leading s. The instance is rebuilt
# under its own name because swapMaster refuses masters with other pins.
# This runs before the SDC is read, so no constraint points at a removed pin.
# SCD stays open until the chains are stitched by location after placement.
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set swapped [dict create]

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> flop]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster sky130_fd_sc_hd__s$flop]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin for $master_name ([$inst getName])"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable_net
  dict incr swapped $master_name
}

# Every flop must now be a scan flop
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
    incr plain
  }
}

set scan_report [open $reports/scan.txt w]
set total 0
dict for {master_name count} $swapped {
  puts $scan_report [format "%-28s -> %-30s %6d" $master_name \
    [regsub {__} $master_name {__s}] $count]
  incr total $count
}
puts $scan_report [format "%-62s %6d" "flip-flops replaced" $total]
puts $scan_report [format "%-62s %6d" "flip-flops left without scan" $plain]
close $scan_report

if {$plain > 0} {
  error "scan: $plain flip-flops have no scan twin"
}
utl::info FLW 101 "scan: $total flip-flops replaced by scan flip-flops"
