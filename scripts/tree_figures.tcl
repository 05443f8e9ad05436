# clock tree of a level after the tree stage: cells, depth and latency at SS
source flow/common/procs.tcl
set level $::env(FLOW_BASE)
source flow/$level/config.tcl
if {[string match kpd_top* $level]} {
  source flow/kpd_top/open.tcl
  open_top_stage 5_cts SS
} else {
  open_stage 5_cts 1 SS
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# cells that drive a clock pin, back through buffers and gates to the port
set block [ord::get_db_block]
set port_net [[$block findBTerm $clock_port] getNet]
set buffers 0
set gates 0
set ungated 0
set depths {}
proc clock_depth {net port_net} {
  set depth 0
  set gated 0
  while {$net ne $port_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
      set input [$inst findITerm CLK]
    } else {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return {}
    }
    incr depth
    set net [$input getNet]
  }
  return [list $depth $gated]
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {[$net getSigType] ne "CLOCK" && ![string match ICG* $master]} {
    continue
  }
  set found [clock_depth $net $port_net]
  if {$found eq ""} {
    continue
  }
  if {[string match eco_spare* [$inst getName]]} {
    continue
  }
  if {[string match ICG* $master]} {
    incr gates
  } elseif {[regexp {^(BUF|INV)} $master]} {
    incr buffers
    if {![lindex $found 1]} {
      incr ungated
    }
  }
}
foreach inst [$block getInsts] {
  if {![is_scan_flop [[$inst getMaster] getName]] || [string match eco_spare* [$inst getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    continue
  }
  set found [clock_depth $clock_net $port_net]
  if {$found ne ""} {
    lappend depths [lindex $found 0]
  }
}
puts [format "TREE %s: %d buffers (%d ungated), %d gates, registers %d to %d stages from %s" \
  $level $buffers $ungated $gates [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] $clock_port]
puts [format "TREE %s: mean register clock arrival %.1f ps at SS" $level [mean_clock_arrival $clock_port ss]]
report_clock_latency -clock [get_clocks $clock_port] -digits 1
