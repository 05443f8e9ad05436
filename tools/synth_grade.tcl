# synthesis of a speed grade's level: the base level's script, with the
# grade level's constraints in place of the base level's
lassign $argv level out grade_level

rename read_sdc read_sdc_base
proc read_sdc {args} {
    set file [lindex $args end]
    if {$file ne "constraints/$::level.sdc"} {
        error "synth_grade.tcl: expected constraints/$::level.sdc, read $file"
    }
    lset args end constraints/$::grade_level.sdc
    uplevel 1 [list read_sdc_base {*}$args]
}

set argv [list $level $out]
source tools/synth.tcl
