source flow/common/procs.tcl
source flow/kpd_bank/config.tcl

open_stage 4_place 1 $repair_corners
set block [ord::get_db_block]

# The estimate takes clock wires as M5, where the tree's trunks run. The
# set-up's average over M4 to M6 made the tree's own delay look longer.
set_wire_rc -clock -layer M5

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

proc arrival_midpoint {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising arrival at $pin: $text"
  }
  return [expr {($early + $late) / 2}]
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each way macro's clock pins hang behind their own gates in the RAM
# wrapper, which the tree balances with the registers' leaf gates.
set macro_offsets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    if {![behind_gate [$inst findITerm $pin]]} {
      error "[$inst getName]/$pin is not driven by its clock gate"
    }
    set offset [expr {[arrival_midpoint [$inst getName]/$pin ss] - [mean_clock_arrival $clock_port ss]}]
    puts [format "%s/%s %+.1f ps from the mean" [$inst getName] $pin $offset]
    lappend macro_offsets $offset
  }
}
if {[llength $macro_offsets] != 8} {
  error "expected the read and write clock pins of four way macros, found [llength $macro_offsets]"
}

set root [[$block findBTerm $clock_port] getNet]

# An input that drives logic gets a buffer at its pin, as sign-off asks of
# every port that switches. Placement repair had left six such inputs.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq $root} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength [lsearch -all -inline -regexp -not $loads {^(BUF|INV)}]] == 0} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list [microns $x] [expr {[microns $y] + 1.0}]] \
    -buffer_name ${name}_port -net_name ${name}_port
  set_dont_touch [[[lindex [$net getITerms] 0] getInst] getName]
  incr port_buffers
}
puts "$port_buffers inputs buffered at their pins"

# A chain's last flop is wherever the stitch by location ends, and its pin
# wire at the top runs on to the die edge. At the partition's 400 ps budget a
# BUFx3 beside that flop drove the whole wire to the pin at 120 ps of slew,
# which left the top's path under its clock-tree margin. Each scan output
# gets a strong buffer of its own beside the driver of its pin wire, kept from
# repair, which takes out buffers where the partition's own slack is large.
set scan_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set wire [$bterm getNet]
  set driver [$wire getFirstOutput]
  for {set source $driver} {$source ne "NULL" && [regexp {^(BUF|INV)} [[[$source getInst] getMaster] getName]]} {} {
    set source [[[[$source getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$source eq "NULL" || ![is_scan_flop [[[$source getInst] getMaster] getName]]} {
    error "[$bterm getName] is not driven by a scan flop through buffers"
  }
  lassign [[$driver getInst] getLocation] x y
  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  insert_buffer -buffer_cell $scan_out_buffer -net [$wire getName] -location [list [microns $x] [microns $y]] \
    -buffer_name ${name}_drive -net_name ${name}_drive
  set_dont_touch [[[[$bterm getNet] getFirstOutput] getInst] getName]
  incr scan_buffers
}
puts "$scan_buffers scan outputs driven from beside their last flops"

# scan_en is held by case analysis in both modes, so repair leaves its tree
# alone, while sign-off still holds it to the slew limit. The case analysis
# is lifted for one repair of slew and load.
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin

# Port budgets follow the tree: the constraints are read again so that
# at_mean_arrival takes the mean arrival of the built tree.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_checks -path_delay min -group_path_count 30 -format full_clock_expanded -digits 1 > $build_dir/5_cts_hold_before.rpt

# repair at the slow and the fast corner
repair_timing -setup -setup_margin $setup_margin_cts -skip_vt_swap
repair_timing -hold -hold_margin $hold_margin_cts -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement
global_connect
check_supplies

estimate_parasitics -placement
report_stage 5_cts $setup_margin_cts
save_stage 5_cts
check_constraints $build_dir/5_cts_constraints.rpt
