proc token_is_buffer {inst} {
  global token_buffer_masters
  set name [[$inst getMaster] getName]
  if {![info exists token_buffer_masters($name)]} {
    set cells [get_lib_cells -quiet */$name]
    set token_buffer_masters($name) [expr {$cells ne "" && [get_property [lindex $cells 0] is_buffer]}]
  }
  return $token_buffer_masters($name)
}

proc token_is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

proc token_input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc token_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# whether a valid port reaches the net through logic alone
proc token_from_valid {net pattern {depth 0}} {
  global token_valid_cone
  if {$net eq "NULL"} {
    return 0
  }
  set key [$net getId]
  if {[info exists token_valid_cone($key)]} {
    return $token_valid_cone($key)
  }
  set found 0
  foreach bterm [$net getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set found 1
    }
  }
  set driver [$net getFirstOutput]
  if {!$found && $driver ne "NULL" && $depth < 16 && ![token_is_register [$driver getInst]]} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [token_from_valid [$iterm getNet] $pattern [expr {$depth + 1}]]} {
        set found 1
        break
      }
    }
  }
  set token_valid_cone($key) $found
  return $found
}

# A gate qualifies a data bit when one of its other inputs comes from a
# valid port.
proc token_qualifies {iterm pattern} {
  foreach other [[$iterm getInst] getITerms] {
    if {$other ne $iterm && [$other isInputSignal] && [token_from_valid [$other getNet] $pattern]} {
      return 1
    }
  }
  return 0
}

# The data side of one port, from its pin to the gates that qualify it.
# Returns a dict: buffers (each with its depth, the gates behind it and
# whether only buffers lead to it), gates (gate and data pin), the port
# buffer, and whether a register is reached unqualified.
proc token_data_side {bterm pattern} {
  set label [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  set side [dict create buffers {} gates {} port "" open 0]
  set queue [list [list [$bterm getNet] {} 1]]
  while {$queue ne ""} {
    set queue [lassign $queue entry]
    lassign $entry net above clean
    foreach iterm [token_input_loads $net] {
      set inst [$iterm getInst]
      if {[token_is_register $inst]} {
        dict set side open 1
      } elseif {[token_is_buffer $inst]} {
        if {[regexp "^${label}_port\\d*\$" [$inst getName]]} {
          dict set side port $inst
        } else {
          dict set side buffers $inst [dict create depth [llength $above] gates {} chain $clean]
        }
        lappend queue [list [token_output_net $inst] [concat $above [list $inst]] $clean]
      } elseif {[token_qualifies $iterm $pattern]} {
        dict lappend side gates [list $inst $iterm]
        foreach buffer $above {
          if {[dict exists $side buffers $buffer]} {
            dict set side buffers $buffer gates [lsort -unique [concat [dict get $side buffers $buffer gates] [list $inst]]]
          }
        }
      } else {
        lappend queue [list [token_output_net $inst] {} 0]
      }
    }
  }
  return $side
}

# buffers behind a net, each with the number of register pins it reaches
proc token_behind {net counts_var} {
  upvar 1 $counts_var counts
  set total 0
  foreach iterm [token_input_loads $net] {
    set inst [$iterm getInst]
    if {[token_is_register $inst]} {
      incr total
      continue
    }
    set reached [token_behind [token_output_net $inst] counts]
    if {[token_is_buffer $inst]} {
      dict set counts $inst $reached
    }
    incr total $reached
  }
  return $total
}

proc token_register_pins {net pins_var} {
  upvar 1 $pins_var pins
  foreach iterm [token_input_loads $net] {
    set inst [$iterm getInst]
    if {[token_is_register $inst]} {
      dict set pins $iterm 1
    } else {
      token_register_pins [token_output_net $inst] pins
    }
  }
}

proc token_ports {pattern} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend ports $bterm
    }
  }
  return $ports
}

# buffers on the token data by place
proc token_hold_census {data_pattern valid_pattern} {
  set census [dict create port 0 ahead 0 behind_shared 0 behind_single 0 gates 0 unqualified 0]
  foreach bterm [token_ports $data_pattern] {
    set side [token_data_side $bterm $valid_pattern]
    if {[dict get $side port] ne ""} {
      dict incr census port
    }
    dict incr census ahead [dict size [dict get $side buffers]]
    dict incr census unqualified [dict get $side open]
    foreach entry [dict get $side gates] {
      set gate [lindex $entry 0]
      dict incr census gates
      set behind {}
      token_behind [token_output_net $gate] behind
      dict for {buffer reached} $behind {
        dict incr census [expr {$reached > 1 ? "behind_shared" : "behind_single"}]
      }
    }
  }
  return $census
}

