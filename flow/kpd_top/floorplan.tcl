source flow/common/procs.tcl
source flow/kpd_top/config.tcl

read_physical
read_lef $::env(FLOW_BANK_VIEWS)/$bank_master.lef
read_libraries SS
read_liberty $::env(FLOW_BANK_VIEWS)/${bank_master}_ss.lib
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)
read_setup

set block [ord::get_db_block]
set database [ord::get_db]

# placed box of an instance in microns
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# centres of a master's pin shapes on one layer, in the instance's placed frame
proc pin_centres {inst pin layer} {
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  lassign [box_of $inst] x0 y0
  set orient [$inst getOrient]
  set centres {}
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne $layer} {
        continue
      }
      set x [expr {([microns [$shape xMin]] + [microns [$shape xMax]]) / 2}]
      set y [expr {([microns [$shape yMin]] + [microns [$shape yMax]]) / 2}]
      if {$orient in {MY R180}} {
        set x [expr {$width - $x}]
      }
      if {$orient in {MX R180}} {
        set y [expr {$height - $y}]
      }
      lappend centres [list [expr {$x0 + $x}] [expr {$y0 + $y}]]
    }
  }
  return $centres
}

# first signal pin of a master and its layer
proc signal_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne "NULL"} {
          return [list [$mterm getName] [[$shape getTechLayer] getName]]
        }
      }
    }
  }
  error "[$master getName] has no signal pin"
}

