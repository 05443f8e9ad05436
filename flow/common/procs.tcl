set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
set setup_dir $::env(SETUP_DIR)

set_thread_count $::env(FLOW_THREADS)

source $setup_dir/setup.tcl

proc read_libraries {corner {scene ""}} {
  global kpd_libs kpd_macro_libs
  set names [array names kpd_libs $corner,*]
  if {$names eq ""} {
    error "the set-up has no libraries for corner $corner"
  }
  set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach name [lsort $names] {
    foreach file $kpd_libs($name) {
      read_liberty {*}$options $file
    }
  }
  foreach file $kpd_macro_libs {
    read_liberty {*}$options $file
  }
}

# several corners in one session, for repair at the slow and the fast one
proc read_corners {corners} {
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    read_libraries $corner [string tolower $corner]
  }
}

proc read_physical {} {
  global kpd_tech_lef kpd_cell_lefs kpd_macro_lefs
  read_lef $kpd_tech_lef
  foreach file [concat $kpd_cell_lefs $kpd_macro_lefs] {
    read_lef $file
  }
}

proc read_setup {} {
  global setup_dir kpd_dont_use
  set_dont_use $kpd_dont_use
  source $setup_dir/rc.tcl
}

# needs the tracks
proc read_layers {} {
  global setup_dir design
  source $setup_dir/layers_$design.tcl
}

proc open_stage {name {constraints 1} {corners SS}} {
  global build_dir
  read_physical
  if {[llength $corners] > 1} {
    read_corners $corners
  } else {
    read_libraries $corners
  }
  read_db $build_dir/$name.odb
  if {$constraints} {
    read_sdc $::env(FLOW_SDC)
  }
  read_setup
  read_layers
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb.partial
  file rename -force $build_dir/$name.odb.partial $build_dir/$name.odb
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# flops and their scan twins
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    return SDF${edge}${drive}_$suffix
  }
  return ""
}

proc is_scan_flop {master_name} {
  return [regexp {^SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+$} $master_name]
}

# area figures in um2
proc area_figures {} {
  set block [ord::get_db_block]
  set cells 0.0
  set taps 0.0
  set macros 0.0
  set count 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set taps [expr {$taps + $area}]
    } elseif {[$master isFiller]} {
      continue
    } else {
      set cells [expr {$cells + $area}]
      incr count
      if {[string match $::kpd_slvt_cells [$master getName]]} {
        incr slvt
      }
    }
  }
  set units [$block getDbUnitsPerMicron]
  set core [expr {double([[$block getCoreArea] area]) / $units / $units}]
  return [dict create cells $cells taps $taps macros $macros count $count core $core \
    utilization [expr {$core > 0 ? 100.0 * ($cells + $taps + $macros) / $core : 0.0}] \
    slvt_share [expr {$count > 0 ? 100.0 * $slvt / $count : 0.0}]]
}

# figures of a stage, one name and value a line
proc write_figures {name figures} {
  global build_dir
  set out [open $build_dir/$name.figures w]
  dict for {key value} $figures {
    puts $out "$key $value"
  }
  close $out
}

proc timing_figures {} {
  set figures [dict create]
  dict set figures wns_ps [format %.1f [worst_slack -max]]
  dict set figures tns_ps [format %.1f [total_negative_slack -max]]
  dict set figures hold_ps [format %.1f [worst_slack -min]]
  return $figures
}

# every supply pin on its net, and each net one connected grid
proc check_supplies {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
          lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$loose ne ""} {
    error "[llength $loose] supply pins are not on a supply net, such as [lindex $loose 0]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# no endpoint left untimed; an endpoint that only a path-delay bound times
# (an asynchronous input into its synchronizer) is listed by check_setup,
# so it passes when a path to it is found under that bound
proc check_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set untimed {}
  set other {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} {
      continue
    }
    set pins [get_pins -quiet $line]
    if {$pins eq ""} {
      set pins [get_ports -quiet $line]
    }
    if {$pins eq ""} {
      lappend other $line
    } elseif {[find_timing_paths -to $pins -path_delay max] eq ""} {
      lappend untimed $line
    }
  }
  if {$untimed ne "" || $other ne ""} {
    error "constraints leave paths untimed, see $report:\n[join [concat $untimed $other] \n]"
  }
}

# reports and figures of a stage after the tree, against its setup margin
proc report_stage {name margin} {
  global build_dir
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $build_dir/${name}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/${name}_electrical.rpt
  report_clock_skew -digits 1 > $build_dir/${name}_skew.rpt
  report_clock_skew -hold -digits 1 >> $build_dir/${name}_skew.rpt

  set figures [dict merge [area_figures] [timing_figures]]
  dict set figures margin_ps $margin
  dict set figures wns_over_margin_ps [format %.1f [expr {[dict get $figures wns_ps] - $margin}]]
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    dict set figures wns_${corner}_ps [format %.1f [worst_slack -max -scene $corner]]
    dict set figures hold_${corner}_ps [format %.1f [worst_slack -min -scene $corner]]
  }
  write_figures $name $figures
  puts "$name: $figures"
  puts [format "%s: WNS %.1f ps against a margin of %d ps" $name [dict get $figures wns_ps] $margin]
  return $figures
}

# the router's own count of rule violations, from a check of the routed design
proc router_violations {report} {
  file delete -force $report
  detailed_route -check_only -output_drc $report
  if {![file exists $report]} {
    error "the router's check wrote no report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# routing obstructions over every macro on one layer, and their removal
proc close_over_macros {layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

proc open_over_macros {} {
  foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
}

# extracted parasitics for the timer, which reads them only from SPEF
proc extract_for_timing {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# a clock pin reached from a clock gate through buffers alone
proc behind_gate {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return 0
}
