source flow/common/procs.tcl

# a speed grade's level takes its base level's settings
set level [expr {[info exists ::env(FLOW_BASE)] ? $::env(FLOW_BASE) : [file tail $::env(BUILD_DIR)]}]
source flow/$level/config.tcl

read_physical

# a top reads its partitions' abstracts
if {[info exists bank_master]} {
  read_lef $::env(FLOW_BANK_VIEWS)/$bank_master.lef
}
read_def $::env(PICTURE_DEF)

# supply wires off, or they hide the cells
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
