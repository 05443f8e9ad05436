source flow/common/procs.tcl
set level $::env(FLOW_BASE)
source flow/$level/config.tcl
if {[info exists ::env(FLOW_GRADE_LEVEL)] && $::env(FLOW_GRADE_LEVEL) ne ""} {
  source flow/$::env(FLOW_GRADE_LEVEL)/config.tcl
}
set stage $::env(STAGE_NAME)
set out $::env(POWER_OUT)
set is_top [string match kpd_top* $level]

read_physical
if {$is_top} {
  read_lef $::env(FLOW_BANK_VIEWS)/$bank_master.lef
}

# netlist for the simulator, with the tree's buffers from 5_cts on
if {$::env(POWER_STEP) eq "netlist"} {
  read_db $build_dir/$stage.odb
  write_verilog $out/netlist.v
  exit
}

# the stage at TT, the partition by its own TT view
read_libraries TT
if {$is_top} {
  read_liberty $::env(FLOW_BANK_VIEWS)/${bank_master}_tt.lib
}
read_db $build_dir/$stage.odb
read_sdc $::env(FLOW_SDC)
read_setup
read_layers

# Every stage takes the placement estimate, the global-route stage too, so
# that the stages differ by their cells and the tree alone.
if {$stage ne "4_place"} {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
}
estimate_parasitics -placement

# activity of one run
set run $::env(POWER_RUN)
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation > $out/$run.annotation.txt
report_power -format json -digits 6 > $out/$run.power.json
report_power -digits 4 > $out/$run.power.rpt
