# token data hold delay at one stage after the tree: buffers by place, and
# a failure where delay still stands ahead of a qualifying gate that had room
# for it behind, or where a token register misses hold
source flow/common/procs.tcl
source flow/kpd_top/config.tcl
source flow/kpd_top/open.tcl

set stage $::env(STAGE_NAME)
set ::clock_tree_built 1
open_top_stage $stage $repair_corners
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
if {$stage eq "6_grt"} {
  foreach corner $repair_corners {
    set scene [string tolower $corner]
    read_spef -corner $scene $build_dir/6_grt_$scene.spef
  }
} else {
  estimate_parasitics -placement
}
set floor [dict get $token_hold_floor [expr {$stage eq "6_grt" ? "grt" : "cts"}]]
# The stage moves delay with a 5 ps guard, and the routes of the edited nets
# move a reading by a few ps more, so a gate counts as having room only
# beyond twice that guard.
set guard 10.0

set out [open $build_dir/${stage}_token_hold.rpt w]
set census [token_hold_census $token_data_ports $token_valid_ports]
puts $out "# token data buffers by place, $stage, setup floor $floor ps at SS, hold margin $hold_margin_cts ps at FF"
dict for {place count} $census {
  puts $out [format "%-14s %6d" $place $count]
}

# Gates with room behind them for the delay nearest them. A buffer ahead of
# a fork serves each gate behind it, so every one of them needs the room.
set movable 0
set registers {}
foreach bterm [token_ports $token_data_ports] {
  token_register_pins [$bterm getNet] registers
  set side [token_data_side $bterm $token_valid_ports]
  set slacks [dict create]
  foreach entry [dict get $side gates] {
    set gate [lindex $entry 0]
    dict set slacks $gate [token_slack [token_gate_output $gate] max]
  }
  foreach entry [dict get $side gates] {
    set gate [lindex $entry 0]
    set nearest ""
    dict for {buffer facts} [dict get $side buffers] {
      if {$gate in [dict get $facts gates] && [dict get $facts chain]
          && ($nearest eq "" || [dict get $facts depth] > [dict get $side buffers $nearest depth])} {
        set nearest $buffer
      }
    }
    set slack [dict get $slacks $gate]
    if {$nearest eq ""} {
      puts $out [format "gate %-44s %-16s setup %6.1f ps, nothing ahead" [$gate getName] [$bterm getName] $slack]
      continue
    }
    set delay [token_buffer_delay $nearest max]
    set gates [dict get $side buffers $nearest gates]
    set least [tcl::mathfunc::min {*}[lmap other $gates {dict get $slacks $other}]]
    puts $out [format "gate %-44s %-16s setup %6.1f ps, %.1f ps ahead nearest it, least setup %.1f ps at its %d gates" \
      [$gate getName] [$bterm getName] $slack $delay $least [llength $gates]]
    if {$least - $delay - $guard >= $floor} {
      puts $out "MOVABLE [$nearest getName] ahead of [$gate getName]"
      incr movable
    }
  }
}

set missed 0
set worst ""
foreach iterm [dict keys $registers] {
  set slack [token_slack $iterm min]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  if {$slack < 0} {
    puts $out "HOLD [[$iterm getInst] getName] $slack ps"
    incr missed
  }
}
puts $out [format "token registers: %d, worst hold %.1f ps, %d under 0" [dict size $registers] $worst $missed]
puts $out "delay ahead of a gate with room behind it: $movable"
close $out
puts "wrote $build_dir/${stage}_token_hold.rpt"
if {$movable > 0 || $missed > 0} {
  error "$movable delay buffers stand ahead of gates with room behind them, $missed token registers miss hold, see $build_dir/${stage}_token_hold.rpt"
}
puts "token hold check: PASS"
