source flow/common/scan_stitch.tcl

set ::eco_changed_nets [dict create]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "the base has no instance $name"
  }
  return $inst
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name in the libraries"
  }
  return $master
}

proc flop_qn {name} {
  set net [[[find_inst $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "$name drives nothing"
  }
  return $net
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB)} $master]
}

proc is_inverter {master} {
  return [regexp {^INV} $master]
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# every connection made or broken is remembered, so that the router
# takes up exactly those nets again
proc mark_changed {net} {
  if {$net ne "NULL"} {
    dict set ::eco_changed_nets [$net getName] 1
  }
}

proc move_pin {iterm net} {
  mark_changed [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  mark_changed $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  mark_changed $net
  return $net
}

proc new_inst {name master_name x y} {
  set block [ord::get_db_block]
  set master [find_master $master_name]
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "instance $name exists already"
  }
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc place_at_centroid {inst others} {
  set x 0
  set y 0
  foreach other $others {
    lassign [inst_xy $other] other_x other_y
    incr x $other_x
    incr y $other_y
  }
  set count [llength $others]
  set master [$inst getMaster]
  $inst setLocation [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}]
}

# a scan flop beside a base flop of the same clock gate, with its clock
# and scan enable
proc add_flop {name master_name like_name} {
  set like [find_inst $like_name]
  lassign [inst_xy $like] x y
  set inst [new_inst $name $master_name $x $y]
  foreach pin {CLK SE} {
    move_pin [$inst findITerm $pin] [[$like findITerm $pin] getNet]
  }
  move_pin [$inst findITerm QN] [new_net "${name}_QN"]
  return $inst
}

proc add_gate {name master_name inputs near} {
  if {$near ne ""} {
    lassign [inst_xy $near] x y
  } else {
    lassign {0 0} x y
  }
  set inst [new_inst $name $master_name $x $y]
  foreach {pin net} $inputs {
    move_pin [$inst findITerm $pin] $net
  }
  set net [new_net ${name}_out]
  move_pin [$inst findITerm Y] $net
  return $net
}

proc add_inverter {name master_name flop} {
  return [add_gate $name $master_name [list A [[$flop findITerm QN] getNet]] $flop]
}

# the net after an input port's buffers
proc port_buffered_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "port $port has [llength $loads] loads, expected its port buffer"
  }
  set inst [[lindex $loads 0] getInst]
  if {![is_buffer [[$inst getMaster] getName]]} {
    error "port $port drives [$inst getName] and no buffer"
  }
  return [[$inst findITerm Y] getNet]
}

# The reset tree: every net reached from the reset flop through buffers
# and inverters, with its sense (0 for the flop's QN), depth and parent net.
proc reset_tree {root} {
  set nets [dict create]
  set queue [list [list $root 0 0 ""]]
  while {$queue ne ""} {
    set queue [lassign $queue entry]
    lassign $entry net sense depth parent
    dict set nets [$net getName] [dict create net $net sense $sense depth $depth parent $parent]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_buffer $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $sense [expr {$depth + 1}] [$net getName]]
      } elseif {[is_inverter $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {1 - $sense}] [expr {$depth + 1}] [$net getName]]
      }
    }
  }
  return [dict create nets $nets]
}

# 1 when the net's cone reaches a register, clock gate or macro other than
# the counters'
proc reaches_other {net pattern} {
  set name [$net getName]
  if {[dict exists $::eco_cone $name]} {
    return [dict get $::eco_cone $name]
  }
  set other 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      if {[[$iterm getMTerm] getName] eq "SI" || ![regexp $pattern [$inst getName]]} {
        set other 1
      }
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_other [$output getNet] $pattern]} {
          set other 1
        }
      }
    }
    if {$other} {
      break
    }
  }
  foreach bterm [$net getBTerms] {
    set other 1
  }
  dict set ::eco_cone $name $other
  return $other
}

