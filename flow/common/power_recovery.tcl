# The router's own recovery (repair_timing -recover_power) serves no floor:
# with -setup_margin it takes every change back, and without one it sized
# for area, took the bank's tree stage from +65.4 to +22.0 ps and raised its
# SLVT count from 60 to 99. Recovery here swaps one cell at a time and keeps
# a swap only while every path through the cell and through the drivers of
# its inputs keeps the floor.

proc recovery_vt {master_name} {
  if {[string match $::kpd_slvt_cells $master_name]} {
    return SLVT
  }
  if {[info exists ::kpd_lvt_cells] && [string match $::kpd_lvt_cells $master_name]} {
    return LVT
  }
  return RVT
}

# RVT twin of each LVT and SLVT cell, from the set-up's pairs of equal footprint
proc recovery_twins {} {
  set twins {}
  foreach name {vt_swap_pairs.txt lvt_swap_pairs.txt} {
    set path $::setup_dir/$name
    if {![file exists $path]} {
      continue
    }
    set file [open $path]
    foreach line [split [read $file] \n] {
      if {[llength $line] == 2} {
        lassign $line rvt other
        dict set twins $other $rvt
      }
    }
    close $file
  }
  return $twins
}

proc recovery_dont_use {master_name} {
  foreach pattern $::kpd_dont_use {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

# smaller cells of the same function and Vt, the largest first
proc recovery_smaller {master_name} {
  if {![regexp {^(.+?)x([0-9p]+f?)_(ASAP7_75t_[A-Z]+)$} $master_name -> function drive suffix]} {
    return {}
  }
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set smaller {}
  foreach lib_cell [get_lib_cells -quiet ${function}x*_$suffix] {
    set name [get_name $lib_cell]
    if {![regexp "^${function}x\[0-9p\]+f?_${suffix}\$" $name] || [recovery_dont_use $name]} {
      continue
    }
    set other [[ord::get_db] findMaster $name]
    if {$other eq "NULL" || [$other getWidth] >= $width || [$other getHeight] != [$master getHeight]} {
      continue
    }
    if {[lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} {
      continue
    }
    lappend smaller [list [$other getWidth] $name]
  }
  return [lmap entry [lsort -integer -decreasing -index 0 $smaller] {lindex $entry 1}]
}

# cells of the clock network, from every clock source through the gates to the register pins
proc recovery_clock_cells {} {
  set block [ord::get_db_block]
  set cells {}
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set gate [string match ICG* [$master getName]]
      if {![$iterm isInputSignal] || [$master isBlock] || ([$master isSequential] && !$gate)} {
        continue
      }
      dict set cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cells
}

# logic cells that recovery may change
proc recovery_candidates {} {
  set clock_cells [recovery_clock_cells]
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]} {
      continue
    }
    if {[string match eco_spare* [$inst getName]] || [string match ICG* [$master getName]]} {
      continue
    }
    if {[dict exists $clock_cells [$inst getName]]} {
      continue
    }
    set on_port 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]] > 0} {
        set on_port 1
      }
    }
    if {!$on_port} {
      lappend candidates $inst
    }
  }
  return $candidates
}

# Pins whose paths a swap of the cell can change: its outputs, the drivers
# of its inputs and the outputs of every load on those nets. The loads count
# because the timer carries the worst slew of all inputs to an output, so a
# slower side input slows paths that never pass through the swapped cell.
proc recovery_watch_pins {cell} {
  set nets {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] in {input output}} {
      lappend nets {*}[get_nets -quiet -of_objects $pin]
    }
  }
  set pins {}
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        lappend pins $pin
        continue
      }
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        lappend pins $output
      }
    }
  }
  return [lsort -unique $pins]
}

