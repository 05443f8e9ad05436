# The router moves neighbours' wires and clock trunks when it completes a
# net in place, so the changed nets are completed in a scratch session read
# from DEF, where every other net is special and its wiring fixed, and only
# their wires are copied back into the open database.

set eco_route_script [file normalize [info script]]

proc eco_route_layers {bottom top} {
  set layers {}
  set inside 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    if {[$layer getName] eq $bottom} {
      set inside 1
    }
    if {$inside} {
      lappend layers [$layer getName]
    }
    if {[$layer getName] eq $top} {
      if {!$inside} {
        error "routing layer $top lies below $bottom"
      }
      return $layers
    }
  }
  error "no routing layers from $bottom to $top"
}

proc eco_route_find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: no net $name"
  }
  return $net
}

# a net with two or more pins needs wire
proc eco_route_pin_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

proc eco_route_violations {report} {
  if {![file exists $report]} {
    error "the router wrote no report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Complete the changed nets of the open database from the bottom layer up,
# with the highest layer for new wire raised one at a time until the route
# is clean, and put their wiring in place. Every other net keeps its wiring.
proc eco_route {nets work_dir args} {
  set options [dict merge {
    -bottom_layer M2 -first_top_layer M3 -top_layer M4 -cover_macros {} -lefs {}
  } $args]
  set block [ord::get_db_block]
  set start [clock milliseconds]
  file mkdir $work_dir

  if {[dict get $options -lefs] eq ""} {
    error "eco route: -lefs must list the technology and cell LEF files"
  }
  set names [lsort -unique $nets]
  foreach name $names {
    set net [eco_route_find_net $block $name]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      error "eco route: $name is a supply or special net"
    }
  }

  write_def $work_dir/patched.def
  set net_file [open $work_dir/nets.txt w]
  puts $net_file [join $names \n]
  close $net_file

  # scratch sessions, each one layer higher than the last, from the
  # highest layer on which some pin must be met
  set first [eco_route_pin_layer $names [dict get $options -first_top_layer]]
  set tops [eco_route_layers $first [dict get $options -top_layer]]
  set result ""
  foreach top $tops {
    set script $work_dir/scratch_$top.tcl
    set file [open $script w]
    puts $file [list source $::eco_route_script]
    puts $file [list set_thread_count [ord::thread_count]]
    puts $file [list eco_route_scratch $work_dir $top [dict get $options -bottom_layer] \
      [dict get $options -cover_macros] [dict get $options -lefs]]
    close $file
    puts "eco route: scratch session on [dict get $options -bottom_layer] to $top"
    if {[catch {exec [ord::get_exe_path] -no_init -no_splash -exit $script > $work_dir/scratch_$top.log 2>@1}]} {
      error "eco route: the scratch session on $top stopped, see $work_dir/scratch_$top.log"
    }
    set file [open $work_dir/scratch_$top.result]
    set result [read -nonewline $file]
    close $file
    puts "eco route: new wire up to $top, $result"
    if {[eco_route_clean $result]} {
      break
    }
  }
  if {![eco_route_clean $result]} {
    error "eco route: no clean route up to [dict get $options -top_layer]: $result"
  }

  set copied [eco_route_splice $work_dir/wires_$top.txt $names]
  set faults [eco_route_connectivity $names $work_dir/connectivity.rpt]
  if {$faults > 0} {
    error "eco route: $faults pins or shapes of the changed nets are not connected, see $work_dir/connectivity.rpt"
  }
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  puts [format "eco route: %d of %d nets copied with new wire up to %s in %.1f s" $copied [llength $names] $top $seconds]
  return [dict create nets [llength $names] top_layer $top seconds $seconds]
}

proc eco_route_pin_layer {names least} {
  set block [ord::get_db_block]
  set highest [[ord::get_db_tech] findLayer $least]
  foreach name $names {
    foreach iterm [[eco_route_find_net $block $name] getITerms] {
      set lowest ""
      foreach geometry [$iterm getGeometries] {
        set layer [lindex $geometry 0]
        if {[$layer getType] eq "ROUTING" && ($lowest eq "" || [$layer getNumber] < [$lowest getNumber])} {
          set lowest $layer
        }
      }
      if {$lowest ne "" && [$lowest getNumber] > [$highest getNumber]} {
        set highest $lowest
      }
    }
  }
  return [$highest getName]
}

proc eco_route_clean {result} {
  return [expr {[dict get $result violations] == 0 && [dict get $result unrouted] == 0
    && [dict get $result above] == 0}]
}

# whole-design checks on the patched database
proc eco_route_check {work_dir} {
  set violations [router_violations $work_dir/drc.rpt]
  set antennas [check_antennas -report_file $work_dir/antennas.rpt]
  puts "eco route: $violations router violations, $antennas antenna violations"
  if {$violations > 0} {
    error "eco route: $violations router violations, see $work_dir/drc.rpt"
  }
  if {$antennas > 0} {
    error "eco route: $antennas nets break the antenna rules, see $work_dir/antennas.rpt"
  }
  return [dict create router_violations $violations antenna_violations $antennas]
}

# A held net keeps its wiring as special wires of the same shapes, which the
# router takes as fixed.
proc eco_route_hold {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

proc eco_route_scratch {work_dir top bottom cover_macros lefs} {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $work_dir/patched.def
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  set file [open $work_dir/nets.txt]
  set names [split [read -nonewline $file] \n]
  close $file
  set changed [dict create]
  foreach name $names {
    dict set changed $name [eco_route_find_net $block $name]
  }

  set held 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $changed [$net getName]]} {
      eco_route_hold $net
      incr held
    }
  }
  puts "eco route: $held nets held, [dict size $changed] to route"

  # New wire stays at or below the top layer. A changed net whose own
  # wiring runs above it is routed anew below it, since the router can only
  # complete a net whole: raising the router's top layer to such a net's
  # wiring let it lay new wire up there on most of the changed nets. Such a
  # net is counted as lifted when it keeps no wire above the top layer.
  set top_number [[$tech findLayer $top] getNumber]
  set route_top $top
  set before [dict create]
  set high [dict create]
  dict for {name net} $changed {
    dict set before $name [eco_route_wire_boxes $net]
    foreach layer_name [dict keys [dict get $before $name]] {
      if {[[$tech findLayer $layer_name] getNumber] > $top_number} {
        dict set high $name 1
      }
    }
  }
  if {[dict size $high] > 0} {
    puts "eco route: [dict size $high] changed nets have wiring above $top: [join [dict keys $high] { }]"
  }

  # macros closed above their own blockages, as in the routed stage
  foreach layer_name $cover_macros {
    set layer [$tech findLayer $layer_name]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }

  set_routing_layers -signal $bottom-$top
  global_route -allow_congestion -critical_nets_percentage 0
  detailed_route -output_drc $work_dir/scratch_${top}_drc.rpt \
    -bottom_routing_layer $bottom -top_routing_layer $route_top -verbose 1
  set violations [eco_route_violations $work_dir/scratch_${top}_drc.rpt]

  # a further call goes on from the wires left and can open the last knots
  for {set again 0} {$violations > 0 && $again < 2} {incr again} {
    detailed_route -output_drc $work_dir/scratch_${top}_drc.rpt \
      -bottom_routing_layer $bottom -top_routing_layer $route_top -verbose 1
    set violations [eco_route_violations $work_dir/scratch_${top}_drc.rpt]
  }

  # metal or cuts that differ above the top layer count against this try,
  # except the wiring that a lifted net gives up
  set unrouted 0
  set above 0
  set lifted 0
  set out [open $work_dir/wires_$top.txt w]
  dict for {name net} $changed {
    if {[$net getWire] eq "NULL"} {
      if {[eco_route_pin_count $net] > 1} {
        incr unrouted
      }
      continue
    }
    set old [dict get $before $name]
    set new [eco_route_wire_boxes $net]
    if {[dict exists $high $name]} {
      set kept 0
      foreach layer_name [dict keys $new] {
        if {[[$tech findLayer $layer_name] getNumber] > $top_number} {
          set kept 1
        }
      }
      if {!$kept} {
        puts "eco route: $name is lifted below $top"
        incr lifted
        puts $out [list $name [eco_route_decode [$net getWire]]]
        continue
      }
    }
    foreach layer_name [lsort -unique [concat [dict keys $old] [dict keys $new]]] {
      if {[[$tech findLayer $layer_name] getNumber] <= $top_number} {
        continue
      }
      set old_layer [expr {[dict exists $old $layer_name] ? [dict get $old $layer_name] : {wires {} vias {}}}]
      set new_layer [expr {[dict exists $new $layer_name] ? [dict get $new $layer_name] : {wires {} vias {}}}]
      if {![eco_route_same_area [dict get $old_layer wires] [dict get $new_layer wires]]
          || [lsort [dict get $old_layer vias]] ne [lsort [dict get $new_layer vias]]} {
        puts "eco route: $name changes $layer_name, above $top"
        incr above
      }
    }
    puts $out [list $name [eco_route_decode [$net getWire]]]
  }
  close $out

  set file [open $work_dir/scratch_$top.result w]
  puts $file [list violations $violations unrouted $unrouted above $above lifted $lifted]
  close $file
}

