source [file join [file dirname [info script]] ports.tcl]

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc microns {box} {
  return [lmap value $box {expr {$value / double($::units)}}]
}

# NETLISTS
# Fill, tap and decap cells carry no signal, so the timing netlist leaves them
# out. The netlist for LVS keeps every cell with its supply pins.
set spacers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]
    if {![llength $signals] && ![$master isBlock]} {
      lappend spacers [$master getName]
    }
  }
}
write_verilog -remove_cells $spacers $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_PG_NETLIST)

# KEEP-OUT
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $hard] != 1} {
  fail "expected the keep-out as the one hard placement blockage, found [llength $hard]"
}
set keepout [lindex $hard 0]
set die [$block getDieArea]
set die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# The die less the keep-out, as up to four rectangles.
lassign $die x0 y0 x1 y1
lassign $keepout kx0 ky0 kx1 ky1
set free {}
foreach box [list \
    [list $x0 $y0 $kx0 $y1] \
    [list $kx1 $y0 $x1 $y1] \
    [list $kx0 $y0 $kx1 $ky0] \
    [list $kx0 $ky1 $kx1 $y1]] {
  lassign $box bx0 by0 bx1 by1
  if {$bx1 > $bx0 && $by1 > $by0} {
    lappend free $box
  }
}

# ABSTRACT
# write_abstract_lef gives the outline and every pin, but its obstructions cover
# the keep-out on li1 to met4 and the whole block on met5, which would keep the
# PLL and the chip's grid out. They are replaced by li1 to met4 over the block less
# the keep-out, with met5 left to the supply pins.
set raw $::env(VIEWS_LEF).raw
write_abstract_lef -bloat_occupied_layers $raw
set text [read_file $raw]

set obstructions "  OBS\n"
foreach layer {li1 met1 met2 met3 met4} {
  append obstructions "    LAYER $layer ;\n"
  foreach box $free {
    append obstructions "      RECT [join [lmap value [microns $box] {format %.3f $value}]] ;\n"
  }
}
append obstructions "  END\n"
set design [$block getName]
if {![regsub "\n  OBS\n.*?\n  END\nEND $design\n" $text "\n${obstructions}END $design\n" text]} {
  fail "no obstruction section in the abstract from write_abstract_lef"
}

set out [open $::env(VIEWS_LEF).part w]
puts -nonewline $out $text
close $out
file rename -force $::env(VIEWS_LEF).part $::env(VIEWS_LEF)
file delete $raw

set out [open $::env(VIEWS_OUTLINE) w]
puts $out [join [concat [microns [lrange $die 2 3]] [microns $keepout]] \t]
close $out
