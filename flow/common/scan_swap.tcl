# Every flop of the netlist is replaced by its scan twin, which keeps D, CLK
# and QN. The twin's QN is the inverse of the selected input, as the plain
# flop's is of D, so the function is unchanged with scan_en low.
proc swap_scan_flops {scan_enable_port} {
  set block [ord::get_db_block]
  set database [ord::get_db]
  set enable_term [$block findBTerm $scan_enable_port]
  if {$enable_term eq "NULL"} {
    error "no port $scan_enable_port"
  }
  set enable_net [$enable_term getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_term connect $enable_net
  }

  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin_name [scan_twin [$master getName]]
    if {$twin_name eq ""} {
      if {[regexp {^(DFF|ASYNC_DFF)} [$master getName]]} {
        error "flop [$inst getName] of [$master getName] has no scan twin"
      }
      continue
    }
    set twin [$database findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "scan twin $twin_name is not in the libraries"
    }

    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "flop $name has no pin $pin"
      }
      dict set nets $pin [$iterm getNet]
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {$dont_touch} {
      $scan_inst setDoNotTouch 1
    }
    incr swapped
  }
  puts "scan swap: $swapped flops replaced by scan flops"
  return $swapped
}
