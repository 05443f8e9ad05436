# A stage of a speed grade's level runs the base level's script unchanged.
# The level's own settings are read right after the base configuration, and
# where the set-up holds LVT, each setup repair may change Vt: first with
# SLVT barred, then with it for the ends that LVT leaves short.
set grade_config flow/$::env(FLOW_GRADE_LEVEL)/config.tcl
set base_config flow/$::env(FLOW_BASE)/config.tcl

rename source source_file
proc source {args} {
  set result [uplevel 1 [list source_file {*}$args]]
  if {[lindex $args end] eq $::base_config} {
    uplevel 1 [list source_file $::grade_config]
  }
  if {[lindex $args end] eq "flow/common/scan_stitch.tcl"} {
    spares_after_stitch
  }
  if {[lindex $args end] eq "flow/common/procs.tcl"} {
    spares_in_constraint_check
  }
  return $result
}

# Spare cells go in once the chains are stitched, ahead of the placement
# that follows, so that no chain takes them and the placer works round them.
source_file flow/common/spare_cells.tcl
proc spares_after_stitch {} {
  if {[llength [info procs stitch_scan_chains_base]] > 0} {
    return
  }
  rename stitch_scan_chains stitch_scan_chains_base
  proc stitch_scan_chains {args} {
    set result [uplevel 1 [list stitch_scan_chains_base {*}$args]]
    if {[info exists ::spare_pitch]} {
      insert_spare_cells $::spare_pitch $::scan_enable $::build_dir/spare_cells.txt
    }
    return $result
  }
}

# The timer takes a clock gate whose enables are both held at 0 as a
# constant output, so under func's case analysis the spare flops behind
# their gates have no clock, while sign-off times them. With spares the
# stage's constraint check runs with scan_en free, which times the paths of
# both modes at once.
proc spares_in_constraint_check {} {
  if {[llength [info procs check_constraints_base]] > 0} {
    rename check_constraints_base ""
  }
  rename check_constraints check_constraints_base
  proc check_constraints {report} {
    if {![info exists ::spare_pitch]} {
      return [check_constraints_base $report]
    }
    set held [expr {[info exists ::env(KPD_MODE)] && $::env(KPD_MODE) eq "shift" ? 1 : 0}]
    puts "constraint check with $::scan_enable free, for the spare flops' gates"
    unset_case_analysis [get_ports $::scan_enable]
    set failed [catch {check_constraints_base $report} message options]
    set_case_analysis $held [get_ports $::scan_enable]
    return -options $options $message
  }
}

# Restructuring in setup repair can hang a new gate on an input port's own
# net, ahead of the buffer that the stage put at the pin, and sign-off wants a
# buffer at every port that switches. Such loads go back behind the buffer.
proc keep_port_buffers {} {
  set block [ord::get_db_block]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
      continue
    }
    set label [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    set buffer NULL
    foreach iterm [$net getITerms] {
      if {[regexp "^${label}_port\\d*\$" [[$iterm getInst] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "NULL"} {
      continue
    }
    set output [[$buffer getFirstOutput] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $output
        incr moved
      }
    }
  }
  if {$moved > 0} {
    puts "$moved loads put back behind their port buffers"
  }
  if {$::stage_name in {cts grt}} {
    restore_port_buffers
  }
}

# Setup repair takes out buffers that its paths do not need, and in the grade
# top it took those of rst_n and presetn, whose paths have most of a period
# to spare. An input that the tree stage buffered and that drives logic
# again gets a buffer at its pin.
proc restore_port_buffers {} {
  set block [ord::get_db_block]
  set box [$block getCoreArea]
  set restored {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK" || [$bterm getName] in {clk pclk}} {
      continue
    }
    set label [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    set loads [lmap iterm [$net getITerms] {[$iterm getInst] getName}]
    set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {$loads eq "" || [llength [lsearch -all -inline -regexp -not $masters {^(BUF|INV)}]] == 0
        || [llength [lsearch -all -inline -regexp $loads "^${label}_port\\d*\$"]] > 0} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {min(max($x, [$box xMin] + [dbu 1.0]), [$box xMax] - [dbu 1.0])}]
    set y [expr {min(max($y, [$box yMin] + [dbu 1.0]), [$box yMax] - [dbu 1.0])}]
    insert_buffer -buffer_cell $::port_buffer -net [$net getName] -location [list [microns $x] [microns $y]] \
      -buffer_name ${label}_port -net_name ${label}_port
    lappend restored [$bterm getName]
  }
  if {$restored ne ""} {
    puts "port buffers put back at [join $restored {, }]"
  }
}

