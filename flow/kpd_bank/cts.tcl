source flow/common/procs.tcl
source flow/kpd_bank/config.tcl

open_stage 4_place 1 $repair_corners
set block [ord::get_db_block]

# The estimate takes clock wires as M5, where the tree's trunks run. The
# set-up's average over M4 to M6 made the tree's own delay look longer.
set_wire_rc -clock -layer M5

# The way macros come off the clock before the tree is built. Left on, the
# tree builder gives them a tree of their own, offset from the registers.
set clock_net [$block findNet $clock_port]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
if {[llength $macro_clock_pins] != 8} {
  error "expected the read and write clock pins of four way macros on $clock_port, found [llength $macro_clock_pins]"
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# A leaf counts only if buffers alone lead back to the port, so that no
# macro hangs behind a clock gate.
proc ungated {net root buffers} {
  while {$net ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $buffers} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

# Each way macro gets a buffer of its own beside its clock pins. On a leaf
# net its 50 fF came in about 170 ps late, and even its own buffer is slow,
# so the buffer is fed from the net up the register tree that brings the
# macro's clock nearest the mean arrival of the registers.
set root [[$block findBTerm $clock_port] getNet]
set leaf_buffers {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![ungated $net $root $clock_buffers]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend leaf_buffers [$driver getInst]
      break
    }
  }
}
if {$leaf_buffers eq ""} {
  error "the tree has no buffer that drives registers"
}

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

set macros [lsort -unique [lmap iterm $macro_clock_pins {$iterm getInst}]]
foreach macro $macros {
  set pins [lmap iterm $macro_clock_pins {expr {[$iterm getInst] eq $macro ? $iterm : [continue]}}]
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  set nearest ""
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  set sources {}
  for {set net [[$nearest findITerm A] getNet]} {1} {set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]} {
    lappend sources $net
    if {$net eq $root} {
      break
    }
  }

  foreach iterm $pins {
    $iterm connect [lindex $sources 0]
  }
  set box [$macro getBBox]
  set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  set location [list [expr {[microns $x] + $side * ($macro_halo + 0.5)}] [microns $y]]
  set name [regsub -all {[^A-Za-z0-9]+} [$macro getName] _]
  set pin_names [lmap iterm $pins {format %s/%s [$macro getName] [[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins $pin_names -location $location \
    -buffer_name ${name}_clock -net_name ${name}_clock
  set input [[[[lindex $pins 0] getNet] getFirstOutput] getInst]
  set input [$input findITerm A]

  set best ""
  foreach net $sources {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set offset [expr {[arrival_midpoint [lindex $pin_names 0] ss] - [mean_clock_arrival $clock_port ss]}]
    puts [format "%s from %s: %+.1f ps from the mean" [$macro getName] [$net getName] $offset]
    if {$best eq "" || abs($offset) < abs($best_offset)} {
      set best $net
      set best_offset $offset
    }
    if {$offset < 0} {
      break
    }
  }
  $input disconnect
  $input connect $best
  puts [format "%s clocked from %s, %+.1f ps from the mean" [$macro getName] [$best getName] $best_offset]
}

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
