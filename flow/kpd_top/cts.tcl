source flow/common/procs.tcl
source flow/kpd_top/config.tcl
source flow/kpd_top/open.tcl

open_top_stage 4_place $repair_corners
set block [ord::get_db_block]
set_wire_rc -clock -layer M5

# The partitions come off the clock before the tree is built. Left on, the
# tree builder puts them on a macro tree of their own, which is not balanced
# against the band's registers. The stack macros hang behind their own
# gates in the RAM wrapper, which the tree balances like leaf gates.
set clock_net [$block findNet $clock_port]
set bank_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $bank_master} {
    lappend bank_clock_pins $iterm
  } elseif {[$master isBlock]} {
    error "macro [[$iterm getInst] getName] takes $clock_port without its clock gate"
  }
}
if {[llength $bank_clock_pins] != [llength $bank_instances]} {
  error "expected one clock pin of each partition on $clock_port, found [llength $bank_clock_pins]"
}
foreach iterm $bank_clock_pins {
  $iterm disconnect
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# The tree's root buffer is moved to the die centre, where the partitions'
# clock pins and the band's tree meet. A buffer of the same size goes in
# ahead of it there, so that the partitions can take the clock one stage
# before the band's tree does.
set port_net [[$block findBTerm $clock_port] getNet]
set root_loads [$port_net getITerms]
if {[llength $root_loads] != 1} {
  error "the clock port drives [llength $root_loads] pins after the tree, not one root buffer"
}
set root_buffer [[lindex $root_loads 0] getInst]
if {[[$root_buffer getMaster] getName] ni $clock_buffers} {
  error "the first cell behind the clock port is [[$root_buffer getMaster] getName], not a buffer"
}
set die [$block getDieArea]
set centre [list [microns [expr {([$die xMin] + [$die xMax]) / 2}]] [microns [expr {([$die yMin] + [$die yMax]) / 2}]]]
proc distance_to {inst point} {
  lassign [$inst getLocation] x y
  return [expr {abs([microns $x] - [lindex $point 0]) + abs([microns $y] - [lindex $point 1])}]
}
puts [format "root buffer %s at %.1f um from the die centre" [$root_buffer getName] [distance_to $root_buffer $centre]]
$root_buffer setLocation [dbu [lindex $centre 0]] [dbu [lindex $centre 1]]
insert_buffer -buffer_cell $clock_root_buffer -net [$port_net getName] -location $centre \
  -buffer_name clock_centre -net_name clock_centre
set centre_buffer [[lindex [$port_net getITerms] 0] getInst]
set centre_net [[$centre_buffer findITerm Y] getNet]
detailed_placement
foreach inst [list $centre_buffer $root_buffer] {
  set distance [distance_to $inst $centre]
  puts [format "%s at %.1f um from the die centre" [$inst getName] $distance]
  if {$distance > $root_distance_limit} {
    error "[$inst getName] stands [format %.1f $distance] um from the die centre"
  }
}

# nets of the tree from a leaf buffer back to a given net, the latest first
proc tree_path {leaf top_net} {
  set path {}
  for {set net [[$leaf findITerm A] getNet]} {1} {set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]} {
    lappend path $net
    if {$net eq $top_net} {
      return $path
    }
    if {[$net getFirstOutput] eq "NULL"} {
      error "the tree above [$leaf getName] does not lead to [$top_net getName]"
    }
  }
}