proc token_hold_print {label census} {
  puts [format "token data %s: %d port buffers, %d buffers ahead of %d qualifying gates, %d behind them (%d shared by registers, %d to one register), %d bits reach a register unqualified" \
    $label [dict get $census port] [dict get $census ahead] [dict get $census gates] \
    [expr {[dict get $census behind_shared] + [dict get $census behind_single]}] \
    [dict get $census behind_shared] [dict get $census behind_single] [dict get $census unqualified]]
}

proc token_pin {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} {
    error "the timer has no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

proc token_arrival {iterm kind} {
  set pin [token_pin $iterm]
  set rise [get_property $pin arrival_${kind}_rise]
  set fall [get_property $pin arrival_${kind}_fall]
  return [expr {$kind eq "max" ? max($rise, $fall) : min($rise, $fall)}]
}

# delay of a buffer in ps, latest at the slow corner or earliest at the fast
proc token_buffer_delay {inst kind} {
  set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  return [expr {[token_arrival $output $kind] - [token_arrival $input $kind]}]
}

proc token_slack {iterm kind} {
  return [get_property [token_pin $iterm] slack_$kind]
}

proc token_gate_output {gate} {
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# Placement parasitics before global route; at global route the edited nets
# are routed again and every net is estimated from its route.
proc token_hold_parasitics {routed} {
  detailed_placement
  if {$routed} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
}

proc token_insert_behind {gate master} {
  lassign [$gate getLocation] x y
  insert_buffer -buffer_cell $master -net [[token_gate_output $gate] getNet] \
    -location [list [microns $x] [microns $y]] -buffer_name token_hold -net_name token_hold
}

# Delay buffers on the token data that drive one pin, each bit from its pin
# on. Port buffers stay, and the valid side is left as the repair made it,
# since it also holds the clock gate enables.
proc token_delay_buffers {data_pattern} {
  set buffers {}
  set seen {}
  foreach bterm [token_ports $data_pattern] {
    set queue [list [$bterm getNet]]
    while {$queue ne ""} {
      set queue [lassign $queue net]
      if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach iterm [token_input_loads $net] {
        set inst [$iterm getInst]
        if {[token_is_register $inst]} {
          continue
        }
        set output [token_output_net $inst]
        if {[token_is_buffer $inst] && ![regexp {_port\d*$} [$inst getName]] && [llength [token_input_loads $output]] == 1} {
          lappend buffers $inst
        }
        lappend queue $output
      }
    }
  }
  return $buffers
}

# A delay buffer goes where the hold slack through it covers its own delay
# at the fast corner, the margin and the guard. The timer updates after each
# removal, so that a chain loses only what its paths can spare.
proc token_remove_spare_delay {data_pattern hold_margin guard} {
  set removed 0
  foreach buffer [token_delay_buffers $data_pattern] {
    set delay [token_buffer_delay $buffer min]
    if {[token_slack [token_gate_output $buffer] min] >= $hold_margin + $delay + $guard} {
      remove_buffers [list [get_cells [$buffer getName]]]
      incr removed
    }
  }
  return $removed
}

# One round of moves: each bit's delay buffers, nearest its gates first,
# go behind the gates while the setup slack through every gate behind them
# keeps the floor and a guard. Where legalizing and routing then took a gate
# under the floor, one buffer goes back ahead of it at a time.
proc token_move_behind {data_pattern valid_pattern floor guard routed} {
  set moves {}
  foreach bterm [token_ports $data_pattern] {
    set side [token_data_side $bterm $valid_pattern]
    set room [dict create]
    foreach entry [dict get $side gates] {
      set gate [lindex $entry 0]
      dict set room $gate [expr {[token_slack [token_gate_output $gate] max] - $floor}]
    }
    set buffers [lmap entry [lsort -integer -decreasing -index 0 [lmap {buffer facts} [dict get $side buffers] {
      list [dict get $facts depth] $buffer
    }]] {lindex $entry 1}]
    foreach buffer $buffers {
      set gates [dict get $side buffers $buffer gates]
      if {![dict get $side buffers $buffer chain] || $gates eq ""} {
        continue
      }
      set delay [expr {[token_buffer_delay $buffer max] + $guard}]
      if {[llength [lmap gate $gates {expr {[dict get $room $gate] < $delay ? 1 : [continue]}}]] > 0} {
        continue
      }
      foreach gate $gates {
        dict set room $gate [expr {[dict get $room $gate] - $delay}]
      }
      lappend moves [list $buffer [[$buffer getMaster] getName] $gates]
    }
  }
  set inserted 0
  set touched {}
  foreach move $moves {
    lassign $move buffer master gates
    remove_buffers [list [get_cells [$buffer getName]]]
    foreach gate $gates {
      token_insert_behind $gate $master
      incr inserted
      dict set touched $gate 1
    }
  }
  puts "token data: [llength $moves] buffers taken from ahead of their gates, $inserted put in behind [dict size $touched] gates"
  token_hold_parasitics $routed

  set returned 0
  for {set round 0} {$round < 3} {incr round} {
    set short 0
    dict for {gate flag} $touched {
      set output [token_gate_output $gate]
      if {[token_slack $output max] >= $floor} {
        continue
      }
      set first ""
      foreach iterm [token_input_loads [$output getNet]] {
        if {[string match token_hold* [[$iterm getInst] getName]]} {
          set first [$iterm getInst]
        }
      }
      if {$first eq ""} {
        continue
      }
      set master [[$first getMaster] getName]
      set data_pins {}
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && ![token_from_valid [$iterm getNet] $valid_pattern]} {
          lappend data_pins [token_pin $iterm]
        }
      }
      remove_buffers [list [get_cells [$first getName]]]
      lassign [$gate getLocation] x y
      insert_buffer -buffer_cell $master -load_pins $data_pins -location [list [microns $x] [microns $y]] \
        -buffer_name token_hold -net_name token_hold
      incr short
    }
    if {$short == 0} {
      break
    }
    incr returned $short
    token_hold_parasitics $routed
  }
  if {$returned > 0} {
    puts "token data: $returned buffers put back ahead of gates that fell under the $floor ps floor"
  }

  return [dict create moved [llength $moves] inserted $inserted returned $returned]
}