# distance from a coordinate up to the next track of a layer
proc track_offset {layer along value} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set tracks [expr {$along eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set origin [microns [lindex $tracks 0]]
  set pitch [expr {[microns [lindex $tracks 1]] - $origin}]
  set offset [expr {fmod($origin - $value, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return [list $offset $pitch]
}

# place a macro, then move it by less than a track pitch, staying in the core,
# until its pins sit on their tracks
proc place_on_track {inst x y orient} {
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  lassign [signal_pin [$inst getMaster]] pin layer
  set direction [[[[ord::get_db] getTech] findLayer $layer] getDirection]
  set along [expr {$direction eq "VERTICAL" ? 0 : 1}]
  set value [lindex [pin_centres $inst $pin $layer] 0 $along]
  lassign [track_offset $layer [expr {$along ? "y" : "x"}] $value] offset pitch
  set core [[ord::get_db_block] getCoreArea]
  set low [microns [expr {$along ? [$core yMin] : [$core xMin]}]]
  set high [microns [expr {$along ? [$core yMax] : [$core xMax]}]]
  set box [box_of $inst]
  set moves [expr {$offset > $pitch / 2 ? [list [expr {$offset - $pitch}] $offset] : [list $offset [expr {$offset - $pitch}]]}]
  foreach move $moves {
    if {[lindex $box $along] + $move >= $low - 1e-6 && [lindex $box [expr {$along + 2}]] + $move <= $high + 1e-6} {
      break
    }
  }
  if {$along} {
    set y [expr {$y + $move}]
  } else {
    set x [expr {$x + $move}]
  }
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# partition size and its supply straps
set bank_cell [$database findMaster $bank_master]
if {$bank_cell eq "NULL"} {
  error "no view of $bank_master"
}
set bank_width [microns [$bank_cell getWidth]]
set bank_height [microns [$bank_cell getHeight]]
set banks {}
foreach name $bank_instances {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $bank_master} {
    error "no partition instance $name"
  }
  lappend banks $inst
}
set stacks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    lappend stacks $inst
  }
}
if {[llength $stacks] != 4} {
  error "expected four stack macros, found [llength $stacks]"
}
set stacks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $stacks]
set stack_width [microns [[[lindex $stacks 0] getMaster] getWidth]]
set stack_height [microns [[[lindex $stacks 0] getMaster] getHeight]]

# die from the partitions: two across with a channel at each side and between
set site [[$database findMaster TAPCELL_ASAP7_75t_R] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_x [expr {$site_width * ceil($edge_channel / $site_width - 1e-6)}]
set core_y [expr {$row_height * ceil($edge_channel / $row_height - 1e-6)}]

# The partition takes the top's M9 via stacks in columns symmetric about its
# middle. M9 pairs at half that pitch meet the columns of both copies in a
# row when the partitions stand a whole number of pair pitches apart, so the
# centre channel is the least such gap that still holds the north pins.
set north_pins 0
foreach {pattern side} $pin_sides {
  if {$side eq "top"} {
    foreach bterm [$block getBTerms] {
      incr north_pins [string match $pattern [$bterm getName]]
    }
  }
}
set pins_per_micron 0.0
foreach layer $pin_layers_vertical {
  set pitch [microns [[[$database getTech] findLayer $layer] getPitch]]
  set pins_per_micron [expr {$pins_per_micron + 1.0 / ($pitch * $pin_tracks_apart)}]
}
set channel_least [expr {$north_pins / $pins_per_micron + 2 * $pin_corner_space}]
set pair_pitch [expr {$stack_column_pitch / 2}]
set centre_channel [expr {$pair_pitch * ceil(($bank_width + $channel_least) / $pair_pitch) - $bank_width}]
if {$centre_channel > $channel_limit} {
  error [format "centre channel would be %.3f um: a partition %.3f um wide leaves no gap from %.3f to %.1f um on a %.0f um grid" \
    $centre_channel $bank_width $channel_least $channel_limit $pair_pitch]
}
set core_width [expr {$site_width * round((2 * $bank_width + $centre_channel) / $site_width)}]
set die_width [expr {$core_width + 2 * $core_x}]
set core_height [expr {$row_height * round(($die_width / $aspect_ratio - 2 * $core_y) / $row_height)}]
set die_height [expr {$core_height + 2 * $core_y}]
lassign $frozen_die frozen_width frozen_height
if {abs($die_width - $frozen_width) > 0.0005 || abs($die_height - $frozen_height) > 0.0005} {
  error [format "the die of %.3f x %.3f um differs from the outline frozen with the RTL, %.3f x %.3f um" \
    $die_width $die_height $frozen_width $frozen_height]
}
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
read_layers
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# partitions in the corners of the core, pins towards the band and the centre line
set north_y [expr {$core_y + $core_height - $bank_height}]
set east_x [expr {$core_x + $core_width - $bank_width}]
foreach inst $banks orient $bank_orients x [list $core_x $east_x $core_x $east_x] \
    y [list $north_y $north_y $core_y $core_y] {
  place_on_track $inst $x $y $orient
}

# The south row is moved up until its M6 straps, mirrored, fall on the grid of
# the north row, so that one M8 pattern lies over all four partitions.
set vdd_north [lsort -real [lmap centre [pin_centres [lindex $banks 0] VDD M6] {lindex $centre 1}]]
set vss_north [lsort -real [lmap centre [pin_centres [lindex $banks 0] VSS M6] {lindex $centre 1}]]
set supply_pitch [expr {[lindex $vdd_north 1] - [lindex $vdd_north 0]}]
set supply_offset [expr {fmod([lindex $vss_north 0] - [lindex $vdd_north 0] + $supply_pitch, $supply_pitch)}]
if {abs($supply_offset - $supply_pitch / 2) > 0.001} {
  error "$bank_master VDD and VSS straps on M6 are not evenly interleaved ([format %.3f $supply_offset] um in [format %.3f $supply_pitch] um), so mirrored copies cannot share one grid"
}
set vdd_south [lindex [lsort -real [lmap centre [pin_centres [lindex $banks 2] VDD M6] {lindex $centre 1}]] 0]
set shift [expr {fmod([lindex $vdd_north 0] - $vdd_south + 100 * $supply_pitch, $supply_pitch)}]
foreach inst [lrange $banks 2 3] orient [lrange $bank_orients 2 3] {
  lassign [box_of $inst] x y
  place_on_track $inst $x [expr {$y + $shift}] $orient
}
foreach inst $banks {
  foreach net {VDD VSS} {
    set reference [expr {$net eq "VDD" ? [lindex $vdd_north 0] : [lindex $vss_north 0]}]
    foreach centre [pin_centres $inst $net M6] {
      set error [expr {fmod([lindex $centre 1] - $reference + 100 * $supply_pitch, $supply_pitch)}]
      if {$error > 0.001 && $error < $supply_pitch - 0.001} {
        error "[$inst getName] $net strap at [format %.3f [lindex $centre 1]] um is off the M8 grid"
      }
    }
  }
}

# channels and band as placed
lassign [box_of [lindex $banks 0]] b0_x0 b0_y0 b0_x1 b0_y1
lassign [box_of [lindex $banks 1]] b1_x0 b1_y0 b1_x1 b1_y1
lassign [box_of [lindex $banks 2]] b2_x0 b2_y0 b2_x1 b2_y1
lassign [box_of [lindex $banks 3]] b3_x0 b3_y0 b3_x1 b3_y1
set band_bottom [expr {max($b2_y1, $b3_y1)}]
set band_top [expr {min($b0_y0, $b1_y0)}]
set channels [dict create \
  west [expr {min($b0_x0, $b2_x0)}] \
  east [expr {$die_width - max($b1_x1, $b3_x1)}] \
  north [expr {$die_height - max($b0_y1, $b1_y1)}] \
  south [expr {min($b2_y0, $b3_y0)}] \
  centre_north [expr {$b1_x0 - $b0_x1}] \
  centre_south [expr {$b3_x0 - $b2_x1}]]
dict for {name width} $channels {
  if {$width > $channel_limit} {
    error "channel $name is [format %.3f $width] um wide"
  }
}
set band_height [expr {$band_top - $band_bottom}]
puts [format "band %.3f um high from %.3f to %.3f" $band_height $band_bottom $band_top]

# rows left between a moved partition row and the die edge are removed
set south_edge [expr {min($b2_y0, $b3_y0)}]
set north_edge [expr {max($b0_y1, $b1_y1)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMax]] <= $south_edge + 1e-6 || [microns [$box yMin]] >= $north_edge - 1e-6} {
    odb::dbRow_destroy $row
  }
}

