source flow/common/procs.tcl
source flow/common/eco_route.tcl

set work_dir $::env(ECO_ROUTE_DIR)
set fault_dir $work_dir/faults
file mkdir $fault_dir

read_physical
read_db $work_dir/eco.odb
set block [ord::get_db_block]
set file [open $work_dir/nets.txt]
set names [split [read -nonewline $file] \n]
close $file

set missed {}

proc expect_error {label script} {
  global missed
  if {[catch {uplevel #0 $script} message]} {
    puts "caught $label: [lindex [split $message \n] 0]"
  } else {
    puts "missed $label"
    lappend missed $label
  }
}

proc write_steps {path net steps} {
  set out [open $path w]
  puts $out [list [$net getName] $steps]
  close $out
}

# the routed trial passes both checks before it is broken
eco_route_check $fault_dir
if {[eco_route_connectivity $names $fault_dir/connectivity.rpt] > 0} {
  error "the trial's own nets are not connected, see $fault_dir/connectivity.rpt"
}

# a changed net whose last path, a pin's via among them, is left out
set net [eco_route_find_net $block [lindex $names 0]]
set steps [eco_route_decode [$net getWire]]
set last [lsearch -all -index 0 $steps path]
write_steps $fault_dir/open.txt $net [lrange $steps 0 [expr {[lindex $last end] - 1}]]
eco_route_splice $fault_dir/open.txt $names
expect_error "open pin" {
  set faults [eco_route_connectivity $names $fault_dir/open_connectivity.rpt]
  if {$faults > 0} {
    error "$faults pins or shapes not connected"
  }
}
write_steps $fault_dir/restore.txt $net $steps
eco_route_splice $fault_dir/restore.txt $names

# a changed net with one more segment laid over a neighbour's M2 wire
set segment ""
foreach candidate [$block getNets] {
  if {[$candidate isSpecial] || [$candidate getName] in $names} {
    continue
  }
  set layers [eco_route_wire_boxes $candidate]
  if {![dict exists $layers M2]} {
    continue
  }
  foreach box [dict get $layers M2 wires] {
    lassign $box x1 y1 x2 y2
    if {$x2 - $x1 > 200} {
      set segment [list $candidate [expr {$x1 + 50}] [expr {($y1 + $y2) / 2}] [expr {$x2 - 50}]]
      break
    }
  }
  if {$segment ne ""} {
    break
  }
}
lassign $segment neighbour x1 y x2
write_steps $fault_dir/short.txt $net [concat $steps [list {path M2 ROUTED} [list point -1 $x1 $y] [list point -2 $x2 $y]]]
eco_route_splice $fault_dir/short.txt $names
expect_error "short to [$neighbour getName]" {eco_route_check $fault_dir}
write_steps $fault_dir/restore.txt $net $steps
eco_route_splice $fault_dir/restore.txt $names

if {$missed ne ""} {
  puts "eco route checks missed: $missed"
  exit 1
}
puts "eco route checks caught every fault"
