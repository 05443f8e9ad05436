proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# A scan output tied low in the RTL leaves a tie cell and perhaps buffers
# behind it. They are removed once nothing else reads them.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(TIELO|TIEHI|BUF)} $master]} {
    error "[$inst getName] ($master) drove only a scan output"
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_unloaded $input
  }
}

# port behind an input pin, through buffers and pairs of inverters
proc buffered_source {iterm} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [expr {$inversions % 2 ? "" : [$bterm getName]}]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return ""
}

proc port_location {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains are given as {scan_in scan_out clock} and filled in the order given.
# A domain's flops are shared among its chains in slices along x, and each
# chain runs through its slice in stripes, bottom to top, turning at each
# end. Flops whose name matches avoid_last never end a chain.
proc stitch_scan_chains {chains scan_enable_port stripe_height avoid_last report_file} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  if {$enable_net eq "NULL"} {
    error "port $scan_enable_port drives nothing"
  }

  # scan flops by clock domain
  set domains [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set se [$inst findITerm SE]
      if {[buffered_source $se] ne $scan_enable_port} {
        if {[$se getNet] ne "NULL"} {
          $se disconnect
        }
        $se connect $enable_net
        puts "scan stitch: test enable of clock gate [$inst getName] moved to $scan_enable_port"
      }
      continue
    }
    if {![is_scan_flop $master]} {
      continue
    }
    if {![$inst isPlaced]} {
      error "scan flop [$inst getName] is not placed"
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "clock of scan flop [$inst getName] does not trace to a port"
    }
    dict lappend domains $clock $inst
  }

  set chain_domains [dict create]
  foreach chain $chains {
    lassign $chain in out clock
    dict lappend chain_domains $clock $chain
  }
  dict for {clock flops} $domains {
    if {![dict exists $chain_domains $clock]} {
      error "[llength $flops] scan flops on clock $clock have no chain"
    }
  }

  set report [open $report_file w]
  dict for {clock clock_chains} $chain_domains {
    if {![dict exists $domains $clock]} {
      error "no scan flops on clock $clock"
    }
    set flops {}
    foreach inst [dict get $domains $clock] {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set flops [lsort -integer -index 1 $flops]
    set count [llength $clock_chains]
    set total [llength $flops]

    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $clock_chains $index] in out
      set slice [lrange $flops [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
      lassign [port_location $block $in] in_x in_y
      set low_x [lindex $slice 0 1]
      set high_x [lindex $slice end 1]

      # stripes from the edge nearest the input pin
      set step [dbu $stripe_height]
      set stripes [dict create]
      foreach flop $slice {
        dict lappend stripes [expr {[lindex $flop 2] / $step}] $flop
      }
      set rising [expr {abs($in_x - $low_x) <= abs($in_x - $high_x)}]
      set order {}
      foreach stripe [lsort -integer [dict keys $stripes]] {
        set members [lsort -integer -index 1 [dict get $stripes $stripe]]
        if {!$rising} {
          set members [lreverse $members]
        }
        lappend order {*}$members
        set rising [expr {!$rising}]
      }

      # falling-edge flops shift first, so no lock-up latch is needed
      set falling {}
      set others {}
      foreach flop $order {
        if {[string match SDFL* [[[lindex $flop 0] getMaster] getName]]} {
          lappend falling $flop
        } else {
          lappend others $flop
        }
      }
      set order [concat $falling $others]

      if {[string match $avoid_last [[lindex $order end 0] getName]]} {
        set swap -1
        for {set position [expr {[llength $order] - 2}]} {$position >= 0} {incr position -1} {
          if {![string match $avoid_last [[lindex $order $position 0] getName]]} {
            set swap $position
            break
          }
        }
        if {$swap < 0} {
          error "chain $in can only end on a synchronizer's first stage"
        }
        set moved [lindex $order $swap]
        set order [lreplace $order $swap $swap]
        lappend order $moved
      }

      # link scan_in, each QN and scan_out
      set previous [[$block findBTerm $in] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_$in"]
        [$block findBTerm $in] connect $previous
      }
      foreach flop $order {
        set inst [lindex $flop 0]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
          error "scan input of [$inst getName] is already connected"
        }
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
          $qn connect $previous
        }
      }
      set out_term [$block findBTerm $out]
      set old_net [$out_term getNet]
      $out_term disconnect
      if {$old_net ne "NULL"} {
        remove_unloaded $old_net
      }
      $out_term connect $previous

      set length [llength $order]
      puts $report "chain $in $out $clock $length [expr {$length % 2}]"
      foreach flop $order {
        puts $report "  [[lindex $flop 0] getName]"
      }
      puts "scan stitch: $in to $out on $clock, $length flops, [expr {$length % 2 ? {inverting} : {not inverting}}]"
    }
  }
  close $report
}
