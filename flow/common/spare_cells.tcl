# spare cell groups for later metal-only changes

# cells of one group, lower row then upper row: name, master
set spare_lower {
  sdf0 SDFHx1_ASAP7_75t_R
  sdf1 SDFHx1_ASAP7_75t_R
  icg ICGx1_ASAP7_75t_R
}
set spare_upper {
  buf0 BUFx2_ASAP7_75t_R
  buf1 BUFx2_ASAP7_75t_R
  inv0 INVx1_ASAP7_75t_R
  inv1 INVx1_ASAP7_75t_R
  nand0 NAND2x1_ASAP7_75t_R
  nand1 NAND2x1_ASAP7_75t_R
  nor0 NOR2x1_ASAP7_75t_R
  nor1 NOR2x1_ASAP7_75t_R
  ao21 AO21x1_ASAP7_75t_R
  oa21 OA21x2_ASAP7_75t_R
  xor2 XOR2x1_ASAP7_75t_R
  tiehi TIEHIx1_ASAP7_75t_R
  tielo TIELOx1_ASAP7_75t_R
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell master $name is in no LEF that the stage read"
  }
  return $master
}

proc spare_row_width {cells} {
  set width 0
  foreach {name master} $cells {
    incr width [[spare_master $master] getWidth]
  }
  return $width
}

proc spare_group_area {} {
  set area 0.0
  foreach {name master} [concat $::spare_lower $::spare_upper] {
    set cell [spare_master $master]
    set area [expr {$area + [microns [$cell getWidth]] * [microns [$cell getHeight]]}]
  }
  return $area
}

# the net that a port's loads are on, behind its pin buffer if it has one
proc spare_port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "port $port is missing or unconnected"
  }
  set net [$bterm getNet]
  set label [regsub -all {[^A-Za-z0-9]+} $port _]
  foreach iterm [$net getITerms] {
    if {[regexp "^${label}_port\\d*\$" [[$iterm getInst] getName]]} {
      return [[[$iterm getInst] getFirstOutput] getNet]
    }
  }
  return $net
}

# registers with their place and clock port
proc spare_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      continue
    }
    set port [clock_source $clock_pin]
    if {$port eq ""} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend registers [list $x $y $port]
  }
  return $registers
}

