source flow/common/procs.tcl
source flow/kpd_top/config.tcl
source flow/kpd_top/open.tcl
source flow/common/eco_route.tcl
source eco/id_register/procs.tcl

# the spare-celled grade top's final database
set base_dir $::env(ECO_BASE_DIR)
set ::clock_tree_built 1
open_top_stage_from $base_dir/final.odb
set block [ord::get_db_block]
set groups [spare_groups]
read_set_aside $build_dir/set_aside.txt
puts "eco: [dict size $groups] spare groups"

# ID value: block code, clock grade in tens of MHz, metal revision
set block_code 0x4B50
set grade 110
set revision 1
set id_value [expr {($block_code << 16) | ($grade << 8)}]

# the read-data flops, their error flop and the decode's inputs
set data_flops {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend data_flops [find_inst "u_apb_regs.apb_prdata\\\[$bit\\\]\$_DFF_P_"]
}
set error_flop [find_inst {u_apb_regs.apb_pslverr$_DFF_P_}]
set centre [centroid_of $data_flops]
set select [port_buffered_net apb_psel]
set write [port_buffered_net apb_pwrite]
set address {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend address [port_buffered_net "apb_paddr\[$bit\]"]
}
set idle [[[find_inst {u_apb_regs.busy$_DFF_P_}] findITerm QN] getNet]
set running [[[find_inst {apb_reset$_DFF_P_}] findITerm QN] getNet]

# id_read = psel & !busy & !reset & !pwrite & paddr == 0x010: zero pairs by
# NOR, then NAND and NOR levels down to one net
set zeros [list [lindex $address 11] [lindex $address 10] [lindex $address 9] [lindex $address 8] \
  [lindex $address 7] [lindex $address 6] [lindex $address 5] [lindex $address 3] \
  [lindex $address 2] [lindex $address 1] [lindex $address 0] $write]
set pairs {}
foreach {a b} $zeros {
  lappend pairs [spare_gate nor $centre [list A $a B $b] eco_id_zero]
}
set level1 {}
foreach {a b} $pairs {
  lappend level1 [spare_gate nand $centre [list A $a B $b] eco_id_zeros_n]
}
lappend level1 [spare_gate nand $centre [list A $select B [lindex $address 4]] eco_id_select_n]
lappend level1 [spare_gate nand $centre [list A $idle B $running] eco_id_ready_n]
set half_a [spare_gate nor $centre [list A [lindex $level1 0] B [lindex $level1 1]] eco_id_half]
set half_b [spare_gate nor $centre [list A [lindex $level1 2] B [lindex $level1 3]] eco_id_half]
set most_n [spare_gate nand $centre [list A $half_a B $half_b] eco_id_most_n]
set id_read [spare_gate nor $centre [list A $most_n B [lindex $level1 4]] eco_id_read]

# the read answers without error
set error_old [[$error_flop findITerm D] getNet]
set error_old_n [spare_gate inv [flop_place $error_flop] [list A $error_old] eco_id_error_n]
set error_new [spare_gate nor [flop_place $error_flop] [list A $error_old_n B $id_read] eco_id_error]
[$error_flop findITerm D] disconnect
[$error_flop findITerm D] connect $error_new

# Read data: the old data is 0 whenever id_read is 1, so an XOR2 or an OA21
# with a tied-high B serves as the OR. Each revision bit goes through an
# AO21 whose A2 is on its own group's tie cell. The gates first take
# id_read itself, and then the buffers below share them out.
set used 0
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [lindex $data_flops $bit]
  set old [[$flop findITerm D] getNet]
  if {$bit < 8} {
    set new [spare_revision_bit [flop_place $flop] $id_read $old [expr {($revision >> $bit) & 1}] eco_id_data]
  } elseif {($id_value >> $bit) & 1} {
    set new [spare_or [flop_place $flop] $id_read $old eco_id_data]
  } else {
    continue
  }
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $new
  incr used
}

# The data gates spread over about 100 um, and two buffers at the centre
# left six of their pins at 330 ps of slew against 320 ps. They are split
# by place into four sets, each driven by a buffer nearest to its centre.
set loads {}
foreach iterm [$id_read getITerms] {
  if {[$iterm isInputSignal] && [string match *data* [[[[$iterm getInst] getFirstOutput] getNet] getName]]} {
    lappend loads [concat [list $iterm] [inst_xy [$iterm getInst]]]
  }
}
set loads [lsort -integer -index 1 $loads]
set sets 4
for {set part 0} {$part < $sets} {incr part} {
  set first [expr {$part * [llength $loads] / $sets}]
  set last [expr {($part + 1) * [llength $loads] / $sets - 1}]
  set members [lrange $loads $first $last]
  set branch [spare_gate buf [centroid $members] [list A $id_read] eco_id_read_branch]
  foreach member $members {
    move_pin [lindex $member 0] $branch
  }
}
puts "eco: $used read-data bits rewired"
hold_spare_ties
report_spares_used $build_dir/spares_used.txt

# only the changed nets are routed again, on the lowest layers that reach
set changed [changed_nets]
file delete -force $build_dir/route
puts "eco: [llength $changed] changed nets"
set lefs [concat $kpd_tech_lef $kpd_cell_lefs $kpd_macro_lefs $::env(FLOW_BANK_VIEWS)/$bank_master.lef]
if {[catch {eco_route $changed $build_dir/route -lefs $lefs -top_layer M7} message]} {
  set reports [lsort [glob -nocomplain $build_dir/route/scratch_*_drc.rpt]]
  if {$reports eq "" || [set added [set_aside_at_violations [lindex $reports end] $build_dir/set_aside.txt]] == 0} {
    error $message
  }
  error "eco: $added spares under the route's last violations set aside, run again ($message)"
}
eco_route_check $build_dir/route
save_stage eco
