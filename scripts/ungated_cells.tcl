# what each ungated clock cell of a routed level drives, from the list of
# scripts/power_classes.py --members
source flow/common/procs.tcl
set level $::env(FLOW_BASE)
source flow/$level/config.tcl
read_physical
if {[string match kpd_top* $level]} {
  read_lef $::env(FLOW_BANK_VIEWS)/$bank_master.lef
}
read_db $build_dir/final.odb
set block [ord::get_db_block]

set ungated {}
set file [open $::env(UNGATED_MEMBERS)]
foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
  lassign [split $line \t] name kind cell sustained idle
  if {$kind eq "ungated"} {
    dict set ungated $name $idle
  }
}
close $file
if {[dict size $ungated] == 0} {
  error "no ungated clock cell in $::env(UNGATED_MEMBERS)"
}

# sinks that a clock net reaches through buffers, by kind
proc sink_kind {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[$inst getName] eq "" || [[$inst getMaster] isBlock]} {
    return [expr {$master eq $::bank_master ? "partition" : "macro"}]
  }
  if {[string match eco_spare* [$inst getName]]} {
    return spare
  }
  if {[string match ICG* $master]} {
    return [expr {[string match *u_ram* [$inst getName]] || [string match *u_stack* [$inst getName]] ? "macro gate" : "clock gate"}]
  }
  if {[is_scan_flop $master] || [string match DFF* $master]} {
    return register
  }
  return other
}

set out [open $::env(UNGATED_OUT) w]
puts $out "# written by scripts/ungated_cells.tcl from $::env(UNGATED_MEMBERS) and $build_dir/final.odb"
puts $out "instance\tcell\tidle_uw\tdirect loads\tsinks reached"
foreach name [lsort [dict keys $ungated]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name is not in the final database"
  }
  set net [[$inst getFirstOutput] getNet]
  set direct [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
  set kinds {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV)} $master] && [dict exists $ungated [[$iterm getInst] getName]]} {
        lappend queue [[[$iterm getInst] getFirstOutput] getNet]
        continue
      }
      dict incr kinds [sink_kind $iterm]
    }
  }
  set text [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] ", "]
  puts $out [format "%s\t%s\t%.1f\t%d\t%s" $name [[$inst getMaster] getName] [dict get $ungated $name] $direct $text]
}
close $out
puts "ungated clock cells: [dict size $ungated] written to $::env(UNGATED_OUT)"