# Each clock's registers span a box. A group inside the box of a clock with
# fewer registers takes that clock (pclk beside the APB registers), and any
# other group the clock with the most.
proc spare_domain_boxes {registers} {
  set boxes {}
  foreach register $registers {
    lassign $register x y port
    if {![dict exists $boxes $port]} {
      dict set boxes $port [list 0 $x $y $x $y]
    }
    lassign [dict get $boxes $port] count x0 y0 x1 y1
    dict set boxes $port [list [expr {$count + 1}] [expr {min($x0, $x)}] [expr {min($y0, $y)}] \
      [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
  set order {}
  dict for {port box} $boxes {
    lappend order [concat $port $box]
  }
  return [lsort -integer -index 1 $order]
}

proc spare_domain {domain_boxes x y reach} {
  foreach entry [lrange $domain_boxes 0 end-1] {
    lassign $entry port count x0 y0 x1 y1
    if {$x >= $x0 - $reach && $x <= $x1 + $reach && $y >= $y0 - $reach && $y <= $y1 + $reach} {
      return $port
    }
  }
  return [lindex $domain_boxes end 0]
}

proc spare_overlaps {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}

# row segment that holds the span x0..x1 at height y, or NULL
proc spare_row_at {rows_at x0 x1 y} {
  if {![dict exists $rows_at $y]} {
    return NULL
  }
  foreach row [dict get $rows_at $y] {
    set box [$row getBBox]
    if {[$box xMin] <= $x0 && $x1 <= [$box xMax]} {
      return $row
    }
  }
  return NULL
}

# lower-left site of a free two-row span near x, y: rows and sites only,
# clear of every fixed cell and earlier group
proc spare_site {rows_at boxes x y width reach site_width row_height origin_x origin_y} {
  set base_x [expr {$origin_x + $site_width * round(double($x - $width / 2 - $origin_x) / $site_width)}]
  set base_y [expr {$origin_y + $row_height * round(double($y - $row_height - $origin_y) / $row_height)}]
  set near {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 > $x - $reach - $width && $bx0 < $x + $reach + $width && $by1 > $y - $reach && $by0 < $y + $reach} {
      lappend near $box
    }
  }
  set steps [expr {int($reach / $site_width)}]
  for {set step 0} {$step <= $steps} {incr step} {
    foreach dy {0 1 -1 2 -2} {
      foreach sign {1 -1} {
        set x0 [expr {$base_x + $sign * $step * $site_width}]
        set y0 [expr {$base_y + $dy * $row_height}]
        set x1 [expr {$x0 + $width}]
        set lower [spare_row_at $rows_at $x0 $x1 $y0]
        set upper [spare_row_at $rows_at $x0 $x1 [expr {$y0 + $row_height}]]
        if {$lower eq "NULL" || $upper eq "NULL"} {
          continue
        }
        if {![spare_overlaps $x0 $y0 $x1 [expr {$y0 + 2 * $row_height}] $near]} {
          return [list $x0 $y0 $lower $upper]
        }
      }
    }
  }
  return {}
}

proc spare_place_row {cells group x y row} {
  set block [ord::get_db_block]
  set placed {}
  foreach {name master} $cells {
    set cell [spare_master $master]
    set inst [odb::dbInst_create $block $cell [format "eco_spare_g%02d_%s" $group $name]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend placed $name $inst
    incr x [$cell getWidth]
  }
  return $placed
}

proc spare_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# Gate inputs go to the group's tie-low cell and outputs stay open. The
# sequential spares are live but idle: the clock gate is on the domain's
# clock with both enables on scan_en, and each flop loads its own QN.
proc spare_wire {group cells clock_net enable_net} {
  set block [ord::get_db_block]
  set prefix [format "eco_spare_g%02d" $group]
  set low [odb::dbNet_create $block ${prefix}_lo]
  set high [odb::dbNet_create $block ${prefix}_hi]
  spare_connect [dict get $cells tielo] L $low
  spare_connect [dict get $cells tiehi] H $high

  set icg [dict get $cells icg]
  set gated [odb::dbNet_create $block ${prefix}_gclk]
  spare_connect $icg CLK $clock_net
  spare_connect $icg ENA $enable_net
  spare_connect $icg SE $enable_net
  spare_connect $icg GCLK $gated
  foreach name {sdf0 sdf1} {
    set flop [dict get $cells $name]
    set state [odb::dbNet_create $block ${prefix}_${name}_qn]
    spare_connect $flop CLK $gated
    spare_connect $flop QN $state
    spare_connect $flop D $state
    spare_connect $flop SI $state
    spare_connect $flop SE $enable_net
  }

  dict for {name inst} $cells {
    if {$name in {sdf0 sdf1 icg tiehi tielo}} {
      continue
    }
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        spare_connect $inst [$mterm getName] $low
      }
    }
    $inst setDoNotTouch 1
  }
  foreach name {tiehi tielo} {
    [dict get $cells $name] setDoNotTouch 1
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
}

# Groups on a grid of about the given pitch (x, or x and y) over the
# extent of the rows, each at the free span nearest its point; a point with
# no span within half a step is left out.
proc insert_spare_cells {pitch enable_port list_file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rows [$block getRows]
  set width [expr {max([spare_row_width $::spare_lower], [spare_row_width $::spare_upper])}]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set origin_x [[[lindex $rows 0] getBBox] xMin]
  set origin_y [$core yMin]
  set rows_at {}
  foreach row $rows {
    dict lappend rows_at [[$row getBBox] yMin] $row
  }

  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
      } else {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set domain_boxes [spare_domain_boxes [spare_registers]]
  if {$domain_boxes eq ""} {
    error "no register traces to a clock port"
  }
  foreach entry $domain_boxes {
    lassign $entry port count x0 y0 x1 y1
    puts [format "spare cells: %d registers on %s within %.2f %.2f %.2f %.2f" $count $port \
      [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
  }
  set enable_net [spare_port_net $enable_port]
  set left [$core xMax]
  set bottom [$core yMax]
  set right [$core xMin]
  set top [$core yMin]
  foreach row $rows {
    set box [$row getBBox]
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
  }
  lassign [concat $pitch $pitch] pitch_x pitch_y
  set columns [expr {max(1, round(($right - $left) / double([dbu $pitch_x])))}]
  set lines [expr {max(1, round(($top - $bottom) / double([dbu $pitch_y])))}]
  set step_x [expr {($right - $left) / double($columns)}]
  set step_y [expr {($top - $bottom) / double($lines)}]
  set reach [expr {round(min($step_x, $step_y) / 2)}]

  set out [open $list_file.partial w]
  puts $out "# generated by the placement stage (flow/common/spare_cells.tcl); checked against every later stage's database"
  puts $out "# instance cell x_um y_um group domain"
  set group 0
  set skipped 0
  set domains {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round($left + ($column + 0.5) * $step_x)}]
      set y [expr {round($bottom + ($line + 0.5) * $step_y)}]
      set found [spare_site $rows_at $boxes $x $y $width $reach $site_width $row_height $origin_x $origin_y]
      if {$found eq ""} {
        incr skipped
        continue
      }
      lassign $found x0 y0 lower upper
      set domain [spare_domain $domain_boxes $x0 $y0 $reach]
      set cells [concat [spare_place_row $::spare_lower $group $x0 $y0 $lower] \
        [spare_place_row $::spare_upper $group $x0 [expr {$y0 + $row_height}] $upper]]
      spare_wire $group $cells [spare_port_net $domain] $enable_net
      lappend boxes [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + 2 * $row_height}]]
      dict for {name inst} $cells {
        lassign [$inst getLocation] ix iy
        puts $out [format "%s %s %.3f %.3f %d %s" [$inst getName] [[$inst getMaster] getName] \
          [microns $ix] [microns $iy] $group $domain]
      }
      dict incr domains $domain
      incr group
    }
  }
  close $out
  file rename -force $list_file.partial $list_file
  set area [expr {$group * [spare_group_area]}]
  puts [format "spare cells: %d groups (%s) on a grid of %d by %d at %.2f by %.2f um, %d points without room, %.1f um2" \
    $group $domains $columns $lines [microns $step_x] [microns $step_y] $skipped $area]
  return $group
}