# Counter pins of the tree. A tree buffer whose net feeds counter pins and
# nothing else keeps its pins and is fed from the new trunk instead; the
# counter pins on every other tree net move to new leaf buffers.
proc counter_sinks {tree pattern} {
  set ::eco_cone [dict create]
  set nets [dict get $tree nets]
  set pins {}
  set pure [dict create]
  dict for {name entry} $nets {
    set net [dict get $entry net]
    set counter {}
    set other 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_buffer $master] || [is_inverter $master]} {
        continue
      }
      set output ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal]} {
          set output [$candidate getNet]
        }
      }
      # A scan input on the reset tree is a chain link from the reset flop,
      # not a reset pin, and stays on the core reset.
      if {[[$inst getMaster] isSequential]} {
        set counts [expr {[[$iterm getMTerm] getName] ne "SI" && [regexp $pattern [$inst getName]]}]
      } else {
        set counts [expr {$output ne "NULL" && $output ne "" && ![reaches_other $output $pattern]}]
      }
      if {$counts} {
        lappend counter [list $iterm [dict get $entry sense]]
      } else {
        set other 1
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      set other 1
    }
    dict set pure $name [expr {!$other && [llength $counter] > 0}]
    dict set nets $name counter $counter
  }

  # a buffer moves to the trunk when its net has only counter pins and
  # other such buffers below
  set buffers {}
  dict for {name entry} $nets {
    if {![dict get $pure $name] || [dict get $entry parent] eq ""} {
      continue
    }
    if {![subtree_pure $nets $pure $name]} {
      continue
    }
    set driver [driver_of [dict get $entry net]]
    set master [[[$driver getInst] getMaster] getName]
    set input_sense [expr {[is_inverter $master] ? 1 - [dict get $entry sense] : [dict get $entry sense]}]
    lappend buffers [list [[$driver getInst] findITerm A] $input_sense]
  }
  dict for {name entry} $nets {
    if {![dict get $pure $name] || ![subtree_pure $nets $pure $name]} {
      lappend pins {*}[dict get $entry counter]
    }
  }
  return [dict create pins $pins buffers $buffers]
}

proc subtree_pure {nets pure name} {
  if {![dict get $pure $name]} {
    return 0
  }
  dict for {child entry} $nets {
    if {[dict get $entry parent] eq $name && ![subtree_pure $nets $pure $child]} {
      return 0
    }
  }
  return 1
}

# the tree net of a sense, at most this deep, whose driver is nearest an instance
proc nearest_tree_net {tree sense near {depth_limit 64}} {
  set best ""
  set best_distance 0
  lassign [inst_xy $near] target_x target_y
  dict for {name entry} [dict get $tree nets] {
    if {[dict get $entry sense] != $sense || [dict get $entry depth] > $depth_limit} {
      continue
    }
    lassign [inst_xy [[driver_of [dict get $entry net]] getInst]] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [dict get $entry net]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no reset net of sense $sense within depth $depth_limit"
  }
  return $best
}

# groups of at most size items {object x y}, split at the median of the
# longer side
proc cluster {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cluster [lrange $sorted 0 [expr {$half - 1}]] $size] [cluster [lrange $sorted $half end] $size]]
}

proc centroid {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 1]
    incr y [lindex $item 2]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc iterm_item {iterm sense} {
  lassign [inst_xy [$iterm getInst]] x y
  return [list [list $iterm $sense] $x $y]
}