# true when both edges lie clear of a strap pattern
proc clear_of_straps {low high first step half_width clearance} {
  foreach edge [list $low $high] {
    set distance [expr {fmod($edge - $first + 1000 * $step, $step)}]
    if {min($distance, $step - $distance) < $half_width + $clearance} {
      return 0
    }
  }
  return 1
}

# Stack macros stand as two facing pairs at the west end of the band, lanes 0
# and 1 on its north edge and lanes 2 and 3 on its south edge to the east of
# them, so that no column of the band is closed by two macros. The edges of
# their halos are kept clear of the band's M5 and M6 straps and of the rails,
# or pdngen ends a strap where it cannot make a via.
if {$stack_height + 2 * $macro_halo > $band_height} {
  error "stack macros do not fit in a band of [format %.3f $band_height] um"
}
set m5_first [expr {$core_x + $strap_offset_m5}]
set m5_step [expr {$strap_pitch_m5 / 2}]
set m6_first [lindex $vdd_north 0]
set m6_step [expr {$supply_pitch / 2}]
set left_x [expr {$core_x + $stack_offset}]
set columns {}
foreach gap [list $stack_strip [expr {2 * $macro_halo}] $stack_strip 0] {
  set x $left_x
  while {![clear_of_straps [expr {$x - $macro_halo}] [expr {$x + $stack_width + $macro_halo}] $m5_first $m5_step [expr {$strap_width_m5 / 2}] 0.2]} {
    set x [expr {$x + $site_width}]
  }
  lappend columns $x
  set left_x [expr {$x + $stack_width + $gap}]
}
foreach inst $stacks orient {MY R0 R180 MX} x $columns side {north north south south} {
  set y [expr {$side eq "north" ? $band_top - $macro_halo - $stack_height : $band_bottom + $macro_halo}]
  place_on_track $inst $x $y $orient
  set y [lindex [box_of $inst] 1]
  set step [expr {$side eq "north" ? -0.048 : 0.048}]
  set low [expr {$y - $macro_halo}]
  set high [expr {$y + $stack_height + $macro_halo}]
  while {![clear_of_straps $low $high $m6_first $m6_step [expr {$strap_width_m6 / 2}] 0.2]
      || ![clear_of_straps $low $high $core_y $row_height [expr {$rail_width / 2}] 0.05]} {
    set y [expr {$y + $step}]
    set low [expr {$y - $macro_halo}]
    set high [expr {$y + $stack_height + $macro_halo}]
  }
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lassign [box_of $inst] x0 y0 x1 y1
  if {$y0 - $macro_halo < $band_bottom || $y1 + $macro_halo > $band_top} {
    error "[$inst getName] leaves the band"
  }
}
foreach inst [concat $banks $stacks] {
  puts [format "%s %s at %.3f %.3f" [$inst getName] [$inst getOrient] {*}[lrange [box_of $inst] 0 1]]
}

