# worst path of each planned class at one stage, timed as the stage timed it,
# with the Vt shares of the cells
source flow/common/procs.tcl
set level $::env(FLOW_BASE)
source flow/$level/config.tcl
set stage $::env(STAGE_NAME)
set is_top [string match kpd_top* $level]
if {$is_top} {
  source flow/kpd_top/open.tcl
}

# the stage's database and parasitics
set corners [expr {$stage eq "4_place" ? {SS} : $repair_corners}]
if {$stage ne "4_place"} {
  set ::clock_tree_built 1
}
if {$is_top} {
  open_top_stage $stage $corners
} else {
  open_stage $stage 1 $corners
}
if {$stage ne "4_place"} {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
}
# a routed stage reads its own extraction, or that of a sign-off run
set label [expr {[info exists ::env(STAGE_LABEL)] ? $::env(STAGE_LABEL) : $stage}]
if {[info exists ::env(STAGE_SPEF_DIR)]} {
  foreach corner $corners {
    read_spef -corner [string tolower $corner] $::env(STAGE_SPEF_DIR)/$corner.spef
  }
} elseif {$stage eq "6_grt"} {
  foreach corner $corners {
    set scene [string tolower $corner]
    read_spef -corner $scene $build_dir/6_grt_$scene.spef
  }
} elseif {$stage in {7_route 8_eco final}} {
  foreach corner $corners {
    read_spef -corner [string tolower $corner] $build_dir/$stage.spef
  }
} else {
  estimate_parasitics -placement
}

proc worst {name args} {
  global out
  set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $ends] == 0} {
    puts $out [format "%-22s %9s  %s" $name - "no path"]
    return
  }
  set end [lindex $ends 0]
  set from [get_full_name [$end startpoint]]
  set to [get_full_name [$end endpoint]]
  puts $out [format "%-22s %9.1f  %s -> %s" $name [expr {[$end slack] * 1e12}] $from $to]
}

set out [open $build_dir/${label}_classes.txt w]
puts $out "# worst setup slack at SS (ps) by class, $level, $label"
worst all
if {$is_top} {
  worst hash_to_credit -from [get_cells g_lane*] -to [get_cells u_admission.*]
  worst counter_carry -from [get_cells u_counters.*] -to [get_cells u_counters.*]
  worst landing_to_crossbar -from [get_cells g_landing*] -through [get_cells u_response_crossbar.*]
  worst tready_to_gate -from [get_ports col*_tready] -to [get_pins g_output*.u_output.*u_icg/ENA]
  worst reset_to_apb_sync -to [get_pins u_apb_regs.u_core_reset_sync.stage1*/D]
  worst rst_n_pin -from [get_ports rst_n]
  worst presetn_pin -from [get_ports presetn]
  worst clk_to_pclk -from [get_clocks clk] -to [get_clocks pclk]
  worst pclk_to_clk -from [get_clocks pclk] -to [get_clocks clk]
  worst x_request_sync -from [get_clocks pclk] -to [get_pins u_apb_core.u_request_sync.stage1*/D]
  worst x_acknowledge_sync -from [get_clocks clk] -to [get_pins u_apb_regs.u_acknowledge_sync.stage1*/D]
  worst x_clear_busy_sync -from [get_clocks clk] -to [get_pins u_apb_regs.u_clear_busy_sync.stage1*/D]
  worst x_command_fields -from [get_cells u_apb_regs.request_*] -to [get_clocks clk]
  worst x_snapshot -from [get_cells u_apb_core.snapshot*] -to [get_clocks pclk]
  worst x_seed -from [get_cells u_apb_regs.seed_*] -to [get_clocks clk]
  worst into_partitions -to [get_pins -of_objects [get_cells u_bank*] -filter "direction==input"]
  worst out_of_partitions -through [get_pins -of_objects [get_cells u_bank*] -filter "direction==output"]
  worst token_inputs -from [get_ports tok*]
  worst column_outputs -to [get_ports col*]
} else {
  worst slot_to_read_stage -from [get_cells u_queue.*] -to [get_cells u_lookup.u_read_stage.*]
  worst way_to_stash -from [get_cells u_lookup.g_way*] -to [get_cells u_lookup.u_stash.*]
  worst partition_inputs -from [all_inputs]
  worst partition_outputs -to [all_outputs]
}

# hold at the fast corner, from the tree on
if {$stage ne "4_place"} {
  puts $out [format "%-22s %9.1f" hold_ff [expr {[worst_slack -min -scene ff] * 1}]]
}

# cells by Vt
array set vt {RVT 0 LVT 0 SLVT 0 other 0}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr count
  switch -glob [$master getName] {
    *_ASAP7_75t_R {incr vt(RVT)}
    *_ASAP7_75t_L {incr vt(LVT)}
    *_ASAP7_75t_SL {incr vt(SLVT)}
    default {incr vt(other)}
  }
}
foreach name {RVT LVT SLVT other} {
  puts $out [format "%-22s %9.2f  %d of %d cells" share_$name [expr {100.0 * $vt($name) / $count}] $vt($name) $count]
}
close $out
puts [read [open $build_dir/${label}_classes.txt]]
