# Register file flip-flops read by the bridge have no asynchronous reset or set
#
# An engine reset that cleared some bits of a register before it reached the
# bridge's handshake flip-flops could let the bridge capture a value that the
# register never held (doc/plan.rst, Clocks, resets and modes). The register
# file is therefore cleared at clock edges only. We trace the fan-in of the
# bridge's read-data flip-flops and fail on any register file flip-flop in it
# that has an asynchronous reset or set pin.
#
# VFE_ODB names a database, or VFE_NETLIST a gate-level netlist (plain or
# gzipped) to link against the slow library.

proc fail {text} {
  puts "check_read_reset: FAIL $text"
  exit 1
}

# Settings
set root [file dirname [file dirname [file normalize [info script]]]]
foreach name {PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![info exists ::env(VFE_KIT)]} {
  set ::env(VFE_KIT) $root/build/kit
}

# Design
if {[info exists ::env(VFE_ODB)]} {
  set source_file $::env(VFE_ODB)
  if {![file readable $source_file]} {
    fail "cannot read $source_file"
  }
  if {[catch {read_db $source_file} message]} {
    fail "read_db $source_file: $message"
  }
  if {[catch {source $root/flow/common/setup.tcl} message]} {
    fail "setup: $message"
  }
} elseif {[info exists ::env(VFE_NETLIST)]} {
  set source_file $::env(VFE_NETLIST)
  if {![file readable $source_file]} {
    fail "cannot read $source_file"
  }
  if {[catch {source $root/flow/common/setup.tcl} message]} {
    fail "setup: $message"
  }
  set netlist $source_file
  if {[file extension $source_file] eq ".gz"} {
    set netlist /tmp/check_read_reset.[pid].v
    if {[catch {exec gunzip -c $source_file > $netlist} message]} {
      fail "gunzip $source_file: $message"
    }
  }
  if {[catch {read_verilog $netlist} message]} {
    fail "read_verilog $netlist: $message"
  }
  if {[catch {link_design vfe} message]} {
    fail "link_design vfe: $message"
  }
} else {
  fail "neither VFE_ODB nor VFE_NETLIST is set"
}
puts "design $source_file"

# Read-data flip-flops of the bridge
set capture_pins {}
foreach cell [get_cells -quiet {u_bridge.read_data*}] {
  set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
  if {[llength $pin] != 1} {
    fail "[get_full_name $cell] has no single D pin"
  }
  lappend capture_pins $pin
}
if {[llength $capture_pins] != 32} {
  fail "found [llength $capture_pins] bridge read-data flip-flops, expected 32"
}

# Register file flip-flops in their fan-in
set register_cells {}
foreach cell [get_fanin -to $capture_pins -flat -only_cells -startpoints_only] {
  if {[string match {u_regs.*} [get_full_name $cell]]} {
    lappend register_cells $cell
  }
}

# Every register the bridge reads must be in the cone, or the trace is wrong
set names [lsort [lmap cell $register_cells {get_full_name $cell}]]
foreach register {enable vector_count tag_error_count last_vector} {
  if {[lsearch -glob $names "u_regs.${register}*"] < 0} {
    fail "no flip-flop of u_regs.$register in the fan-in of the bridge's read data"
  }
}

set asynchronous {}
foreach cell $register_cells {
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in {RESET_B SET_B RESET SET}} {
      lappend asynchronous "[get_full_name $cell] ([get_property $cell ref_name] [get_property $pin lib_pin_name])"
    }
  }
}
puts "[llength $register_cells] register file flip-flops in the fan-in of the bridge's read data"
if {[llength $asynchronous] != 0} {
  foreach line [lrange $asynchronous 0 19] {
    puts "  $line"
  }
  fail "[llength $asynchronous] of them have an asynchronous reset or set"
}
puts "check_read_reset: PASS, none has an asynchronous reset or set"