# Rows are cut around the macros, and pieces too short for a tap of their
# own are dropped, so the channels between partitions carry only wires.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width $row_least

# pins: tokens at the west end of the band, results at its east end, APB,
# clocks and resets in the north channel, scan in the south channel (pin_sides)
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

set band_span [format "%.3f-%.3f" [expr {$band_bottom + $pin_corner_space}] [expr {$band_top - $pin_corner_space}]]
set north_span [format "%.3f-%.3f" [expr {$b0_x1 + $pin_corner_space}] [expr {$b1_x0 - $pin_corner_space}]]
set south_span [format "%.3f-%.3f" [expr {$b2_x1 + $pin_corner_space}] [expr {$b3_x0 - $pin_corner_space}]]
set spans [dict create left $band_span right $band_span top $north_span bottom $south_span]
set pin_groups [dict create]
foreach {pattern side} $pin_sides {
  dict lappend pin_groups $side:[dict get $spans $side] {*}[port_names $pattern]
}
set placed_ports {}
dict for {region names} $pin_groups {
  if {[llength $names] == 0} {
    error "no ports for $region"
  }
  set_io_pin_constraint -pin_names $names -region $region
  lappend placed_ports {*}$names
}
set port_count [llength [$block getBTerms]]
if {[llength [lsort -unique $placed_ports]] != $port_count} {
  error "pin regions cover [llength [lsort -unique $placed_ports]] of $port_count ports"
}

# room on each edge stretch, at the least pin distance on every pin layer
set pin_capacity [dict create]
set tech [$database getTech]
dict for {region names} $pin_groups {
  lassign [split [lindex [split $region :] 1] -] low high
  set layers [expr {[string match left:* $region] || [string match right:* $region] ? $pin_layers_horizontal : $pin_layers_vertical}]
  set room 0
  foreach layer $layers {
    set pitch [microns [[$tech findLayer $layer] getPitch]]
    incr room [expr {int(($high - $low) / ($pitch * $pin_tracks_apart))}]
  }
  if {$room < [llength $names]} {
    error "$region holds $room pins, [llength $names] needed"
  }
  dict set pin_capacity $region "[llength $names] of $room"
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance $pin_tracks_apart -min_distance_in_tracks

# figures
set figures [area_figures]
set band_area [expr {$core_width * $band_height}]
set stack_area [expr {4 * $stack_width * $stack_height}]
dict set figures die_width $die_width
dict set figures die_height $die_height
dict set figures band_height $band_height
dict set figures band_utilization [expr {100.0 * ([dict get $figures cells] + $stack_area) / $band_area}]
dict for {name width} $channels {
  dict set figures channel_$name $width
}
write_figures 1_floorplan $figures
puts "floorplan: $figures"
puts "pins: $pin_capacity"

save_stage 1_floorplan
write_def $build_dir/1_floorplan.def
