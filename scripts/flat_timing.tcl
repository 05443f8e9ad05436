proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLAT ERROR $name is not set"
    exit 1
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "FLAT ERROR $path does not exist or is empty"
    exit 1
  }
  return $path
}

proc read_corner_libraries {corner} {
  global kpd_libs kpd_macro_libs
  set names [array names kpd_libs $corner,*]
  if {$names eq ""} {
    puts "FLAT ERROR the set-up has no libraries for corner $corner"
    exit 1
  }
  foreach name [lsort $names] {
    foreach file $kpd_libs($name) {
      read_liberty $file
    }
  }
  foreach file $kpd_macro_libs {
    read_liberty $file
  }
}

# worst slack and total negative slack over the worst path to each endpoint
proc slack_figures {delay args} {
  global failing_paths
  set ends [find_timing_paths -path_delay $delay {*}$args -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  set total 0.0
  set failing_paths {}
  foreach end $ends {
    set slack [$end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      lappend failing_paths [list $slack [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
  if {$worst eq ""} {
    return [list none none 0 0]
  }
  return [list [format %.1f [sta::time_sta_ui $worst]] [format %.1f [sta::time_sta_ui $total]] [llength $ends] \
    [llength $failing_paths]]
}

proc report_failing_paths {scope kind} {
  global mode corner failing_paths
  set shown 0
  foreach path [lsort -real -index 0 $failing_paths] {
    lassign $path slack start end
    puts "FLAT PATH $mode $corner $scope $kind start $start end $end slack_ps [format %.1f [sta::time_sta_ui $slack]]"
    if {[incr shown] == 20} {
      break
    }
  }
}

proc report_scope {scope args} {
  global mode corner violations
  lassign [slack_figures max {*}$args] setup_wns setup_tns setup_ends setup_failing
  report_failing_paths $scope setup
  lassign [slack_figures min {*}$args] hold_wns hold_tns hold_ends hold_failing
  report_failing_paths $scope hold
  puts "FLAT $mode $corner $scope setup_wns_ps $setup_wns setup_tns_ps $setup_tns hold_wns_ps $hold_wns hold_tns_ps $hold_tns endpoints $setup_ends"
  puts "FLAT $mode $corner $scope failing_endpoints setup $setup_failing hold $hold_failing"
  if {$setup_ends == 0} {
    puts "FLAT ERROR no path is timed for $scope"
    exit 1
  }
  foreach {kind value} [list setup $setup_wns hold $hold_wns] {
    if {$value ne "none" && $value < 0} {
      lappend violations "$scope $kind $value ps"
    }
  }
}

source [require_file [require SETUP_DIR]/setup.tcl]
set_thread_count [require FLAT_THREADS]
set step [require FLAT_STEP]
set corner [require FLAT_CORNER]

# Until a level is routed, its parasitics are estimated from its placed or
# globally routed database and written as SPEF with the matching netlist, so
# the flat run reads every level the same way.
if {$step eq "estimate"} {
  global kpd_tech_lef kpd_cell_lefs kpd_macro_lefs
  read_lef $kpd_tech_lef
  foreach file [concat $kpd_cell_lefs $kpd_macro_lefs [split [string trim [require FLAT_EXTRA_LEFS]] " "]] {
    if {$file ne "-"} {
      read_lef [require_file $file]
    }
  }
  read_corner_libraries $corner
  read_db [require_file [require FLAT_DATABASE]]
  source [require_file $::env(SETUP_DIR)/rc.tcl]
  set estimate [require FLAT_ESTIMATE]
  estimate_parasitics $estimate -spef_file [require FLAT_SPEF]

  # taps and fillers have no timing view
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $physical && ![[$inst getMaster] isBlock] && [llength [get_lib_cells -quiet */$master]] == 0} {
      lappend physical $master
    }
  }
  write_verilog -remove_cells $physical [require FLAT_NETLIST]
  puts "FLAT estimated $estimate parasitics of [require FLAT_DATABASE] written to $::env(FLAT_SPEF)"
  exit 0
}

if {$step ne "time"} {
  puts "FLAT ERROR unknown step $step"
  exit 1
}

set mode [require KPD_MODE]
read_corner_libraries $corner
read_verilog [require_file [require FLAT_BANK_NETLIST]]
read_verilog [require_file [require FLAT_TOP_NETLIST]]
link_design kpd_top

set banks [get_cells -quiet -filter "ref_name == kpd_bank" *]
if {[llength $banks] != 4} {
  puts "FLAT ERROR the top holds [llength $banks] bank instances, not 4"
  exit 1
}

# A cell that no Liberty file of the set-up holds is linked as an empty box,
# and the paths through it are silently lost (an LVT cell of a speed grade
# under a set-up without LVT), so the run stops on it.
# A netlist written by the flow keeps the taps, which have no pins.
set masters {}
set wired {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  set master [get_property $cell ref_name]
  dict incr masters $master
  if {[llength [get_pins -quiet -of_objects $cell]] > 0} {
    dict set wired $master 1
  }
}
set unknown {}
set physical 0
dict for {master count} $masters {
  if {[llength [get_lib_cells -quiet */$master]] > 0} {
    continue
  }
  if {[dict exists $wired $master]} {
    lappend unknown "$master ($count instances)"
  } else {
    incr physical $count
  }
}
if {$physical > 0} {
  puts "FLAT note: $physical cells without pins or timing view (taps) left out"
}
if {[llength $unknown]} {
  puts "FLAT ERROR no Liberty file of the set-up holds [join [lrange [lsort $unknown] 0 4] {, }]"
  exit 1
}

read_spef [require_file [require FLAT_TOP_SPEF]]
foreach bank $banks {
  read_spef -path [get_full_name $bank] [require_file [require FLAT_BANK_SPEF]]
}

# The port budgets count from the mean clock arrival at the registers, which
# the constraints read from the propagated tree only when they are told that
# it is built. Parasitics are read first, so that the mean is the extracted one.
set propagated [require FLAT_PROPAGATED]
set ::clock_tree_built $propagated
read_sdc [require_file [require FLAT_SDC]]

# The way macros' derate is set in the bank's constraints, which a top-level
# run does not read, so it is taken from there after the top's.
set derated {}
set derated_cells {}
set stream [open [require_file [require FLAT_BANK_SDC]]]
foreach line [split [read $stream] "\n"] {
  if {![regexp {^\s*set_timing_derate\s.*\[get_lib_cells\s+([^\]\s]+)\s*\]} $line -> pattern]} {
    continue
  }
  set masters {}
  foreach lib_cell [get_lib_cells -quiet $pattern] {
    lappend masters [get_name $lib_cell]
  }
  set masters [lsort -unique $masters]
  set cells {}
  foreach master $masters {
    lappend cells {*}[get_cells -hierarchical -quiet -filter "ref_name == $master"]
  }
  set instances [llength $cells]
  lappend derated_cells {*}$cells
  if {$instances == 0} {
    puts "FLAT ERROR $line in $::env(FLAT_BANK_SDC) matches no cell of the flat netlist"
    exit 1
  }
  eval $line
  lappend derated "[lrange $line 1 2] on $masters ($instances cells)"
}
close $stream
if {![llength $derated]} {
  puts "FLAT ERROR $::env(FLAT_BANK_SDC) holds no macro derate"
  exit 1
}
puts "FLAT macro derate from $::env(FLAT_BANK_SDC): [join $derated {, }]"

if {$propagated eq "1"} {
  set_propagated_clock [all_clocks]
  puts "FLAT clocks propagated through both levels' trees"
} else {
  puts "FLAT clocks ideal, since the top has no clock tree yet"
}
puts "FLAT parasitics of the top: $::env(FLAT_TOP_SPEF) ($::env(FLAT_TOP_PARASITICS))"
puts "FLAT parasitics of each bank: $::env(FLAT_BANK_SPEF) ($::env(FLAT_BANK_PARASITICS))"

report_parasitic_annotation

set violations {}
set into_banks [get_pins -of_objects $banks -filter "direction == input"]
set out_of_banks [get_pins -of_objects $banks -filter "direction == output"]
report_scope all
report_scope into_banks -through $into_banks
report_scope out_of_banks -through $out_of_banks
report_checks -path_delay max -format end -group_path_count 5 -digits 1
report_checks -path_delay min -format end -group_path_count 5 -digits 1
report_checks -path_delay max -through $into_banks -format full_clock_expanded -digits 1
report_checks -path_delay max -through $out_of_banks -format full_clock_expanded -digits 1
report_checks -path_delay max -through [get_pins -of_objects $derated_cells -filter "direction == output"] \
  -format full_clock_expanded -digits 1
report_checks -path_delay min -through $into_banks -format full_clock_expanded -digits 1
report_checks -path_delay min -through $out_of_banks -format full_clock_expanded -digits 1
if {[llength $violations]} {
  puts "FLAT FAIL $mode $corner: [join $violations {, }]"
  exit 1
}
puts "FLAT PASS $mode $corner"
