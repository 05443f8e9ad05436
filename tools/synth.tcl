lassign $argv level out
set setup build/setup
source $setup/setup.tcl
set_thread_count 4

# libraries, macros last
read_liberty -dont_use $kpd_dont_use {*}$kpd_libs(SS,RVT) {*}$kpd_macro_libs
read_lef $kpd_tech_lef [lindex $kpd_cell_lefs 0] {*}$kpd_macro_lefs
flow_source $setup/rc.tcl

# design
set sources [split [string trim $env(KPD_RTL_FILES)]]
read_rtl -top $level {*}$sources
if {$level eq "kpd_top"} {
    read_rtl -blackbox kpd_bank
}
foreach {name value} [expr {[info exists env(KPD_PARAMETERS)] ? $env(KPD_PARAMETERS) : ""}] {
    read_rtl -parameter $name=$value
}

# registers keep their names and polarity, so the sign-off comparison against the RTL pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units stay apart for the cell counts, but logic is optimized across them
set_keep_hierarchy -all -across

# constraints
set KPD_MODE func
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# instantiated clock gates stay, also one whose enable turns out constant
set clock_gates [get_cells -hierarchical u_icg]
if {[llength $clock_gates] == 0} {
    error "no instantiated clock gate found in $level"
}
set_dont_touch $clock_gates

synthesize -stages $out/equiv/in/stages

# netlist and reports
write_netlist -flat -paths $out/synth.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 100000 -format end > $out/endpoints.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/electrical.txt
report_self_check > $out/self_check.txt

# cells by unit, the first level of instance names in the flat netlist, and each partition by its instance
set netlist [open $out/synth.v]
set text [read $netlist]
close $netlist
array set cells {}
array set registers {}
foreach {line master name} [regexp -all -inline -line {^\s+(\S+)\s+\\?(\S+)\s+\($} $text] {
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "($level)"}]
    if {$master eq "kpd_bank"} {
        set unit $name
    }
    incr cells($unit)
    if {[regexp {^(DFF|SDF|ASYNC)} $master]} {
        incr registers($unit)
    }
}

# worst endpoint of each unit, by ideal clocks and fan-out wires before repair
set report [open $out/endpoints.txt]
set text [read $report]
close $report
array set worst {}
foreach {line name slack from} [regexp -all -inline -line {^Endpoint (\S+), slack (\S+), from (\S+)$} $text] {
    set parts [split $name /]
    if {[llength $parts] > 2} {
        set unit [lindex [split [lindex $parts 0] .] 0]
    } elseif {[llength $parts] == 2 && [info exists cells([lindex $parts 0])]} {
        set unit [lindex $parts 0]
    } else {
        set unit "($level)"
    }
    if {![info exists worst($unit)] || $slack < [lindex $worst($unit) 0]} {
        set worst($unit) [list $slack $name $from]
    }
}

set table [open $out/units.tsv w]
puts $table "unit\tcells\tregisters\tworst_slack_ps\tendpoint\tstartpoint"
foreach unit [lsort [array names cells]] {
    set registers_of [expr {[info exists registers($unit)] ? $registers($unit) : 0}]
    set path [expr {[info exists worst($unit)] ? [join $worst($unit) "\t"] : "-\t-\t-"}]
    puts $table "$unit\t$cells($unit)\t$registers_of\t$path"
}
close $table

# reference for the equivalence check
write_reference -findings $out/equiv/in/findings.txt $out/equiv/in/reference.v