# every spare cell of the list still there, of its cell, in its place and fixed
proc check_spare_cells {list_file} {
  set block [ord::get_db_block]
  set faults {}
  set count 0
  set listed {}
  set in [open $list_file]
  while {[gets $in line] >= 0} {
    if {[string match #* $line]} {
      continue
    }
    lassign $line name master x y
    dict set listed $name 1
    incr count
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is gone"
      continue
    }
    lassign [$inst getLocation] ix iy
    if {[[$inst getMaster] getName] ne $master} {
      lappend faults "$name is [[$inst getMaster] getName], not $master"
    }
    if {abs([microns $ix] - $x) > 0.0005 || abs([microns $iy] - $y) > 0.0005} {
      lappend faults "$name moved"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
  }
  close $in
  foreach inst [$block getInsts] {
    if {[string match eco_spare* [$inst getName]] && ![dict exists $listed [$inst getName]]} {
      lappend faults "[$inst getName] is not in $list_file"
    }
  }
  if {$faults ne ""} {
    error "spare cells changed: [join [lrange $faults 0 9] {; }]"
  }
  puts "spare cells: $count in place"
}

# The spare flops come off their gates while the tree is built, so that each
# spare gate is a sink like a register; the tree builder had balanced each
# gate's two idle flops against the registers with chains of delay
# buffers. Afterwards the flops go back on their gate's output.
proc spare_flops_off_tree {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^eco_spare_g\d+_sdf\d$} [$inst getName]]} {
      continue
    }
    set pin [$inst findITerm CLK]
    lappend flops [list $pin [$pin getNet]]
    $pin disconnect
  }
  return $flops
}

proc spare_flops_on_gates {flops} {
  foreach flop $flops {
    lassign $flop pin net
    $pin connect $net
  }
  if {$flops ne ""} {
    puts "clock tree: [llength $flops] spare flops back on their gates"
  }
}

# Each spare gate was a sink of its domain's tree, above every functional
# gate, and the builder spread ungated branches over the level to reach the
# groups: the bank's ungated tree grew from 28 to 87 cells and the idle ratio
# from 9.33% to 15.31%. The spare gates now come off the tree while it is
# built and then go on the nearest clock net of their domain that a
# functional clock gate feeds, which stops in idle, adds a pin and a short
# wire, and no buffer. Nets that clock a macro are left alone.
proc spare_gates_off_tree {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^eco_spare_g\d+_icg$} [$inst getName]]} {
      continue
    }
    set pin [$inst findITerm CLK]
    lappend gates [list $pin [$pin getNet]]
    $pin disconnect
  }
  return $gates
}

# clock nets below a root net, each with 1 where a clock gate lies between
proc spare_clock_nets {root} {
  set found [dict create]
  set queue [list [list $root 0]]
  while {$queue ne ""} {
    set queue [lassign $queue item]
    lassign $item net gated
    if {[dict exists $found $net]} {
      continue
    }
    dict set found $net $gated
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match eco_spare* [$inst getName]]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        set below 1
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set below $gated
      } else {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $below]
      }
    }
  }
  return $found
}

proc spare_gates_on_gated_nets {gates} {
  set roots [dict create]
  foreach gate $gates {
    dict lappend roots [lindex $gate 1] [lindex $gate 0]
  }
  set count 0
  set farthest 0
  set far_name ""
  dict for {root pins} $roots {
    set pins_at {}
    dict for {net gated} [spare_clock_nets $root] {
      if {!$gated} {
        continue
      }
      set macro 0
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set macro 1
        }
      }
      if {$macro} {
        continue
      }
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
          lappend pins_at [list $x $y $net]
        }
      }
    }
    if {$pins_at eq ""} {
      error "no gated clock net below [$root getName] for the spare gates"
    }
    foreach pin $pins {
      lassign [$pin getAvgXY] ok x y
      set best ""
      foreach candidate $pins_at {
        lassign $candidate cx cy net
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set best_net $net
        }
      }
      $pin connect $best_net
      incr count
      if {$best > $farthest} {
        set farthest $best
        set far_name [[$pin getInst] getName]
      }
    }
  }
  if {$count > 0} {
    puts [format "clock tree: %d spare gates on gated clock nets, the farthest %.1f um from its net (%s)" \
      $count [microns $farthest] $far_name]
  }
}
