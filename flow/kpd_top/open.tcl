# a stage database of the top, with the partition's abstract and its view at each corner
proc open_top_stage {name corners} {
  global build_dir bank_master
  set views $::env(FLOW_BANK_VIEWS)
  read_physical
  read_lef $views/$bank_master.lef
  read_corners $corners
  foreach corner $corners {
    set scene [string tolower $corner]
    read_liberty -corner $scene $views/${bank_master}_$scene.lib
  }
  read_db $build_dir/$name.odb
  read_sdc $::env(FLOW_SDC)
  read_setup
  read_layers
}

# The unread token bits are ports without loads. Once the constraints count
# from the tree's mean arrival, the timer lists such inputs among the
# unconstrained endpoints although no path starts there, so they are taken
# out of the constraint check and every other finding still stops the stage.
proc check_top_constraints {report} {
  if {![catch {check_constraints $report} message]} {
    return
  }
  set block [ord::get_db_block]
  set left {}
  foreach line [lrange [split $message \n] 1 end] {
    set bterm [$block findBTerm [string trim $line]]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
        && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
      continue
    }
    lappend left $line
  }
  if {$left ne ""} {
    error "constraints leave paths untimed, see $report:\n[join $left \n]"
  }
  puts "constraint check: inputs without loads left out"
}
