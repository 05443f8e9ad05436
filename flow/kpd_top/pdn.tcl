source flow/common/procs.tcl
source flow/kpd_top/config.tcl

read_physical
read_lef $::env(FLOW_BANK_VIEWS)/$bank_master.lef
read_libraries SS
read_liberty $::env(FLOW_BANK_VIEWS)/${bank_master}_ss.lib
read_db $build_dir/1_floorplan.odb
read_setup
read_layers

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# shapes of a partition's supply pin on one layer, as boxes in the top's frame
proc pin_boxes {inst net layer} {
  set boxes {}
  set transform [$inst getTransform]
  foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne $layer} {
        continue
      }
      set box [odb::Rect]
      $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      $transform apply $box
      lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  return $boxes
}

# supply wires of one net and layer, as boxes
proc supply_boxes {net layer} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} {
        continue
      }
      lappend boxes [list [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]]
    }
  }
  return $boxes
}

proc centres_y {boxes} {
  return [lsort -unique -real [lmap box $boxes {format %.4f [expr {([lindex $box 1] + [lindex $box 3]) / 2}]}]]
}

proc centres_x {boxes} {
  return [lsort -unique -real [lmap box $boxes {format %.4f [expr {([lindex $box 0] + [lindex $box 2]) / 2}]}]]
}

