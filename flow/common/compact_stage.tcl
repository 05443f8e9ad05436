# A stage of the compact derivative runs the base level's script, unchanged,
# through the grade's wrapper (flow/common/grade_stage.tcl) with the
# derivative's settings (flow/LEVEL/config.tcl). This file adds the
# derivative's own steps, which are put in each time the stage has read
# flow/common/procs.tcl.

proc compact_after_source {command code result op} {
  if {$code == 0 && [lindex $command end] eq "flow/common/procs.tcl"} {
    compact_steps
  }
}
# the trace stays on the command when the grade's wrapper renames it
trace add execution source leave compact_after_source

proc compact_steps {} {
  if {[llength [info procs save_stage_compact]] > 0} {
    rename save_stage_compact ""
  }
  rename save_stage save_stage_compact
  proc save_stage {name} {
    if {$name eq "2_pdn" && [info exists ::feed_array_centred]} {
      feed_array_phased
    }
    return [save_stage_compact $name]
  }
  if {[llength [info commands repair_timing_grade]] == 0} {
    rename repair_timing repair_timing_grade
    proc repair_timing {args} {
      set stage [file rootname [file tail $::env(FLOW_STAGE_SCRIPT)]]
      if {$stage eq "eco" && "-hold" in $args && "-setup_margin" ni $args && [info exists ::setup_floor_eco]} {
        lappend args -setup_margin $::setup_floor_eco
      }
      set margin [lsearch -exact $args -hold_margin]
      if {$margin >= 0 && [info exists ::hold_margin_$stage]} {
        lset args [expr {$margin + 1}] [set ::hold_margin_$stage]
      }
      return [uplevel 1 [list repair_timing_grade {*}$args]]
    }
  }
  if {[llength [info commands pdngen_compact]] == 0} {
    rename pdngen pdngen_compact
    proc pdngen {args} {
      set result [uplevel 1 [list pdngen_compact {*}$args]]
      if {[info exists ::m6_edge_straps_trimmed]} {
        trim_edge_straps M6
      }
      if {[info exists ::row_end_straps]} {
        row_end_straps M5 $::strap_pitch_m5
      }
      return $result
    }
  }
}

# The bank's grid stage sets an odd number of M6 straps symmetric about the
# core's middle, VDD at both ends, so that mirrored copies share the top's
# M8 grid. On the compact core of 54.27 um the pattern's next strap, a VSS
# one, starts inside the core's top edge although it does not fit below it,
# and the grid builder lays it. Straps of the core's grid on the layer that
# do not fit inside the core are taken out with their vias, which leaves
# the pattern that the stage's symmetry check asks for.
proc trim_edge_straps {layer} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set removed {}
  foreach net {VDD VSS} {
    set spans {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer || [$box getDX] <= [$box getDY]} {
          continue
        }
        if {[$box yMax] > [$core yMax] || [$box yMin] < [$core yMin]} {
          lappend spans [list [$box yMin] [$box yMax]]
          lappend removed [format "%s %.3f" $net [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
          odb::dbSBox_destroy $box
        }
      }
    }
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        if {[[$via getTopLayer] getName] ne $layer} {
          continue
        }
        lassign [$box getViaXY] x y
        foreach span $spans {
          if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
            odb::dbSBox_destroy $box
            break
          }
        }
      }
    }
    # and its shape in the net's pin
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq $layer && ([$box yMax] > [$core yMax] || [$box yMin] < [$core yMin])} {
            odb::dbBox_destroy $box
          }
        }
      }
    }
  }
  puts "grid: [llength $removed] $layer straps past the core's edge taken out: [join $removed {, }]"
}

# The top's grid stage writes its feed points as a bump array centred on a
# VSS column, which leaves VDD four columns on a die narrower than 250 um.
# The chip's array is set against the die instead: both rails' columns, half
# a pitch apart, are centred on the die as one array, and so are the rows,
# unless feed_array_from gives the first column and row. The points are
# written again in place of the stage's, and the stage fails where a rail
# has fewer than feed_points_least.
proc feed_array_phased {} {
  global build_dir feed_pitch feed_points_least
  set die [[ord::get_db_block] getDieArea]
  set width [microns [$die xMax]]
  set height [microns [$die yMax]]
  set step [expr {$feed_pitch / 2}]
  set columns [expr {int(floor($width / $step + 1e-9)) + 1}]
  if {($columns - 1) * $step > $width - 1e-9} {
    incr columns -1
  }
  set first_x [expr {($width - ($columns - 1) * $step) / 2}]
  set rows [expr {int(floor($height / $feed_pitch + 1e-9)) + 1}]
  if {($rows - 1) * $feed_pitch > $height - 1e-9} {
    incr rows -1
  }
  set first_y [expr {($height - ($rows - 1) * $feed_pitch) / 2}]
  if {[info exists ::feed_array_from]} {
    lassign $::feed_array_from first_x first_y
    if {$first_x < 0 || $first_x + ($columns - 1) * $step > $width || $first_y < 0 || $first_y + ($rows - 1) * $feed_pitch > $height} {
      error "a feed array from $first_x $first_y um leaves the die"
    }
  }

  set out [open $build_dir/power_sources.toml w]
  set points_file [open $build_dir/stack_points.txt w]
  puts $out "# generated by the top's power-grid stage (flow/kpd_top/pdn.tcl) with the compact derivative's feed array\
(flow/common/compact_stage.tcl), one point a rail every $feed_pitch um, the array's columns from [format %.3f $first_x] um\
and its rows from [format %.3f $first_y] um"
  puts $out "\[power\]"
  set phase [dict create]
  foreach net {VDD VSS} start {0 1} {
    set straps [centres_x [supply_boxes $net M9]]
    if {$straps eq ""} {
      error "no $net straps on M9 for the feed points"
    }
    set points {}
    set xs {}
    for {set row 0} {$row < $rows} {incr row} {
      set y [expr {$first_y + $row * $feed_pitch}]
      for {set column $start} {$column < $columns} {incr column 2} {
        set x [expr {$first_x + $column * $step}]
        set nearest [nearest $straps $x]
        lappend points [format {["M9", %.3f, %.3f]} $nearest $y]
        puts $points_file [format "%s %.3f %.3f" $net $nearest $y]
        lappend xs $x
      }
    }
    puts $out "sources.$net = \[[join $points {, }]\]"
    set count [llength $points]
    puts [format "%s fed at %d points, %d columns from %.3f um and %d rows from %.3f um" \
      $net $count [expr {$count / $rows}] [lindex $xs 0] $rows $first_y]
    dict set phase $net [list $count [lindex $xs 0]]
  }
  close $out
  close $points_file
  dict for {net figures} $phase {
    if {[lindex $figures 0] < $feed_points_least} {
      error "$net has [lindex $figures 0] feed points, fewer than $feed_points_least"
    }
  }
}