# A spare gate's flops are idle and time only against themselves, yet the
# tree builder balanced each spare branch against the registers, which put
# 270 buffers and two levels into the bank's tree. The spare flops come off
# their gates while the tree is built. The spare gates come off too, since
# as sinks spread over the level they drew ungated branches to every group,
# and go on gated clock nets nearby afterwards.
rename clock_tree_synthesis clock_tree_synthesis_base
proc clock_tree_synthesis {args} {
  set spare_flops [spare_flops_off_tree]
  set spare_gates [spare_gates_off_tree]
  if {[info exists ::cts_sink_cluster]} {
    lappend args -sink_clustering_size $::cts_sink_cluster
  }
  set result [uplevel 1 [list clock_tree_synthesis_base {*}$args]]
  if {[info exists ::cts_single_root_stage]} {
    single_root_stage $::clock_port
  }
  spare_flops_on_gates $spare_flops
  spare_gates_on_gated_nets $spare_gates
  return $result
}

# The builder can put a buffer behind the port's root buffer that drives
# nothing but the next level, which delays every register by one stage. The
# root buffer takes that level's loads itself.
proc single_root_stage {port} {
  set block [ord::get_db_block]
  set loads [[[$block findBTerm $port] getNet] getITerms]
  if {[llength $loads] != 1} {
    error "$port drives [llength $loads] pins after the tree, not one root buffer"
  }
  set root_net [[[lindex $loads 0] getInst] getFirstOutput]
  set root_net [$root_net getNet]
  while {1} {
    set inputs [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set stage [[lindex $inputs 0] getInst]
    if {[llength $inputs] != 1 || [[$stage getMaster] getName] ni $::clock_buffers} {
      break
    }
    set stage_net [[$stage getFirstOutput] getNet]
    set moved [lmap iterm [$stage_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $root_net
    }
    puts "clock tree: [$stage getName] taken out behind the root buffer, [llength $moved] loads on [$root_net getName]"
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $stage_net
  }
}

# Hold delay on the token data moves behind the gates that qualify it with
# its valid after each hold repair of the stages that set a floor for it.
source_file flow/common/token_hold.tcl
proc token_hold_after_repair {arguments} {
  set stage [file rootname [file tail $::env(FLOW_STAGE_SCRIPT)]]
  if {"-hold" ni $arguments || ![info exists ::token_hold_floor] || ![dict exists $::token_hold_floor $stage]
      || [info exists ::token_hold_repairing]} {
    return
  }
  set margin [lindex $arguments [expr {[lsearch -exact $arguments -hold_margin] + 1}]]
  token_hold_behind_gates $::token_data_ports $::token_valid_ports $::token_delay_cell \
    [dict get $::token_hold_floor $stage] \
    $margin [expr {$stage eq "grt"}]
}

# Power recovery runs once in a stage with a floor of its own, right ahead
# of the first hold repair, so that setup repair has closed the stage first.
# A hold repair that names no setup margin (the bank's) then keeps setup at
# the floor: with none it took the bank's global route from +47.7 to +36.5 ps
# on the paths that recovery had left at the floor. The top's keep their
# own, since at the floor its tree stage added 1,100 hold buffers more.
source_file flow/common/power_recovery.tcl
set stage_name [file rootname [file tail $::env(FLOW_STAGE_SCRIPT)]]
proc recovery_before_hold {args} {
  global stage_name
  if {"-hold" ni $args || "-setup" in $args || ![info exists ::recovery_floor_$stage_name]} {
    return $args
  }
  if {[info exists ::recovery_done]} {
    return $args
  }
  set ::recovery_done 1
  set floor [set ::recovery_floor_$stage_name]
  set estimate [expr {$stage_name eq "grt" ? "-global_routing" : "-placement"}]
  recover_power $floor [set ::setup_margin_$stage_name] $::hold_margin_cts $estimate
  if {"-setup_margin" ni $args} {
    lappend args -setup_margin $floor
  }
  return $args
}

rename repair_timing repair_timing_base
proc repair_timing {args} {
  set args [recovery_before_hold {*}$args]
  if {![info exists ::kpd_lvt_cells] || "-skip_vt_swap" ni $args} {
    set result [uplevel 1 [list repair_timing_base {*}$args]]
    keep_port_buffers
    token_hold_after_repair $args
    return $result
  }
  set args [lsearch -all -inline -not -exact $args -skip_vt_swap]
  puts "setup repair with LVT, SLVT barred"
  set_dont_use [get_lib_cells $::kpd_slvt_cells]
  uplevel 1 [list repair_timing_base {*}$args]
  keep_port_buffers
  puts "setup repair with SLVT"
  unset_dont_use [get_lib_cells $::kpd_slvt_cells]
  set_dont_use $::kpd_dont_use
  uplevel 1 [list repair_timing_base {*}$args]
  keep_port_buffers
}

source $::env(FLOW_STAGE_SCRIPT)

# spares kept through every repair of the stage
if {[info exists ::spare_pitch] && [file rootname [file tail $::env(FLOW_STAGE_SCRIPT)]] in {place cts grt route eco final}} {
  check_spare_cells $::build_dir/spare_cells.txt
}
