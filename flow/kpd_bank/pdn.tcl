source flow/common/procs.tcl
source flow/kpd_bank/config.tcl

open_stage 1_floorplan 0
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M6 straps are the partition's supply pins. Their count is odd and
# they lie symmetric about the middle of the core with VDD at both ends,
# so a copy placed as MX or R180 has VDD and VSS straps at the same heights.
set core [$block getCoreArea]
set core_height [microns [$core dy]]
set strap_step [expr {$strap_pitch_m6 / 2}]
set strap_count [expr {2 * int(floor(($core_height - 2 * $strap_width_m6) / $strap_pitch_m6)) + 1}]
set strap_offset [microns [dbu [expr {($core_height - ($strap_count - 1) * $strap_step) / 2}]]]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width_m5 -pitch $strap_pitch_m5 \
  -spacing [expr {$strap_pitch_m5 / 2 - $strap_width_m5}] -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_width_m6 -pitch $strap_pitch_m6 \
  -spacing [expr {$strap_step - $strap_width_m6}] -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The way macros have horizontal M4 supply pins across their width, so
# they get M5 straps of their own at a finer pitch. The lower edge of their
# grid must not cut across an M6 strap: the core's M5 straps end there, and
# the overlap left was too short for a via.
set macro_bottom [microns [$core yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_bottom [expr {min($macro_bottom, [microns [[$inst getBBox] yMin]])}]
  }
}
set first_strap [expr {[microns [$core yMin]] + $strap_offset}]
set bottom_halo -1
for {set tenths [expr {int(round($macro_halo * 10))}]} {$tenths >= 0} {incr tenths -1} {
  set edge [expr {$macro_bottom - $tenths / 10.0}]
  set nearest [expr {$first_strap + $strap_step * round(($edge - $first_strap) / $strap_step)}]
  if {abs($edge - $nearest) > $strap_width_m6 / 2 + 0.05} {
    set bottom_halo [expr {$tenths / 10.0}]
    break
  }
}
if {$bottom_halo < 0} {
  error "no halo below the way macros clears the M6 straps"
}
puts "macro grid halo below the ways $bottom_halo um"
define_pdn_grid -name ways -macro -cells $macro_masters -orient {R0 MY MX R180} \
  -halo [list $macro_halo $bottom_halo $macro_halo $macro_halo] -starts_with POWER
add_pdn_stripe -grid ways -layer M5 -width $strap_width_m5 -pitch 1.8 -spacing [expr {0.9 - $strap_width_m5}] -offset 0.45
add_pdn_connect -grid ways -layers {M4 M5}
add_pdn_connect -grid ways -layers {M5 M6}

file delete -force $build_dir/2_pdn_failed_vias.rpt
pdngen -failed_via_report $build_dir/2_pdn_failed_vias.rpt
if {[file exists $build_dir/2_pdn_failed_vias.rpt] && [file size $build_dir/2_pdn_failed_vias.rpt] > 0} {
  error "power grid has vias that could not be made, see $build_dir/2_pdn_failed_vias.rpt"
}

# M6 straps as built
proc strap_centres {net_name layer_name} {
  set centres {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name && [$box getDX] > [$box getDY]} {
        lappend centres [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return [lsort -real -unique $centres]
}

set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set power_straps [strap_centres VDD M6]
set ground_straps [strap_centres VSS M6]
foreach centre $power_straps {
  if {[lsearch -real $power_straps [microns [dbu [expr {$die_height - $centre}]]]] < 0} {
    error "VDD strap at $centre um has no mirror image"
  }
}
foreach centre $ground_straps {
  if {[lsearch -real $ground_straps [microns [dbu [expr {$die_height - $centre}]]]] < 0} {
    error "VSS strap at $centre um has no mirror image"
  }
}

# The top's M9 straps come in VDD and VSS pairs, one pair every
# stack_column_pitch from the middle of the partition, and stack down to the
# M6 straps of their net. Which strap of a pair is VDD depends on the
# orientation, so the feed points are put at the pair's centre line, within
# half a pair of where either net lands in every orientation. A pair closer
# than a quarter pitch to the core's edge may miss the straps' ends.
set columns {}
set core_left [microns [$core xMin]]
for {set step 0.0} {$die_width / 2 - $step - $stack_column_pitch / 4 >= $core_left} {set step [expr {$step + $stack_column_pitch}]} {
  lappend columns [microns [dbu [expr {$die_width / 2 - $step}]]] [microns [dbu [expr {$die_width / 2 + $step}]]]
}
set columns [lsort -real -unique $columns]
set columns [dict create VDD $columns VSS $columns]

set out [open $build_dir/stack_points.txt w]
foreach net {VDD VSS} straps [list $power_straps $ground_straps] {
  foreach y $straps {
    foreach x [dict get $columns $net] {
      puts $out "$net $x $y"
    }
  }
}
close $out

set out [open $build_dir/power_sources.toml w]
puts $out "# generated by the bank's power-grid stage (flow/kpd_bank/pdn.tcl) from the top's M9 pair positions"
puts $out "\[power\]"
foreach net {VDD VSS} straps [list $power_straps $ground_straps] {
  set points {}
  foreach y $straps {
    foreach x [dict get $columns $net] {
      lappend points "\[\"M6\", $x, $y\]"
    }
  }
  puts $out "sources.$net = \[[join $points {, }]\]"
}
close $out

set out [open $build_dir/power_straps.txt w]
puts $out "die $die_width $die_height"
puts $out "m6_width $strap_width_m6"
puts $out "m6_pitch $strap_pitch_m6"
puts $out "m6_vdd $power_straps"
puts $out "m6_vss $ground_straps"
puts $out "m9_pair_pitch $stack_column_pitch"
puts $out "stack_columns [dict get $columns VDD]"
close $out
puts "M6 straps: VDD $power_straps"
puts "M6 straps: VSS $ground_straps"
puts "stack columns: $columns"

save_stage 2_pdn
