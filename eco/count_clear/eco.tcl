source flow/common/procs.tcl
source flow/kpd_top/config.tcl
source flow/kpd_top/open.tcl
source eco/count_clear/procs.tcl

# release 1.1's final top, as make rebuilds it
set base_dir $::env(ECO_BASE_DIR)
set ::clock_tree_built 1
read_physical
read_lef $::env(FLOW_BANK_VIEWS)/$bank_master.lef
read_corners $repair_corners
foreach corner $repair_corners {
  set scene [string tolower $corner]
  read_liberty -corner $scene $::env(FLOW_BANK_VIEWS)/${bank_master}_$scene.lib
}
read_db $base_dir/final.odb
read_sdc $::env(FLOW_SDC)
read_setup
read_layers
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# base cells held in place
remove_fillers
set base_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend base_cells $inst
  }
}
puts "eco: [llength $base_cells] base cells locked"

close_over_macros M5
set_global_routing_layer_adjustment M2 0.5
global_route -start_incremental

# counter reset pins: every pin of the core reset tree whose cone ends only
# at a count flop or a counter's clock gate
set reset_flop [find_inst {core_reset$_DFF_P_}]
set counter_pattern {^u_counters\.g_counter\\?\[[0-9]+\\?\]\.(count\\?\[[0-9]+\\?\]|u_counter_gate\.u_icg)}
set tree [reset_tree [[$reset_flop findITerm QN] getNet]]
set sinks [counter_sinks $tree $counter_pattern]
puts "eco: [dict size [dict get $tree nets]] reset tree nets, [llength [dict get $sinks pins]] counter pins on shared nets,\
  [llength [dict get $sinks buffers]] tree buffers that drive only counter pins"

# request field, command, slot and pending flops
set flop_master SDFHx1_ASAP7_75t_R
set request_flop [add_flop {u_apb_regs.request_count_clear$_DFF_P_} $flop_master {u_apb_regs.request_clear$_DFF_P_}]
set command_flop [add_flop {u_apb_core.command_count_clear$_DFF_P_} $flop_master {u_apb_core.command_clear$_DFF_P_}]
set slot_flop [add_flop {u_clear_control.slot_count_clear$_DFF_P_} $flop_master {u_clear_control.slot_seed\[0\]$_DFF_P_}]
set pending_flop [add_flop {u_clear_control.pending_count_clear$_DFF_P_} $flop_master {u_clear_control.pending_seed\[0\]$_DFF_P_}]

# request_count_clear takes apb_pwdata[1] after its port buffer
set data_net [port_buffered_net {apb_pwdata[1]}]
[$request_flop findITerm D] connect $data_net

# each stage loads the one before; the flops give only QN, and the
# pending stage is cleared in reset
set request_value [add_inverter eco_request_count_clear INVx1_ASAP7_75t_R $request_flop]
[$command_flop findITerm D] connect $request_value
set command_value [add_inverter eco_command_count_clear INVx1_ASAP7_75t_R $command_flop]
[$slot_flop findITerm D] connect $command_value
set reset_near_pending [nearest_tree_net $tree 1 $pending_flop]
set pending_next [add_gate eco_pending_count_clear NOR2x1_ASAP7_75t_R \
  [list A [[$slot_flop findITerm QN] getNet] B $reset_near_pending] $pending_flop]
[$pending_flop findITerm D] connect $pending_next

# count_clear_take = taken & request_sync & !acknowledge & command_write & command_count_clear & !command_clear
set taken_n [flop_qn {u_apb_core.taken$_SDFF_PP0_}]
set request_sync_n [flop_qn {u_apb_core.u_request_sync.stage2$_DFF_P_}]
set acknowledge_n [flop_qn {u_apb_core.acknowledge$_SDFF_PP0_}]
set write_n [flop_qn {u_apb_core.command_write$_DFF_P_}]
set clear_n [flop_qn {u_apb_core.command_clear$_DFF_P_}]
set count_clear_n [[$command_flop findITerm QN] getNet]
set any_missing [add_gate eco_take_any_missing OR4x1_ASAP7_75t_R \
  [list A $taken_n B $request_sync_n C $write_n D $count_clear_n] $command_flop]
set not_idle [add_gate eco_take_not_idle NAND2x1_ASAP7_75t_R [list A $acknowledge_n B $clear_n] $command_flop]
set take_n [add_gate eco_count_clear_take_n OR2x2_ASAP7_75t_R [list A $any_missing B $not_idle] $command_flop]

# The counter reset is active low, as on most of the reset tree's counter
# pins: !(core reset | count_clear_take | seed_loaded & pending_count_clear).
set seed_loaded_n [flop_qn {u_clear_control.seed_loaded$_SDFF_PP1_}]
set pending_n [[$pending_flop findITerm QN] getNet]
set counter_reset_gate_master OA211x2_ASAP7_75t_R
set reset_tap [nearest_tree_net $tree 0 [find_inst {u_counters.g_counter\[0\].u_counter_gate.u_icg}] 4]
set counter_reset_n [add_gate eco_counter_reset_n $counter_reset_gate_master \
  [list A1 $seed_loaded_n A2 $pending_n B $reset_tap C $take_n] {}]

# counter reset tree: trunk drivers of each sense, then leaf buffers
set trunk [build_counter_tree $counter_reset_n 0 $sinks \
  BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_R INVx3_ASAP7_75t_R 24 12]
place_at_centroid [find_inst eco_counter_reset_n] [dict get $trunk drivers]

# scan: each new flop goes ahead of the nearest chain flop of its own clock
set chains [read_chain_file $base_dir/scan_chains.txt]
foreach flop [list $request_flop $command_flop $slot_flop $pending_flop] {
  set chains [insert_in_chain $chains $flop]
}
write_chain_file $chains $build_dir/scan_chains.txt

# new cells into free sites; base cells stay locked
global_connect
detailed_placement
check_placement
foreach inst $base_cells {
  $inst setPlacementStatus PLACED
}
report_new_cells $base_cells $build_dir/eco_cells.txt

# incremental routing of the changed nets
destroy_changed_wires
global_route -end_incremental
detailed_route -output_drc $build_dir/eco_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
open_over_macros

set antennas [check_antennas -report_file $build_dir/eco_antennas.rpt]
if {$antennas > 0} {
  error "$antennas nets break the antenna rules, see $build_dir/eco_antennas.rpt"
}

filler_placement $filler_cells
global_connect
check_placement
check_supplies

set violations [router_violations $build_dir/eco_route_drc.rpt]
puts "router violations after the ECO: $violations"
save_stage eco

extract_for_timing $build_dir/eco.spef
set figures [report_stage eco 0]
dict set figures router_violations $violations
write_figures eco $figures