proc nearest {values target} {
  set best ""
  foreach value $values {
    if {$best eq "" || abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}

# a via of the kit's generate rule, rows by columns of square cuts
proc make_via {name rule rows cols cut pitch enclosure} {
  set tech [[ord::get_db] getTech]
  set generate [$tech findViaGenerateRule $rule]
  set params [odb::dbViaParams]
  lassign [split $rule _] top bottom
  $params setTopLayer [$tech findLayer $top]
  $params setBottomLayer [$tech findLayer $bottom]
  $params setCutLayer [[$tech findLayer $bottom] getUpperLayer]
  $params setXCutSize [dbu $cut]
  $params setYCutSize [dbu $cut]
  $params setXCutSpacing [dbu [expr {$pitch - $cut}]]
  $params setYCutSpacing [dbu [expr {$pitch - $cut}]]
  $params setNumCutRows $rows
  $params setNumCutCols $cols
  foreach side {Top Bottom} {
    $params setX${side}Enclosure [dbu [lindex $enclosure 0]]
    $params setY${side}Enclosure [dbu [lindex $enclosure 1]]
  }
  set via [odb::dbVia_create [ord::get_db_block] $name]
  $via setViaGenerateRule $generate
  $via setViaParams $params
  return $via
}

proc cut_count {span cut pitch} {
  return [expr {int(floor(($span - $cut) / $pitch + 1e-6)) + 1}]
}

# The band's M6 straps continue those of the partitions. A strap offset is
# taken from the core's edge to the strap's centre line.
set banks [lmap name $bank_instances {$block findInst $name}]
set vdd [centres_y [pin_boxes [lindex $banks 0] VDD M6]]
set vss [centres_y [pin_boxes [lindex $banks 0] VSS M6]]
set supply_pitch [expr {[lindex $vdd 1] - [lindex $vdd 0]}]
set offset_m6 [expr {fmod([lindex $vdd 0] - $core_y + 100 * $supply_pitch, $supply_pitch)}]
if {abs(fmod([lindex $vss 0] - [lindex $vdd 0] + $supply_pitch, $supply_pitch) - $supply_pitch / 2) > 0.002} {
  error "$bank_master VSS straps are not half a pitch from its VDD straps"
}

# M9 pairs, VDD left of VSS, centred on the partitions' stack columns and
# on every point between them at the pair pitch. The pairs stand twice as
# dense as the columns, so that the via stacks, which the deck holds to two
# V6 bars each, land twice as often on the M6 straps.
set pair_pitch $m9_pair_pitch
if {abs(fmod($stack_column_pitch / 2, $pair_pitch)) > 1e-6} {
  error "M9 pairs every $pair_pitch um miss the partitions' stack columns every [expr {$stack_column_pitch / 2}] um"
}
set bank_box [[lindex $banks 0] getBBox]
set column [expr {([microns [$bank_box xMin]] + [microns [$bank_box xMax]]) / 2 + $pair_pitch}]
set pair_offset [expr {($strap_width_m9 + $strap_gap_m9) / 2}]
set offset_m9 [expr {fmod($column - $pair_offset - $core_x + 100 * $pair_pitch, $pair_pitch)}]
puts [format "M6 straps every %.3f um from %.3f um, M9 pairs every %.3f um from %.3f um" \
  $supply_pitch $offset_m6 $pair_pitch $offset_m9]

# nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# band rails and straps, M9 over the whole die, stacked vias from M6 to M9
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $strap_width_m5 -spacing [expr {$strap_pitch_m5 / 2 - $strap_width_m5}] \
  -pitch $strap_pitch_m5 -offset $strap_offset_m5
add_pdn_stripe -grid top -layer M6 -width $strap_width_m6 -spacing [expr {$supply_pitch / 2 - $strap_width_m6}] \
  -pitch $supply_pitch -offset $offset_m6 -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $strap_width_m9 -spacing $strap_gap_m9 \
  -pitch $pair_pitch -offset $offset_m9 -starts_with POWER -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# A stack from M6 to M9 is two V6 bars wide, so that its M7 pad stays
# under the deck's 640 nm limit on the width of M7, with the bars 52 nm
# apart for the 45 nm that V6 needs. Stacks across the whole M9 strap broke
# both rules.
add_pdn_connect -grid top -layers {M6 M9} -cut_pitch $cut_pitch_upper -max_columns $stack_columns_upper

# partitions, from M9 down to their M6 straps
define_pdn_grid -name partitions -macro -cells $bank_master -voltage_domains CORE -halo 0
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch $cut_pitch_upper -max_columns $stack_columns_upper

# stack macros get M5 straps of their own across their M4 supply pins
define_pdn_grid -name stacks -macro -cells $macro_masters -voltage_domains CORE -halo $macro_halo -starts_with POWER
add_pdn_stripe -grid stacks -layer M5 -width $macro_strap_width_m5 -pitch $macro_strap_pitch_m5 \
  -spacing [expr {$macro_strap_pitch_m5 / 2 - $macro_strap_width_m5}] -offset [expr {$macro_strap_pitch_m5 / 4}]
add_pdn_connect -grid stacks -layers {M4 M5}
add_pdn_connect -grid stacks -layers {M5 M6}

file delete -force $build_dir/2_pdn_failed_vias.rpt
pdngen -failed_via_report $build_dir/2_pdn_failed_vias.rpt
if {[file exists $build_dir/2_pdn_failed_vias.rpt] && [file size $build_dir/2_pdn_failed_vias.rpt] > 0} {
  error "power grid has vias that could not be made, see $build_dir/2_pdn_failed_vias.rpt"
}

# M8 straps over every M6 strap of the band and the partitions, across the die.
# They are drawn here rather than by pdngen, which stops on channels it cannot
# repair (PDN-0179) as soon as M8 straps lie over M6 straps that it stacks to M9.
# Each strap joins the M8 landing of every stack beneath it, and is 1 um
# from the next, the deck's spacing for long M8 edges.
set m8_rows [dict create]
foreach net {VDD VSS} {
  set m6 [supply_boxes $net M6]
  foreach inst $banks {
    lappend m6 {*}[pin_boxes $inst $net M6]
  }
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set m8 [[[ord::get_db] getTech] findLayer M8]
  dict set m8_rows $net [centres_y $m6]
  foreach centre [dict get $m8_rows $net] {
    odb::dbSBox_create $swire $m8 0 [dbu [expr {$centre - $strap_width_m8 / 2}]] \
      [dbu $die_width] [dbu [expr {$centre + $strap_width_m8 / 2}]] STRIPE
  }
  puts "$net: [llength [dict get $m8_rows $net]] M8 straps"
}

# pdngen gives every cut layer of a stack the two columns of its V6 bars,
# which leaves six V7 and six V8 cuts and most of the stack's resistance.
# The V7 cuts of every stack with two V6 bars are redrawn at the kit's V7
# pitch across its M7 pad, and the V8 cuts go, for the arrays below.
set m7 [[[ord::get_db] getTech] findLayer M7]
set stack_v6 ""
set full [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL"
          && [[[$box getBlockVia] getBottomLayer] getName] eq "M6"
          && [[[$box getBlockVia] getViaParams] getNumCutCols] == $stack_columns_upper} {
        dict set full [$box getViaXY] 1
        set stack_v6 [$box getBlockVia]
      }
    }
  }
}
foreach box [$stack_v6 getBoxes] {
  if {[$box getTechLayer] eq $m7} {
    set pad_width [microns [expr {[$box xMax] - [$box xMin]}]]
  }
}
set v7_cut 0.032
set v7_enclosure 0.011
set v7_columns [cut_count [expr {$pad_width - 2 * $v7_enclosure}] $v7_cut $cut_pitch_v7]
set v7_rows [cut_count [expr {$strap_width_m6 - 2 * $v7_enclosure}] $v7_cut $cut_pitch_v7]
set stack_v7 [make_via stack_v7 M8_M7 $v7_rows $v7_columns $v7_cut $cut_pitch_v7 [list \
  [expr {($pad_width - ($v7_columns - 1) * $cut_pitch_v7 - $v7_cut) / 2}] \
  [expr {($strap_width_m6 - ($v7_rows - 1) * $cut_pitch_v7 - $v7_cut) / 2}]]]
