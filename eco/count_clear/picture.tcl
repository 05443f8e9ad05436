source flow/common/procs.tcl
source flow/kpd_top/config.tcl

read_physical
read_lef $::env(FLOW_BANK_VIEWS)/$bank_master.lef
read_def $::env(PICTURE_DEF)

# supply wires off, or they hide the cells
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}

# the ECO's cells and nets: added cells in one colour, the counter-reset
# nets in another
set file [open $::env(PICTURE_CELLS)]
foreach line [split [read $file] \n] {
  if {[llength $line] >= 1} {
    select -type Inst -name [lindex $line 0] -highlight 0
  }
}
close $file
select -type Net -name eco_counter_reset* -highlight 1

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
if {[info exists ::env(PICTURE_AREA)]} {
  save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) $::env(PICTURE_ZOOM_FILE)
}