# Drop estimate on the compact bank's placed trial: the worst points of both
# rails lie at the ends of the rows cut by the way macros' halos, where a
# rail is fed by the nearest core strap of its net alone, up to 2.7 um back
# along the row. Where that strap is more than half the strap pitch back, a
# strap of the net is added 0.3 um inside the row end (0.6 um where that
# place is taken), over the rows that
# end there, with the vias that the grid builder used on that strap: to
# each of the net's rails that cross it and to each M6 strap of the net.
proc row_end_straps {layer pitch} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set inset [dbu 0.3]
  # row ends and starts inside the core, with the rows at each
  set ends [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] < [$core xMax] - [dbu 0.1]} {
      dict lappend ends [list right [$box xMax]] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[$box xMin] > [$core xMin] + [dbu 0.1]} {
      dict lappend ends [list left [$box xMin]] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set added {}
  dict for {end rows} $ends {
    lassign $end side edge
    set low [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
    set high [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]
    set inward [expr {$side eq "right" ? -1 : 1}]
    # strap centres of both nets over the rows' span, kept clear by the inset
    set taken {}
    foreach net {VDD VSS} {
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq $layer && [$box getDY] > [$box getDX]
              && [$box yMax] >= $low && [$box yMin] <= $high} {
            lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
          }
        }
      }
    }
    foreach net {VDD VSS} {
      # the nearest strap of the net back along the rows, over their span
      set nearest ""
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne $layer || [$box getDY] <= [$box getDX]
              || [$box yMax] < $high || [$box yMin] > $low} {
            continue
          }
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
          set back [expr {$side eq "right" ? $edge - $centre : $centre - $edge}]
          if {$back > 0 && ($nearest eq "" || $back < [lindex $nearest 1])} {
            set nearest [list $box $back $centre]
          }
        }
      }
      if {$nearest eq "" || [lindex $nearest 1] <= [dbu [expr {$pitch / 2}]]} {
        continue
      }
      lassign $nearest strap back centre
      set half [expr {[$strap getDX] / 2}]
      set x [expr {$edge + $inward * $inset}]
      while {[llength [lmap taken_x $taken {expr {abs($taken_x - $x) < $inset ? 1 : [continue]}}]] > 0} {
        set x [expr {$x + $inward * $inset}]
      }
      lappend taken $x
      # The strap's vias, and the small patches that the grid builder lays
      # where two vias of a stack have different enclosures, so that their
      # union stays a rectangle.
      set vias {}
      set patches {}
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            lassign [$box getViaXY] vx vy
            if {$vx == $centre && $vy >= $low && $vy <= $high} {
              lappend vias [list [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}] $vy]
            }
          } elseif {$box ne $strap && ([$box xMin] + [$box xMax]) / 2 == $centre && [$box getDY] < [dbu 1.0]
                    && ([$box yMin] + [$box yMax]) / 2 >= $low && ([$box yMin] + [$box yMax]) / 2 <= $high} {
            lappend patches [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
      set tech_layer [[[ord::get_db] getTech] findLayer $layer]
      set shift [expr {$x - $centre}]
      odb::dbSBox_create $swire $tech_layer [expr {$x - $half}] $low [expr {$x + $half}] $high STRIPE
      foreach via $vias {
        odb::dbSBox_create $swire [lindex $via 0] $x [lindex $via 1] STRIPE
      }
      foreach patch $patches {
        lassign $patch patch_layer x0 y0 x1 y1
        odb::dbSBox_create $swire $patch_layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1 STRIPE
      }
      lappend added [format "%s at %.3f um from %.3f to %.3f um, %.3f um inside the row end (the strap back along the rows %.3f um), %d vias and %d patches" \
        $net [microns $x] [microns $low] [microns $high] [microns [expr {abs($x - $edge)}]] [microns $back] [llength $vias] [llength $patches]]
    }
  }
  puts "grid: [llength $added] $layer straps at row ends"
  foreach line $added {
    puts "grid: $line"
  }
}

source flow/common/grade_stage.tcl
