source flow/common/procs.tcl
source flow/$::env(FLOW_LEVEL)/config.tcl

read_physical
read_libraries TT
read_db $build_dir/4_place.odb
read_sdc $::env(FLOW_SDC)
read_setup
read_layers
estimate_parasitics -placement
report_power > $build_dir/ir_power.rpt

# macros at the power that the budget gives them
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}

# fed only at the stack points, through pads of the M9 strap width
set sources [dict create VDD {} VSS {}]
set points [open $build_dir/stack_points.txt]
foreach line [split [read $points] "\n"] {
  if {[llength $line] == 3} {
    lassign $line net x y
    dict lappend sources $net "$x, $y, 1.6, [expr {$net eq "VDD" ? $typical_supply : 0.0}]"
  } elseif {[string trim $line] ne ""} {
    error "stack_points.txt: cannot read '$line'"
  }
}
close $points

set figures [dict create]
foreach net {VDD VSS} {
  if {[dict get $sources $net] eq ""} {
    error "no stack points for $net"
  }
  set file [open $build_dir/$net.vsrc w]
  puts $file [join [dict get $sources $net] "\n"]
  close $file
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $typical_supply : 0.0}]
  analyze_power_grid -net $net -vsrc $build_dir/$net.vsrc -voltage_file $build_dir/$net.voltage.csv

  set worst 0.0
  set file [open $build_dir/$net.voltage.csv]
  gets $file
  while {[gets $file line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $typical_supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
  }
  close $file
  dict set figures ir_[string tolower $net]_pct [format %.2f [expr {100.0 * $worst / $typical_supply}]]
}
write_figures ir $figures
puts "ir: $figures"