# A net's wiring by layer: the boxes {x1 y1 x2 y2} of its wires, and its
# vias {name x y}, each on its cut and both metal layers. A wire counts by
# the area that it covers and a via by itself, so that a wire cut in two or
# joined at a point is not a change.
proc eco_route_wire_boxes {net} {
  set layers [dict create]
  foreach part [eco_route_net_parts $net] {
    lassign $part kind label boxes
    if {$kind eq "wire"} {
      lassign [lindex $boxes 0] layer x1 y1 x2 y2
      dict update layers $layer entry {
        dict lappend entry wires [list $x1 $y1 $x2 $y2]
      }
    } elseif {$kind eq "via"} {
      foreach layer [lsort -unique [lmap box $boxes {lindex $box 0}]] {
        dict update layers $layer entry {
          dict lappend entry vias $label
        }
      }
    }
  }
  dict for {layer entry} $layers {
    foreach key {wires vias} {
      if {![dict exists $entry $key]} {
        dict set layers $layer $key {}
      }
    }
  }
  return $layers
}

# whether two lists of boxes cover the same area, on the grid of their edges
proc eco_route_same_area {first second} {
  set xs [lsort -integer -unique [concat {*}[lmap box [concat $first $second] {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -integer -unique [concat {*}[lmap box [concat $first $second] {list [lindex $box 1] [lindex $box 3]}]]]
  set cells {}
  foreach boxes [list $first $second] {
    set covered [dict create]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set left [lsearch -exact -integer -sorted $xs $x1]
      set right [lsearch -exact -integer -sorted $xs $x2]
      set low [lsearch -exact -integer -sorted $ys $y1]
      set high [lsearch -exact -integer -sorted $ys $y2]
      for {set column $left} {$column < $right} {incr column} {
        for {set row $low} {$row < $high} {incr row} {
          dict set covered $column,$row 1
        }
      }
    }
    lappend cells [lsort [dict keys $covered]]
  }
  return [expr {[lindex $cells 0] eq [lindex $cells 1]}]
}

# the wire as a list of encoder steps, with layers, vias and rules by name
proc eco_route_decode {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode {
      0 {
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      1 {
        lappend steps [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      2 {
        lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      3 {
        lappend steps [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      4 {
        lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      }
      5 {
        lappend steps [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      }
      6 {
        set via [$decoder getVia]
        set boxes {}
        foreach box [$via getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lappend steps [list via [$decoder getJunctionId] [$via getName] $boxes]
      }
      7 {
        lappend steps [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      }
      8 {
        lappend steps [list rect {*}[$decoder getRect]]
      }
      9 - 10 {
        # pin references are left out, as a DEF leaves them out
      }
      11 {
        set rule [$decoder getRule]
        lappend steps [list rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
      }
      12 {
        break
      }
      default {
        error "eco route: wire opcode $opcode cannot be copied"
      }
    }
  }
  return $steps
}

proc eco_route_rule {block name layer} {
  set rule [$block findNonDefaultRule $name]
  if {$rule eq "NULL"} {
    set rule [[ord::get_db_tech] findNonDefaultRule $name]
  }
  if {$rule eq "NULL"} {
    error "eco route: no non-default rule $name"
  }
  return [$rule getLayerRule $layer]
}

proc eco_route_block_via {block name boxes} {
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set tech [ord::get_db_tech]
  set via [odb::dbVia_create $block $name]
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
  }
  return $via
}

# new wiring of the changed nets from the scratch session's steps
proc eco_route_splice {path names} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set file [open $path]
  set lines [split [read -nonewline $file] \n]
  close $file

  set count 0
  foreach line $lines {
    lassign $line name steps
    if {$name ni $names} {
      error "eco route: the scratch session routed $name, which did not change"
    }
    set net [eco_route_find_net $block $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set junctions [dict create]
    set length [llength $steps]
    for {set index 0} {$index < $length} {incr index} {
      set step [lindex $steps $index]
      set next [lindex $steps [expr {$index + 1}]]
      set rule ""
      if {[lindex $next 0] eq "rule"} {
        set rule [eco_route_rule $block [lindex $next 1] [$tech findLayer [lindex $next 2]]]
        incr index
      }
      set kind [lindex $step 0]
      switch -- $kind {
        path {
          lassign $step - layer type
          $encoder newPath [$tech findLayer $layer] $type {*}$rule
        }
        junction - short - virtual {
          lassign $step - junction layer type
          set junction [dict get $junctions $junction]
          switch -- $kind {
            junction {
              $encoder newPath $junction $type {*}$rule
            }
            short {
              $encoder newPathShort $junction [$tech findLayer $layer] $type {*}$rule
            }
            virtual {
              $encoder newPathVirtualWire $junction [$tech findLayer $layer] $type {*}$rule
            }
          }
        }
        point {
          lassign $step - id x y
          dict set junctions $id [$encoder addPoint $x $y]
        }
        point_ext {
          lassign $step - id x y extension
          dict set junctions $id [$encoder addPoint $x $y $extension 0]
        }
        via {
          lassign $step - id via_name boxes
          dict set junctions $id [$encoder addVia [eco_route_block_via $block $via_name $boxes]]
        }
        tech_via {
          lassign $step - id via_name
          dict set junctions $id [$encoder addTechVia [$tech findVia $via_name]]
        }
        rect {
          $encoder addRect {*}[lrange $step 1 end]
        }
        rule {
          error "eco route: a rule step of $name follows no path"
        }
      }
    }
    $encoder end
    incr count
  }
  return $count
}

# Each pin and wire shape of a changed net as its boxes {layer x1 y1 x2 y2}.
# The boxes of a via make one shape.
proc eco_route_net_parts {net} {
  set parts {}
  foreach iterm [$net getITerms] {
    set boxes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend parts [list pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $boxes]
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend parts [list pin [$bterm getName] $boxes]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $parts
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      set boxes {}
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
      lappend parts [list via "[$via getName] at $x $y" $boxes]
    } else {
      lappend parts [list wire "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]" \
        [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]]
    }
  }
  return $parts
}

proc eco_route_root {parents index} {
  upvar $parents parent
  while {$parent($index) != $index} {
    set parent($index) $parent($parent($index))
    set index $parent($index)
  }
  return $index
}

# Every pin of a changed net on one piece of metal with its wire, and no
# wire shape apart from it. Shapes that touch on a layer are joined.
proc eco_route_connectivity {names report} {
  set block [ord::get_db_block]
  set out [open $report w]
  set faults 0
  foreach name $names {
    set net [eco_route_find_net $block $name]
    set parts [eco_route_net_parts $net]
    set count [llength $parts]
    if {$count < 2} {
      continue
    }
    array unset parent
    array unset boxes_on
    for {set index 0} {$index < $count} {incr index} {
      set parent($index) $index
      foreach box [lindex $parts $index 2] {
        lappend boxes_on([lindex $box 0]) [list $index {*}[lrange $box 1 end]]
      }
    }
    foreach layer [array names boxes_on] {
      set boxes [lsort -integer -index 1 $boxes_on($layer)]
      set length [llength $boxes]
      for {set first 0} {$first < $length} {incr first} {
        lassign [lindex $boxes $first] index x1 y1 x2 y2
        for {set second [expr {$first + 1}]} {$second < $length} {incr second} {
          lassign [lindex $boxes $second] other ox1 oy1 ox2 oy2
          if {$ox1 > $x2} {
            break
          }
          if {$oy1 <= $y2 && $y1 <= $oy2} {
            set parent([eco_route_root parent $index]) [eco_route_root parent $other]
          }
        }
      }
    }
    # the piece that holds the most pins is the net
    set pins_of [dict create]
    for {set index 0} {$index < $count} {incr index} {
      if {[lindex $parts $index 0] eq "pin"} {
        dict incr pins_of [eco_route_root parent $index]
      }
    }
    set main ""
    dict for {root pins} $pins_of {
      if {$main eq "" || $pins > [dict get $pins_of $main]} {
        set main $root
      }
    }
    for {set index 0} {$index < $count} {incr index} {
      if {[eco_route_root parent $index] != $main} {
        lassign [lindex $parts $index] kind label
        puts $out "$name: $kind $label is not connected"
        incr faults
      }
    }
  }
  close $out
  return $faults
}