set redrawn 0
set dropped 0
foreach net {VDD VSS} {
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  foreach old_wire [[$block findNet $net] getSWires] {
    if {$old_wire eq $swire} {
      continue
    }
    foreach box [$old_wire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      set bottom [[[$box getBlockVia] getBottomLayer] getName]
      if {$bottom eq "M7" && [dict exists $full [$box getViaXY]]} {
        odb::dbSBox_create $swire $stack_v7 {*}[$box getViaXY] STRIPE
        odb::dbSBox_destroy $box
        incr redrawn
      } elseif {$bottom eq "M8"} {
        odb::dbSBox_destroy $box
        incr dropped
      }
    }
  }
}
puts "stacks: $redrawn V7 arrays of ${v7_rows} by ${v7_columns} cuts, $dropped V8 vias taken out"

# Every crossing of an M8 and an M9 strap of a net gets blocks of 4 by 4 V8
# cuts down the middle of the M9 strap, across the M8 strap. One array
# across the whole crossing holds more cuts, but the drop analysis then
# splits the M9 strap into unjoined pieces beside it, so its figure would
# not stand for the layout.
set v8_cut 0.04
set v8_enclosure 0.02
set stack_v8 [make_via stack_v8 M9_M8 $v8_block $v8_block $v8_cut $cut_pitch_v8 [list $v8_enclosure $v8_enclosure]]
set v8_step [expr {$v8_block * $cut_pitch_v8}]
set v8_span [expr {($v8_block - 1) * $cut_pitch_v8 + $v8_cut + 2 * $v8_enclosure}]
set v8_count [expr {2 * int(floor(($strap_width_m8 - $v8_span) / $v8_step / 2 + 1e-6)) + 1}]
set crossings 0
foreach net {VDD VSS} {
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  foreach box [supply_boxes $net M9] {
    set x [dbu [expr {([lindex $box 0] + [lindex $box 2]) / 2}]]
    foreach y [dict get $m8_rows $net] {
      if {$y - $strap_width_m8 / 2 < [lindex $box 1] || $y + $strap_width_m8 / 2 > [lindex $box 3]} {
        continue
      }
      for {set block_index 0} {$block_index < $v8_count} {incr block_index} {
        set dy [expr {($block_index - ($v8_count - 1) / 2) * $v8_step}]
        odb::dbSBox_create $swire $stack_v8 $x [dbu [expr {$y + $dy}]] STRIPE
      }
      incr crossings
    }
  }
}
puts "V8: $v8_count blocks of $v8_block by $v8_block cuts at each of $crossings crossings"