# Leaf buffers take the counter pins of shared nets. Trunk drivers, a
# buffer for the root's sense and an inverter for the other, feed the leaf
# buffers and the moved tree buffers from the counter-reset gate.
proc build_counter_tree {root root_sense sinks leaf_master buffer_master inverter_master leaf_size trunk_size} {
  set trunk_loads [dict create 0 {} 1 {}]
  foreach sense {0 1} {
    set items {}
    foreach pin [dict get $sinks pins] {
      lassign $pin iterm pin_sense
      if {$pin_sense == $sense} {
        lappend items [iterm_item $iterm $sense]
      }
    }
    if {$items eq ""} {
      continue
    }
    set index 0
    foreach group [cluster $items $leaf_size] {
      lassign [centroid $group] x y
      set name eco_counter_reset_leaf${sense}_$index
      set inst [new_inst $name $leaf_master $x $y]
      set net [new_net ${name}_out]
      move_pin [$inst findITerm Y] $net
      foreach item $group {
        move_pin [lindex $item 0 0] $net
      }
      dict lappend trunk_loads $sense [iterm_item [$inst findITerm A] $sense]
      incr index
    }
  }
  foreach buffer [dict get $sinks buffers] {
    lassign $buffer iterm sense
    dict lappend trunk_loads $sense [iterm_item $iterm $sense]
  }

  set drivers {}
  foreach sense {0 1} {
    set index 0
    foreach group [cluster [dict get $trunk_loads $sense] $trunk_size] {
      if {$group eq ""} {
        continue
      }
      lassign [centroid $group] x y
      set name eco_counter_reset_trunk${sense}_$index
      set master [expr {$sense == $root_sense ? $buffer_master : $inverter_master}]
      set inst [new_inst $name $master $x $y]
      move_pin [$inst findITerm A] $root
      set net [new_net ${name}_out]
      move_pin [$inst findITerm Y] $net
      foreach item $group {
        move_pin [lindex $item 0 0] $net
      }
      lappend drivers $inst
      incr index
    }
  }
  return [dict create drivers $drivers]
}

# scan chain list as the stitch wrote it: a header line a chain, then its flops
proc read_chain_file {path} {
  set file [open $path]
  set chains {}
  foreach line [split [read $file] \n] {
    if {[string match "chain *" $line]} {
      lappend chains [dict create header [lrange $line 1 3] flops {}]
    } elseif {[string match "  *" $line]} {
      set chain [lindex $chains end]
      dict lappend chain flops [string trim $line]
      lset chains end $chain
    } elseif {[string trim $line] ne ""} {
      error "$path: cannot read '$line'"
    }
  }
  close $file
  return $chains
}

proc write_chain_file {chains path} {
  set out [open $path w]
  foreach chain $chains {
    set length [llength [dict get $chain flops]]
    puts $out "chain [join [dict get $chain header]] $length [expr {$length % 2}]"
    foreach flop [dict get $chain flops] {
      puts $out "  $flop"
    }
  }
  close $out
}

# The new flop goes ahead of the nearest flop of a chain on the same clock:
# it takes that flop's scan input, and its QN feeds that flop's SI.
proc insert_in_chain {chains flop} {
  set block [ord::get_db_block]
  set clock [clock_source [$flop findITerm CLK]]
  lassign [inst_xy $flop] x y
  set best ""
  for {set chain_index 0} {$chain_index < [llength $chains]} {incr chain_index} {
    set chain [lindex $chains $chain_index]
    if {[lindex [dict get $chain header] 2] ne $clock} {
      continue
    }
    set position 0
    foreach name [dict get $chain flops] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "chain flop $name is not in the design"
      }
      lassign [inst_xy $inst] other_x other_y
      set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $chain_index $position $inst]
      }
      incr position
    }
  }
  if {$best eq ""} {
    error "no chain on clock $clock for [$flop getName]"
  }
  lassign $best distance chain_index position next
  set next_si [$next findITerm SI]
  move_pin [$flop findITerm SI] [$next_si getNet]
  move_pin $next_si [[$flop findITerm QN] getNet]
  set chain [lindex $chains $chain_index]
  dict set chain flops [linsert [dict get $chain flops] $position [$flop getName]]
  lset chains $chain_index $chain
  puts "eco: [$flop getName] on chain [lindex [dict get $chain header] 0] ahead of [$next getName]"
  return $chains
}

proc destroy_changed_wires {} {
  set block [ord::get_db_block]
  set count 0
  foreach name [dict keys $::eco_changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "eco: [dict size $::eco_changed_nets] nets changed, $count wires taken up"
}

proc report_new_cells {base_cells path} {
  set base [dict create]
  foreach inst $base_cells {
    dict set base [$inst getName] 1
  }
  set out [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $base [$inst getName]] || [[$inst getMaster] isFiller] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    puts $out "[$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]"
  }
  close $out
}
