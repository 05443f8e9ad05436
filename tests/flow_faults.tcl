source flow/common/procs.tcl
source flow/common/checks.tcl
source flow/kpd_bank/config.tcl

set missed {}

proc expect_error {label script} {
  global missed
  if {[catch {uplevel #0 $script} message]} {
    puts "caught $label: [lindex [split $message \n] 0]"
  } else {
    puts "missed $label"
    lappend missed $label
  }
}

open_stage 4_place

# a macro turned by 90 degrees
set macro [lindex [lsearch -all -inline -not [lmap inst [[ord::get_db_block] getInsts] \
  {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}] 0]
set orient [$macro getOrient]
$macro setPlacementStatus PLACED
$macro setOrient R90
$macro setPlacementStatus FIRM
expect_error "turned macro" check_macros
$macro setPlacementStatus PLACED
$macro setOrient $orient
$macro setPlacementStatus FIRM
check_macros

# a flop whose supply pin is left open
set flop [lindex [get_cells -hierarchical -filter "ref_name =~ SDF*"] 0]
set flop_inst [[ord::get_db_block] findInst [get_full_name $flop]]
foreach iterm [$flop_inst getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} {
    $iterm disconnect
  }
}
expect_error "open supply pin" check_supplies

# an output left without a delay
unset_output_delay -clock clk [get_ports req_credit]
expect_error "unconstrained output" "check_constraints $build_dir/flow_faults_constraints.rpt"

if {$missed ne ""} {
  puts "flow checks missed: $missed"
  exit 1
}
puts "flow checks caught every fault"
