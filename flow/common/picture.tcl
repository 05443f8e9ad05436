source flow/common/procs.tcl

read_physical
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
