set out $::env(IR_OUT)
set supply $::env(IR_SUPPLY)

proc table {path} {
  set file [open $path]
  set rows {}
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] ne ""} {
      lappend rows [split $line "\t"]
    }
  }
  close $file
  return $rows
}

foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]

# The set-up gives a routing layer's resistance per micron at its least
# width, the drop solver wants it a square.
foreach row [table $out/resistance.tsv] {
  lassign $row name kind value
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "the technology has no layer $name"
  }
  if {$kind eq "sheet" || [$layer getType] eq "CUT"} {
    $layer setResistance $value
  } else {
    $layer setResistance [expr {$value * [$layer getWidth] / double($micron)}]
  }
}

# instance power
set power [dict create]
foreach row [table $out/power.tsv] {
  dict set power [lindex $row 0] [lindex $row 1]
}
set placed 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $power $name]} {
    continue
  }
  if {[llength [info commands psm::set_inst_power]]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $power $name]
  } else {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $power $name]
  }
  incr placed
}
if {$placed != [dict size $power]} {
  error "[expr {[dict size $power] - $placed}] instances of the power list are not in the layout"
}

# each feed point as a square of the width of the net's wire under it
set sources [dict create VDD {} VSS {}]
foreach row [table $out/sources.tsv] {
  lassign $row net layer x y
  set px [expr {round($x * $micron)}]
  set py [expr {round($y * $micron)}]
  set size ""
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer
          && [$box xMin] <= $px && $px <= [$box xMax] && [$box yMin] <= $py && $py <= [$box yMax]} {
        set size [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) / double($micron)}]
      }
    }
  }
  if {$size eq ""} {
    error "feed point $net $layer ($x, $y) is on no wire of $net"
  }
  dict lappend sources $net "$x, $y, $size, [expr {$net eq "VDD" ? $supply : 0.0}]"
}

foreach net {VDD VSS} {
  set file [open $out/$net.vsrc w]
  puts $file [join [dict get $sources $net] "\n"]
  close $file
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv
}
puts "ESTIMATE DONE"
