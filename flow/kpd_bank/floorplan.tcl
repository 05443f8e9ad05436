source flow/common/procs.tcl
source flow/kpd_bank/config.tcl

read_physical
read_libraries SS
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)
read_setup

set block [ord::get_db_block]
set database [ord::get_db]

# area to place, with every flop counted as its scan twin
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$database findMaster $twin]
    if {$master eq "NULL"} {
      error "no scan twin $twin in the libraries"
    }
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
if {[llength $macros] != 4} {
  error "expected four way macros, found [llength $macros]"
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set macro_master [[lindex $macros 0] getMaster]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set macro_area [expr {4 * $macro_width * $macro_height}]
puts "cell area $cell_area um2, macro area $macro_area um2"

# core and die
set site NULL
foreach library [$database getLibs] {
  if {[$library findSite asap7sc7p5t] ne "NULL"} {
    set site [$library findSite asap7sc7p5t]
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
# The outline was frozen with the RTL. The core follows from it, and the
# starting utilization is held to its target.
lassign $frozen_die die_width die_height
set core_height [expr {$die_height - 2 * $core_margin}]
set core_width [expr {$site_width * int(($die_width - 2 * $core_margin) / $site_width + 1e-9)}]
set core_rows [expr {int(round($core_height / $row_height))}]
if {abs($core_rows * $row_height - $core_height) > 1e-6} {
  error "the frozen core height of $core_height um is not a whole number of rows"
}
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "starting utilization %.2f%% against %.0f%%" [expr {100 * $start_utilization}] [expr {100 * $utilization}]]
if {abs($start_utilization - $utilization) > $utilization_tolerance} {
  error [format "starting utilization %.2f%% is more than %.1f points from %.0f%%" \
    [expr {100 * $start_utilization}] [expr {100 * $utilization_tolerance}] [expr {100 * $utilization}]]
}

# The macro row stands at the top of the core. Its lower edge lies on a row
# boundary and on a multiple of 48 nm, which puts the macros' M4 pins on M4
# tracks.
set rows_below [expr {$core_rows - int(ceil($macro_height / $row_height - 1e-6))}]
set macro_y [expr {$core_margin + $rows_below * $row_height}]
if {[dbu $macro_y] % 48 != 0} {
  error "the macro row at $macro_y um is off the 48 nm grid"
}

# The die width is 24 nm off a multiple of 48 nm, so M5 tracks of a copy
# placed as MY fall on the same grid as those of an R0 copy.
if {[dbu $die_width] % 48 != 24} {
  error "the frozen die width $die_width um is not 24 nm off a multiple of 48 nm"
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
read_layers
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# Way macros as two facing pairs, the second of each pair at R0. The strip
# is widened to make the pair pitch a whole number of M5 tracks, so both
# pairs meet the same track pattern at their pins. With the second pair
# 32 nm off that, its pins took vias next to the macro's M4 supply pins and
# the router was left with 350 violations there.
set strip [expr {0.048 * ceil((2 * $macro_width + $compare_strip) / 0.048) - 2 * $macro_width}]
set pair_width [expr {2 * $macro_width + $strip}]
set block_width [expr {2 * $pair_width}]
set side_rows [expr {($core_width - $block_width) / 2}]
if {$side_rows < 14.0 + $macro_halo} {
  error "rows beside the macro block would be [format %.2f $side_rows] um wide"
}
set block_x [expr {$core_margin + $site_width * round($side_rows / $site_width)}]

# The macros' signal pins are 24 nm wide at their edge. Where an M5 track
# crosses one, the router drops vias onto it beside the macro's M4 supply
# pins and left about 300 violations at each such macro. The block is moved
# so that the R0 macros' pins lie midway between two tracks, and the strip
# above keeps the MY macros' pins clear of tracks too.
set m5_tracks [[$block findTrackGrid [[$database getTech] findLayer M5]] getGridX]
set track_offset [microns [lindex $m5_tracks 0]]
set track_pitch [microns [expr {[lindex $m5_tracks 1] - [lindex $m5_tracks 0]}]]
set phase [expr {fmod($block_x + $macro_width + $strip - $track_offset, $track_pitch)}]
set block_x [expr {$block_x + fmod($track_pitch / 4 - $phase + $track_pitch, $track_pitch)}]
foreach inst $macros orient {MY R0 MY R0} offset [list 0 [expr {$macro_width + $strip}] $pair_width [expr {$pair_width + $macro_width + $strip}]] {
  set x [microns [dbu [expr {$block_x + $offset}]]]
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s %s at %.3f %.3f" [$inst getName] $orient [microns [$box xMin]] [microns [$box yMin]]]
}

# rows cut around the macros, then taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# pins along the bottom edge, which faces the band in every copy
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

set slots [llength [port_names {req_valid*}]]
set request_bits [expr {[llength [port_names {req_data*}]] / $slots}]
set request_order {}
for {set bit 0} {$bit < $request_bits} {incr bit} {
  if {$bit == $request_bits / 2} {
    lappend request_order {*}[port_names {req_valid*}]
  }
  for {set slot 0} {$slot < $slots} {incr slot} {
    lappend request_order "req_data\[[expr {$slot * $request_bits + $bit}]\]"
  }
}
set pin_order [concat $request_order \
  [port_names req_credit] [port_names rsp_credit] [port_names rsp_valid] [port_names {rsp_data*}] \
  [port_names {evt_*}] [port_names {ctl_*}] [port_names rst_n] [port_names {scan_*}] [port_names clk]]

set port_count [llength [$block getBTerms]]
if {[llength $pin_order] != $port_count || [llength [lsort -unique $pin_order]] != $port_count} {
  error "pin order covers [llength $pin_order] of $port_count ports"
}
foreach name $pin_order {
  if {[$block findBTerm $name] eq "NULL"} {
    error "no port $name"
  }
}

set span [expr {$die_width - 2 * $pin_corner_space}]
set pin_pitch [expr {0.048 * floor($span / ([llength $pin_order] - 1) / 0.048)}]
if {$pin_pitch < $pin_pitch_least} {
  error "pins need [format %.1f [expr {$pin_pitch_least * [llength $pin_order]}]] um of edge"
}
set pin_x [expr {0.012 + 0.048 * ceil(($pin_corner_space + ($span - $pin_pitch * ([llength $pin_order] - 1)) / 2) / 0.048)}]
foreach name $pin_order {
  place_pin -pin_name $name -layer $pin_layer -location [list $pin_x 0.1] -pin_size {0.024 0.2}
  set pin_x [expr {$pin_x + $pin_pitch}]
}
puts [format "%d pins at %.3f um" [llength $pin_order] $pin_pitch]

# figures
set figures [area_figures]
dict set figures cells_with_scan $cell_area
dict set figures utilization_with_scan [expr {100.0 * ($cell_area + [dict get $figures taps] + $macro_area) / [dict get $figures core]}]
dict set figures die_width $die_width
dict set figures die_height $die_height
dict set figures pin_pitch $pin_pitch
write_figures 1_floorplan $figures
puts "floorplan: $figures"

save_stage 1_floorplan