proc recovery_slack {pins {kind max}} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_$kind]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# One swap, kept while the watched pins keep the setup floor and hold does
# not fall under its margin where it stood above, and no path of the level
# falls under the floor or under the worst slack before.
proc recovery_try {cell inst master_name pins floor} {
  set old [[$inst getMaster] getName]
  set hold_before [recovery_slack $pins min]
  replace_cell $cell $master_name
  if {![dict exists $::recovery_masters $inst]} {
    dict set ::recovery_masters $inst [list $cell $old]
  }
  if {[recovery_slack $pins] >= $floor && [recovery_slack $pins min] >= min($hold_before, $::recovery_hold_margin) \
    && [worst_slack -max] >= $::recovery_worst} {
    return 1
  }
  replace_cell $cell $old
  return 0
}

# Changed cells on a path and on the nets that it crosses go back to their
# first cell. Where none is left there, those on every net of the end's
# fan-in go back, since a slew or a load can reach the path from further up.
proc recovery_restore {path} {
  set cells {}
  foreach point [get_property $path points] {
    foreach net [get_nets -quiet -of_objects [get_property $point pin]] {
      foreach pin [get_pins -quiet -of_objects $net] {
        lappend cells [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      }
    }
  }
  set count [recovery_restore_cells $cells]
  if {$count == 0} {
    set cells {}
    foreach pin [get_fanin -to [get_property $path endpoint] -flat] {
      foreach net [get_nets -quiet -of_objects $pin] {
        foreach load [get_pins -quiet -of_objects $net] {
          lappend cells [sta::sta_to_db_inst [get_cells -of_objects $load]]
        }
      }
    }
    set count [recovery_restore_cells $cells]
  }
  return $count
}

proc recovery_restore_cells {cells} {
  set count 0
  foreach inst [lsort -unique $cells] {
    if {[dict exists $::recovery_masters $inst]} {
      lassign [dict get $::recovery_masters $inst] cell master_name
      if {[[$inst getMaster] getName] ne $master_name} {
        replace_cell $cell $master_name
        incr count
      }
    }
  }
  return $count
}

proc recovery_census {} {
  set counts [dict create RVT 0 LVT 0 SLVT 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    dict incr counts [recovery_vt [$master getName]]
  }
  return [list $counts [dict get [area_figures] cells]]
}

# Vt return and downsizing down to a setup floor in ps, after a tree
proc recover_power {floor margin hold_margin estimate} {
  if {$floor < $margin} {
    error "power recovery: floor $floor ps is under the stage's margin of $margin ps"
  }
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual] && ![get_property $clock is_propagated]} {
      error "power recovery: clock [get_full_name $clock] is ideal, and recovery runs only behind a built tree"
    }
  }

  # fresh wires, so that the figures before and after are alike
  estimate_parasitics $estimate
  set wns_before [worst_slack -max]
  set hold_before [worst_slack -min]
  set ::recovery_worst [expr {min($floor, $wns_before)}]
  set ::recovery_hold_margin $hold_margin
  set ::recovery_masters [dict create]

  # ends already under the floor, which must come out no worse
  set short {}
  foreach path [find_timing_paths -path_delay max -slack_max $floor -group_path_count 100000 -endpoint_path_count 1] {
    lappend short [list [get_property $path endpoint] [get_property $path slack]]
  }
  lassign [recovery_census] counts_before area_before
  set twins [recovery_twins]
  set allowed [dict create]
  foreach inst [recovery_candidates] {
    dict set allowed $inst 1
  }
  set candidates {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {![dict exists $allowed $inst]} {
      continue
    }
    set pins [recovery_watch_pins $cell]
    set slack [recovery_slack $pins]
    if {$slack >= $floor} {
      lappend candidates [list $slack [$inst getName] $cell $inst $pins]
    }
  }
  set candidates [lsort -real -decreasing -index 0 [lsort -index 1 $candidates]]

  # Vt return, to RVT first and else SLVT to LVT
  foreach entry $candidates {
    lassign $entry slack name cell inst pins
    set master_name [[$inst getMaster] getName]
    set vt [recovery_vt $master_name]
    if {$vt eq "RVT" || ![dict exists $twins $master_name]} {
      continue
    }
    set rvt [dict get $twins $master_name]
    if {![recovery_try $cell $inst $rvt $pins $floor] && $vt eq "SLVT"} {
      set lvt [string map {_ASAP7_75t_R _ASAP7_75t_L} $rvt]
      if {[dict exists $twins $lvt]} {
        recovery_try $cell $inst $lvt $pins $floor
      }
    }
  }

  # downsizing, one drive step at a time
  set downsized 0
  foreach entry $candidates {
    lassign $entry slack name cell inst pins
    foreach smaller [recovery_smaller [[$inst getMaster] getName]] {
      if {![recovery_try $cell $inst $smaller $pins $floor]} {
        break
      }
      set downsized 1
    }
  }
  # The swaps were judged on the wires as they stood, and a downsized cell
  # moves its pins. After the wires are estimated again, the changed cells
  # on or beside a path that fell under the floor take their old cells back.
  # A smaller cell keeps its origin inside its old footprint, so no
  # legalization is needed here. Run here, it also moved the buffers that
  # the tree stage had not yet legalized, and with them the clock arrivals.
  set restored 0
  if {$downsized} {
    estimate_parasitics $estimate
    while {[set path [recovery_short_path $short]] ne ""} {
      set back [recovery_restore $path]
      if {$back == 0} {
        break
      }
      incr restored $back
      estimate_parasitics $estimate
    }
  }

  # summary
  set kinds [dict create]
  dict for {inst entry} $::recovery_masters {
    set old [lindex $entry 1]
    set new [[$inst getMaster] getName]
    if {$new eq $old} {
      continue
    }
    set vt_old [recovery_vt $old]
    set vt_new [recovery_vt $new]
    if {[regsub {_ASAP7_75t_[A-Z]+$} $old ""] eq [regsub {_ASAP7_75t_[A-Z]+$} $new ""]} {
      dict incr kinds "$vt_old to $vt_new"
    } elseif {$vt_old eq $vt_new} {
      dict incr kinds "downsized"
    } else {
      dict incr kinds "downsized, $vt_old to $vt_new"
    }
  }
  set wns_after [worst_slack -max]
  lassign [recovery_census] counts_after area_after
  puts "power recovery to a floor of $floor ps, [llength $candidates] cells at or above it"
  dict for {kind count} $kinds {
    puts "  $kind: $count"
  }
  puts "  taken back after the new estimate: $restored"
  foreach vt {LVT SLVT} {
    puts [format "  %s cells: %d before, %d after" $vt [dict get $counts_before $vt] [dict get $counts_after $vt]]
  }
  puts [format "  standard-cell area: %.1f um2 before, %.1f um2 after" $area_before $area_after]
  puts [format "  worst setup slack: %.1f ps before, %.1f ps after" $wns_before $wns_after]
  puts [format "  worst hold slack: %.1f ps before, %.1f ps after" $hold_before [worst_slack -min]]
  puts "  ends under the floor before: [llength $short]"

  set path [recovery_short_path $short]
  if {$path ne ""} {
    error [format "power recovery left %s at %.3f ps, under the floor of %s ps or worse than before (%.3f ps worst)" \
      [get_full_name [get_property $path endpoint]] [get_property $path slack] $floor $wns_before]
  }
  return $kinds
}

# The worst path under the floor and under the level's worst slack before,
# else the worst path to an end that was under the floor and is now worse.
# 0.05 ps is let pass, because estimating the wires again moves the slack of
# untouched paths by a few hundredths.
proc recovery_short_path {short} {
  if {[worst_slack -max] < $::recovery_worst - 0.05} {
    return [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  }
  foreach end $short {
    lassign $end pin slack
    if {[get_property $pin slack_max] < $slack - 0.05} {
      return [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1 -sort_by_slack] 0]
    }
  }
  return ""
}