# Hold delay on each token data bit goes behind the gate that qualifies the
# bit with its valid, as far as the setup slack through the gate stays at or
# above the floor, and delay that hold does not need is taken out. Called
# after the stage's hold repair, with the margin of that repair.
proc token_hold_behind_gates {data_pattern valid_pattern delay_cell floor hold_margin routed} {
  set guard 5.0
  set hold_before [worst_slack -min]
  token_hold_print before [token_hold_census $data_pattern $valid_pattern]

  # spare delay first, ahead of the gates before behind them
  set removed [token_remove_spare_delay $data_pattern $hold_margin $guard]
  puts "token data: $removed delay buffers taken out that hold does not need"
  token_hold_parasitics $routed

  # Moves, nearest the gates first. The delay taken out after each round
  # can leave room for another.
  set moved 0
  set inserted 0
  set returned 0
  set spare 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set result [token_move_behind $data_pattern $valid_pattern $floor $guard $routed]
    if {[dict get $result moved] == 0} {
      break
    }
    incr moved [dict get $result moved]
    incr inserted [dict get $result inserted]
    incr returned [dict get $result returned]
    set taken [token_remove_spare_delay $data_pattern $hold_margin $guard]
    puts "token data: $taken delay buffers taken out after the moves"
    incr spare $taken
    token_hold_parasitics $routed
  }

  # Token registers left under the hold margin get a delay cell at their
  # data pin, behind the gates. The repair would pad far more than these
  # few ends need.
  set registers {}
  foreach bterm [token_ports $data_pattern] {
    token_register_pins [$bterm getNet] registers
  }
  set padded 0
  for {set round 0} {$round < 3} {incr round} {
    set short 0
    foreach iterm [dict keys $registers] {
      if {[token_slack $iterm min] >= $hold_margin} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      insert_buffer -buffer_cell $delay_cell -load_pins [list [token_pin $iterm]] \
        -location [list [microns $x] [microns $y]] -buffer_name token_hold -net_name token_hold
      incr short
    }
    if {$short == 0} {
      break
    }
    incr padded $short
    token_hold_parasitics $routed
  }
  puts "token data: $padded delay cells put in at registers under the $hold_margin ps hold margin"

  # hold elsewhere no worse than the repair left it
  set hold [worst_slack -min]
  if {$hold < min($hold_before, $hold_margin)} {
    puts [format "token data: hold at %.1f ps after the moves, repaired again" $hold]
    set ::token_hold_repairing 1
    repair_timing -hold -hold_margin $hold_margin -setup_margin $floor
    unset ::token_hold_repairing
  }
  token_hold_print after [token_hold_census $data_pattern $valid_pattern]
  return [dict create removed [expr {$removed + $spare}] moved $moved inserted $inserted returned $returned padded $padded]
}