# The partition's own drop run is fed on its stack columns, every half
# column pitch from its middle, half way between the two straps of an M9
# pair. A stack from M6 to M8 of each net is put on every column, so that
# each feed point of that run is a landing in the layout. The column at
# the partition's middle is also where the top's drop analysis hangs the
# partition's current on its straps.
set column_stacks 0
foreach inst $banks {
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set x1 [microns [$box xMax]]
  set middle [expr {($x0 + $x1) / 2}]
  set step [expr {$stack_column_pitch / 2}]
  set columns [list $middle]
  for {set k 1} {$k * $step <= ($x1 - $x0) / 2 - $step / 4} {incr k} {
    lappend columns [expr {$middle - $k * $step}] [expr {$middle + $k * $step}]
  }
  foreach net {VDD VSS} {
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    foreach y [centres_y [pin_boxes $inst $net M6]] {
      foreach x $columns {
        odb::dbSBox_create $swire $stack_v6 [dbu $x] [dbu $y] STRIPE
        odb::dbSBox_create $swire $stack_v7 [dbu $x] [dbu $y] STRIPE
        incr column_stacks
      }
    }
  }
}
puts "partitions: $column_stacks stacks from M6 to M8 on the pair centre lines"

# Each stack column of a partition, symmetric about its middle, has an M9
# strap of both nets within a pair offset. The landing points, in the
# partition's own frame, go to the partition's drop analysis.
set stack_report [open $build_dir/partition_stacks.txt w]
foreach inst $banks {
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set x1 [microns [$box xMax]]
  set mirrored [expr {[$inst getOrient] in {MY R180}}]
  foreach net {VDD VSS} {
    set local {}
    foreach x [centres_x [supply_boxes $net M9]] {
      if {$x > $x0 && $x < $x1} {
        lappend local [format %.3f [expr {$mirrored ? $x1 - $x : $x - $x0}]]
      }
    }
    set local [lsort -real $local]
    for {set column [expr {($x1 - $x0) / 2 - $stack_column_pitch / 2}]} {$column > 0} {set column [expr {$column - $stack_column_pitch}]} {
      foreach wanted [list $column [expr {$x1 - $x0 - $column}]] {
        set nearest [nearest $local $wanted]
        if {$nearest eq "" || abs($nearest - $wanted) > $pair_offset + 0.1} {
          error "[$inst getName] has no $net M9 strap at its stack column [format %.3f $wanted] um"
        }
      }
    }
    puts $stack_report "[$inst getName] [$inst getOrient] $net $local"
  }
}
close $stack_report

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Feed points for the drop analysis, as a bump array centred on the die: one
# point a rail every 50 um each way, in rows shared by both rails with VSS
# half a pitch from VDD along each row. That fits four rows of each rail in
# the die's height, against three when VSS was also half a pitch from VDD
# across the rows, and so leaves no partition edge without bumps of a rail.
set out [open $build_dir/power_sources.toml w]
set points_file [open $build_dir/stack_points.txt w]
puts $out "# generated by the top's power-grid stage (flow/kpd_top/pdn.tcl), one point a rail every $feed_pitch um"
puts $out "\[power\]"
foreach net {VDD VSS} shift {0.5 0.0} {
  set straps [centres_x [supply_boxes $net M9]]
  set points {}
  set first_x [expr {fmod($die_width / 2 + $shift * $feed_pitch, $feed_pitch)}]
  set first_y [expr {fmod($die_height / 2 + $feed_pitch / 2, $feed_pitch)}]
  for {set y $first_y} {$y < $die_height} {set y [expr {$y + $feed_pitch}]} {
    for {set x $first_x} {$x < $die_width} {set x [expr {$x + $feed_pitch}]} {
      set nearest [nearest $straps $x]
      lappend points [format {["M9", %.3f, %.3f]} $nearest $y]
      puts $points_file [format "%s %.3f %.3f" $net $nearest $y]
    }
  }
  puts $out "sources.$net = \[[join $points {, }]\]"
  puts "$net fed at [llength $points] points"
}
close $out
close $points_file

save_stage 2_pdn
write_def $build_dir/2_pdn.def
