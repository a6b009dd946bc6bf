yosys -import

source flow/vfe/config.tcl
source flow/common/setup.tcl

set synth_dir $::env(VFE_BUILD)/synth
set reports $synth_dir/reports
file mkdir $reports

set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# Libraries as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $slow_lib
read_liberty -overwrite -setattr liberty_cell -lib $sram_lib

# RTL in the order of design.json
read_slang --top $design_name --keep-hierarchy --compat=vcs --ignore-assertions \
  {*}$::env(VFE_RTL_FILES)

# Declaration initializers arrive as init attributes, which no library flop
# can hold, so they are dropped.
setattr -unset init
hierarchy -check -top $design_name

# Generic synthesis, one module at a time
# Mapping each unit on its own keeps equal registers of different lanes and
# banks apart, which flat synthesis would merge into one flop for the die.
synth -top $design_name -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Register names
# Each flop is named after the bit it drives before mapping, so scan stitching
# and later patches can find registers by their RTL name.
splitnets
renames -wire -suffix _reg t:\$_*DFF* t:\$_DLATCH*
opt -purge

# Sequential mapping
techmap -map $platform_dir/cells_latch_hd.v
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt
setundef -zero

# Combinational mapping at the slow corner
# Adders go to ABC rather than to the platform's full-adder map, and ABC runs
# the platform's area script, which in fact maps for delay. Together with
# -noabc above this gives faster arithmetic for more cells.
set constraints_file $synth_dir/abc.constr
set constraints [open $constraints_file w]
puts $constraints "set_driving_cell $abc_driver_cell"
puts $constraints "set_load $abc_load_ff"
close $constraints

abc -script $abc_script -liberty $slow_lib {*}$dont_use_args \
  -constr $constraints_file -D $clock_period_ps
splitnets
opt_clean -purge

# Cell names
# Every mapped cell takes a public name here, while the hierarchy still
# stands, so that flattening prefixes it with its instance path. Placement can
# then find the cells of a unit by name, where write_verilog would otherwise
# number them anonymously.
yosys rename -enumerate -pattern _%_ t:*

# Cells per unit
proc count_cells {selection} {
  set text [tee -q -s result.string select -count $selection]
  return [lindex $text 0]
}

set modules {}
foreach module [split [string trim [tee -q -s result.string select -list-mod =*]]] {
  if {$module ne $design_name && ![rtlil::has_attr -mod $module blackbox]} {
    lappend modules $module
  }
}
lappend modules $design_name

foreach module $modules {
  set flops($module) [count_cells "$module/t:sky130_fd_sc_hd__*df*"]
  set logic($module) [expr {[count_cells "$module/t:sky130_fd_sc_hd__*"] - $flops($module)}]
  set macros($module) [count_cells "$module/t:$sram_name"]
  set instances($module) 0
}
set instances($design_name) 1

# Totals below each module and instance counts from the top down
proc subtotal {module} {
  global modules flops logic macros
  set totals [list $logic($module) $flops($module) $macros($module)]
  foreach child $modules {
    set count [count_cells "$module/t:$child"]
    if {$count > 0} {
      set below [subtotal $child]
      foreach index {0 1 2} {
        lset totals $index [expr {[lindex $totals $index] + $count * [lindex $below $index]}]
      }
    }
  }
  return $totals
}

proc add_instances {module multiplier} {
  global modules instances
  foreach child $modules {
    set count [count_cells "$module/t:$child"]
    if {$count > 0} {
      incr instances($child) [expr {$count * $multiplier}]
      add_instances $child [expr {$count * $multiplier}]
    }
  }
}
add_instances $design_name 1

# Elaboration gives each instance a module of its own (vfe_lane$vfe.u_correlator...),
# so the rows are summed by the RTL module name before the dollar sign.
set units {}
foreach module $modules {
  set unit [lindex [split $module \$] 0]
  lassign [subtotal $module] module_logic module_flops module_macros
  if {[lsearch -exact $units $unit] < 0} {
    lappend units $unit
    set unit_count($unit) 0
    set unit_logic($unit) 0
    set unit_flops($unit) 0
    set unit_macros($unit) 0
  }
  set count $instances($module)
  incr unit_count($unit) $count
  incr unit_logic($unit) [expr {$count * $module_logic}]
  incr unit_flops($unit) [expr {$count * $module_flops}]
  incr unit_macros($unit) [expr {$count * $module_macros}]
}

set report [open $reports/cells_per_unit.txt w]
puts $report [format "%-20s %9s %10s %10s %10s %10s %7s" \
  unit instances "logic" "flops" "logic each" "flops each" macros]
foreach unit [lsort $units] {
  set count $unit_count($unit)
  puts $report [format "%-20s %9d %10d %10d %10d %10d %7d" $unit $count \
    $unit_logic($unit) $unit_flops($unit) [expr {$unit_logic($unit) / $count}] \
    [expr {$unit_flops($unit) / $count}] $unit_macros($unit)]
}
puts $report "\nEach row counts the cells of every instance of the unit, modules below it included."
puts $report "Logic cells exclude flip-flops, the tie cells and the port buffers added later."
close $report

# Flat netlist
flatten
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$port_buffer

tee -q -o $reports/check.txt check -assert -mapped
tee -q -o $reports/stat.txt stat -liberty $slow_lib -liberty $sram_lib

write_verilog -noattr -noexpr -nohex -nodec $synth_dir/vfe.v
