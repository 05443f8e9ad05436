source flow/common/procs.tcl
source flow/common/eco_route.tcl
source flow/$::env(FLOW_LEVEL)/config.tcl

set work_dir $::env(ECO_ROUTE_DIR)
set edit_count $::env(ECO_ROUTE_EDITS)
set top_layer $::env(ECO_ROUTE_TOP)
set method $::env(ECO_ROUTE_METHOD)
set spacing $::env(ECO_ROUTE_SPACING)

read_physical
read_db $::env(ECO_ROUTE_BASE)
set block [ord::get_db_block]

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc plain_net {net} {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"
    && [$net getNonDefaultRule] eq "NULL" && [llength [$net getBTerms]] == 0}]
}

proc apply_edits {edits} {
  set block [ord::get_db_block]
  foreach edit $edits {
    lassign $edit inst_name pin_name - new_name
    set pin [[$block findInst $inst_name] findITerm $pin_name]
    $pin disconnect
    $pin connect [$block findNet $new_name]
  }
}

# Two-input gates, taken in name order and some way apart, have
# input A moved onto the output net of the nearest other gate. The edit
# means nothing and only gives the router nets to complete.
set edits {}
set changed {}
set picked {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[llength $edits] == $edit_count} {
    break
  }
  if {![regexp {^(NAND2|NOR2|AND2|OR2)x} [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm A]
  set old [$pin getNet]
  if {![plain_net $old] || [llength [$old getITerms]] < 3 || [dict exists $changed [$old getName]]} {
    continue
  }
  lassign [inst_xy $inst] x y
  set crowded 0
  foreach place $picked {
    if {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) < [dbu $spacing]} {
      set crowded 1
    }
  }
  if {$crowded} {
    continue
  }
  set best ""
  foreach other [$block getInsts] {
    if {$other eq $inst || [[$other getMaster] isSequential] || [[$other getMaster] isBlock]} {
      continue
    }
    set net [output_net $other]
    if {![plain_net $net] || $net eq $old || $net eq [output_net $inst] || [dict exists $changed [$net getName]]} {
      continue
    }
    lassign [inst_xy $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < [dbu 1] || $distance > [dbu 10]} {
      continue
    }
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    continue
  }
  set new [lindex $best 1]
  lappend edits [list [$inst getName] A [$old getName] [$new getName] [microns [lindex $best 0]]]
  dict set changed [$old getName] 1
  dict set changed [$new getName] 1
  lappend picked [list $x $y]
}
if {[llength $edits] < $edit_count} {
  error "only [llength $edits] gates could be moved"
}
file mkdir $work_dir
set out [open $work_dir/edits.txt w]
foreach edit $edits {
  puts $out [join $edit " "]
  puts "edit: [join $edit { }]"
}
close $out

# The router's own incremental route, as the routed stage's ECO runs it,
# for comparison. It completes the changed nets in place.
if {$method eq "stock"} {
  set start [clock milliseconds]
  close_over_macros M5
  global_route -start_incremental
  apply_edits $edits
  foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $work_dir/stock_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
  open_over_macros
  set figures [dict create nets [dict size $changed] seconds [expr {([clock milliseconds] - $start) / 1000.0}]]
} else {
  apply_edits $edits
  set lefs [concat $kpd_tech_lef $kpd_cell_lefs $kpd_macro_lefs]
  set figures [eco_route [dict keys $changed] $work_dir -top_layer $top_layer -lefs $lefs]
}
set figures [dict merge $figures [eco_route_check $work_dir]]
write_db $work_dir/eco.odb
write_def $work_dir/eco.def
set out [open $work_dir/nets.txt w]
puts $out [join [lsort [dict keys $changed]] \n]
close $out
set out [open $work_dir/eco_route.figures w]
dict for {key value} $figures {
  puts $out "$key $value"
}
close $out