# A leaf counts only if buffers alone lead back to the port, so that no
# macro or partition hangs behind a clock gate.
proc ungated {net port_net buffers} {
  while {$net ne $port_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $buffers} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

set leaf_buffers {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![ungated $net $port_net $clock_buffers]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[is_scan_flop [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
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

# Insertion delay of a partition from its clock port to its registers, the
# mean of the view's early and late clock tree paths at the pin's slew.
proc view_insertion {library pin slew} {
  set file [open $library]
  set text [read $file]
  close $file
  if {![regexp -indices "pin\\(\"?$pin\"?\\)" $text found]} {
    error "$library has no pin $pin"
  }
  set body [string range $text [lindex $found 1] end]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\\s*cell_rise\\((\\w+)\\) \{\\s*values\\(\"(\[^\"\]*)\"\\)" $body -> template delays]} {
      error "$library: no $kind at pin $pin"
    }
    if {![regexp "lu_table_template\\($template\\) \{\[^\}\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> slews]} {
      error "$library: no index of $template"
    }
    set slews [split $slews ,]
    set delays [split $delays ,]
    set index 0
    while {$index < [llength $slews] - 2 && [lindex $slews $index+1] < $slew} {
      incr index
    }
    lassign [lrange $slews $index $index+1] slew0 slew1
    lassign [lrange $delays $index $index+1] delay0 delay1
    lappend values [expr {$delay0 + ($delay1 - $delay0) * ($slew - $slew0) / ($slew1 - $slew0)}]
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mean [mean_clock_arrival $clock_port ss]
puts [format "registers of the band: mean arrival %.1f ps at SS" $register_mean]

# A macro's or partition's buffer is fed from the net of the tree, from its
# leaves up to the centre, that brings the offset nearest zero. The port's
# own net is no candidate: its long wire from the north edge would slow the
# whole tree with every load put on it. The offset of
# a partition counts its insertion delay.
proc choose_source {inst pins candidates insertion_library} {
  global register_mean
  set pin_name [$inst getName]/[[[lindex $pins 0] getMTerm] getName]
  set input [[[[[lindex $pins 0] getNet] getFirstOutput] getInst] findITerm A]
  set best ""
  foreach net $candidates {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set arrival [arrival_midpoint $pin_name ss]
    set insertion 0.0
    if {$insertion_library ne ""} {
      set insertion [view_insertion $insertion_library clk [get_property [get_pins $pin_name] slew_max]]
    }
    set offset [expr {$arrival + $insertion - $register_mean}]
    puts [format "%s from %s: pin at %.1f ps, insertion %.1f ps, %+.1f ps from the mean" \
      [$inst getName] [$net getName] $arrival $insertion $offset]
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
  puts [format "%s clocked from %s, %+.1f ps from the mean" [$inst getName] [$best getName] $best_offset]
  return $best_offset
}

proc nearest_leaf {x y leaves} {
  set nearest ""
  foreach buffer $leaves {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  return $nearest
}

proc pins_centre {pins} {
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  return [list $x $y]
}

# stack macro clock pins against the band's registers
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $bank_master} {
    continue
  }
  foreach pin {rclk wclk} {
    if {![behind_gate [$inst findITerm $pin]]} {
      error "[$inst getName]/$pin is not driven by its clock gate"
    }
    puts [format "%s/%s %+.1f ps from the mean" [$inst getName] $pin \
      [expr {[arrival_midpoint [$inst getName]/$pin ss] - $register_mean}]]
  }
}

# Partitions are reached early by their own insertion delay, so that the
# registers on both sides of their edge see the same arrival. Each buffer
# stands in the band just off the partition's clock pin. All four hang on
# the centre net before any is moved, since each adds to its load.
set bank_library $::env(FLOW_BANK_VIEWS)/${bank_master}_ss.lib
set bank_candidates {}
foreach iterm $bank_clock_pins {
  set bank [$iterm getInst]
  lassign [pins_centre [list $iterm]] x y
  set box [$bank getBBox]
  set side [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? -1 : 1}]
  set name [regsub -all {[^A-Za-z0-9]+} [$bank getName] _]
  $iterm connect $centre_net
  insert_buffer -buffer_cell $bank_clock_buffer -load_pins [list [$bank getName]/clk] \
    -location [list [microns $x] [expr {[microns $y] + $side * 1.5}]] -buffer_name ${name}_clock -net_name ${name}_clock
  dict set bank_candidates $iterm [tree_path [nearest_leaf $x $y $leaf_buffers] $centre_net]
}
estimate_parasitics -placement
set register_mean [mean_clock_arrival $clock_port ss]
foreach iterm $bank_clock_pins {
  choose_source [$iterm getInst] [list $iterm] [dict get $bank_candidates $iterm] $bank_library
}

# offsets as built, against the mean of the band's registers
proc measure_banks {pins library} {
  global clock_port
  estimate_parasitics -placement
  set mean [mean_clock_arrival $clock_port ss]
  set offsets {}
  foreach iterm $pins {
    set pin [[$iterm getInst] getName]/clk
    lappend offsets [expr {[arrival_midpoint $pin ss] \
      + [view_insertion $library clk [get_property [get_pins $pin] slew_max]] - $mean}]
  }
  return [list $mean $offsets]
}

proc worst_offset {offsets} {
  return [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
}

# The band's tree below the root is about as long as a partition's
# insertion delay, and with the idle gates it came out longer by about 55 ps,
# which left the partitions late even on the centre net. Buffers of the
# root's size go in ahead of the band's root, one stage at a time, while
# each brings the partitions nearer the band's mean.
lassign [measure_banks $bank_clock_pins $bank_library] register_mean bank_offsets
set root_input [$root_buffer findITerm A]
for {set stage 1} {$stage <= $band_stages_max} {incr stage} {
  set before [$root_input getNet]
  insert_buffer -buffer_cell $clock_root_buffer -load_pins [list [$root_buffer getName]/A] -location $centre \
    -buffer_name clock_band_$stage -net_name clock_band_$stage
  set band_buffer [[[$root_input getNet] getFirstOutput] getInst]
  detailed_placement
  lassign [measure_banks $bank_clock_pins $bank_library] delayed_mean delayed_offsets
  puts [format "partitions at worst %.1f ps from the band's mean with %d stages ahead of its root, %.1f ps with %d" \
    [worst_offset $bank_offsets] [expr {$stage - 1}] [worst_offset $delayed_offsets] $stage]
  if {[worst_offset $delayed_offsets] >= [worst_offset $bank_offsets]} {
    set band_net [$root_input getNet]
    $root_input disconnect
    $root_input connect $before
    odb::dbInst_destroy $band_buffer
    odb::dbNet_destroy $band_net
    lassign [measure_banks $bank_clock_pins $bank_library] register_mean bank_offsets
    break
  }
  set register_mean $delayed_mean
  set bank_offsets $delayed_offsets
}
foreach iterm $bank_clock_pins offset $bank_offsets {
  puts [format "%s: registers %+.1f ps from the band's mean of %.1f ps" [[$iterm getInst] getName] $offset $register_mean]
}

# An input that drives logic gets a buffer at its pin, as sign-off asks of
# every port that switches.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK" || [$bterm getName] in {clk pclk}} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {$loads eq "" || [llength [lsearch -all -inline -regexp -not $loads {^(BUF|INV)}]] == 0} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set box [$block getCoreArea]
  set x [expr {min(max($x, [$box xMin] + [dbu 1.0]), [$box xMax] - [dbu 1.0])}]
  set y [expr {min(max($y, [$box yMin] + [dbu 1.0]), [$box yMax] - [dbu 1.0])}]
  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list [microns $x] [microns $y]] \
    -buffer_name ${name}_port -net_name ${name}_port
  incr port_buffers
}
puts "$port_buffers inputs buffered at their pins"

# A partition's scan output reaches the die edge through the partition's own
# small driver, which the partition sizes for its 400 ps budget. Each gets a
# buffer just outside its pin, so that the partition's arc sees the load of
# that buffer alone rather than the long wire.
set scan_buffers 0
foreach name $bank_instances {
  set bank [$block findInst $name]
  set box [$bank getBBox]
  foreach iterm [$bank getITerms] {
    if {![string match {scan_out*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [pins_centre [list $iterm]] x y
    set side [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? -1 : 1}]
    set label [regsub -all {[^A-Za-z0-9]+} "${name}_[[$iterm getMTerm] getName]" _]
    insert_buffer -buffer_cell $port_buffer_strong -net [[$iterm getNet] getName] \
      -location [list [microns $x] [expr {[microns $y] + $side * 1.5}]] -buffer_name ${label}_out -net_name ${label}_out
    incr scan_buffers
  }
}
puts "$scan_buffers partition scan outputs buffered at their pins"

# Port budgets follow the tree: the constraints are read again so that
# at_mean_arrival takes the mean arrival of the built tree.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_checks -path_delay min -group_path_count 30 -format full_clock_expanded -digits 1 > $build_dir/5_cts_hold_before.rpt
report_checks -path_delay max -group_path_count 30 -format full_clock_expanded -digits 1 > $build_dir/5_cts_setup_before.rpt

# repair at the slow and the fast corner
# Buffering is allowed here, unlike at placement. Behind the idle gates the
# tree is longer, and the few ends under the margin are the partitions'
# scan outputs on their long wires to the die edge and the token valids,
# which now also drive the qualifying gates of their lane's data.
repair_timing -setup -setup_margin $setup_target_cts -skip_vt_swap
repair_timing -hold -hold_margin $hold_margin_cts -setup_margin $setup_margin_cts -max_buffer_percent $hold_buffer_percent

# Hold buffers at an input pin serve every load of the pin, the clock gate
# enables too, which see the early clock. A second setup pass mends those.
repair_timing -setup -setup_margin $setup_target_cts -skip_vt_swap

# scan_en is held by case analysis in both modes, so setup repair sized its
# tree down with every cell off the timed paths, and its last buffers
# reached 348 ps of slew at the landing buffers' flops against 320. The case
# analysis is lifted for one repair of slew and load.
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
detailed_placement
check_placement
global_connect
check_supplies

estimate_parasitics -placement
set figures [report_stage 5_cts $setup_margin_cts]
foreach offset $bank_offsets iterm $bank_clock_pins {
  dict set figures bank_offset_[[$iterm getInst] getName]_ps [format %.1f $offset]
}
write_figures 5_cts $figures
save_stage 5_cts
check_top_constraints $build_dir/5_cts_constraints.rpt

foreach offset $bank_offsets iterm $bank_clock_pins {
  if {abs($offset) > $bank_arrival_window} {
    error [format "the registers of %s are %+.1f ps from the band's, outside %d ps" [[$iterm getInst] getName] $offset $bank_arrival_window]
  }
}
