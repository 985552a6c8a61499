source [file join [file dirname [info script]] ports.tcl]

set design $::env(VIEWS_DESIGN)
set ports [split [string trim [read_file $::env(VIEWS_PORTS)]] \n]

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "no master $name after reading the LEF"
  }
  return $master
}

# ABSTRACT
# The chip reads the tech LEF and this abstract. Every port is a pin with shapes,
# the supplies are on met5 alone, and no obstruction reaches into the keep-out.
if {$::env(VIEWS_CHECK) eq "abstract"} {
  read_lef $::env(VIEWS_TECH_LEF)
  read_lef $::env(VIEWS_LEF)
  set master [master_of $design]
  if {![$master isBlock]} {
    fail "$design is not of class BLOCK"
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [split [string trim [read_file $::env(VIEWS_OUTLINE)]] \t] width height kx0 ky0 kx1 ky1
  set size [list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
  if {abs([lindex $size 0] - $width) > 0.001 || abs([lindex $size 1] - $height) > 0.001} {
    fail "the abstract measures $size, the layout $width x $height"
  }

  set out [open $::env(VIEWS_PINS) w]
  puts $out "pin\tdirection\tlayer\tside\tposition_um"
  set found {}
  foreach term [$master getMTerms] {
    set name [$term getName]
    set type [$term getSigType]
    set boxes {}
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        lappend boxes $box
      }
    }
    if {![llength $boxes]} {
      fail "pin $name has no shape"
    }
    if {$type in {POWER GROUND}} {
      foreach box $boxes {
        if {[[$box getTechLayer] getName] ne "met5"} {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
        }
      }
      puts $out "$name\t[$term getIoType]\tmet5\tgrid\t[llength $boxes]"
      lappend found $name
      continue
    }
    if {[llength $boxes] != 1} {
      fail "pin $name has [llength $boxes] shapes"
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    if {[$box xMin] == 0} {
      set side west
      set position $y
    } elseif {[$box xMax] == [$master getWidth]} {
      set side east
      set position $y
    } elseif {[$box yMin] == 0} {
      set side south
      set position $x
    } elseif {[$box yMax] == [$master getHeight]} {
      set side north
      set position $x
    } else {
      fail "pin $name is not on an edge of the block"
    }
    puts $out [format "%s\t%s\t%s\t%s\t%.3f" $name [$term getIoType] [[$box getTechLayer] getName] $side $position]
    lappend found $name
  }
  close $out
  foreach port $ports {
    if {$port ni $found} {
      fail "port $port of the netlist has no pin in the abstract"
    }
  }
  foreach name $found {
    if {$name ni $ports && $name ni {VDD VSS}} {
      fail "pin $name of the abstract is no port of the netlist"
    }
  }

  # Obstructions: none in the keep-out, and together they cover the rest of the block on met1 to met4.
  set keepout [lmap value [list $kx0 $ky0 $kx1 $ky1] {expr {round($value * $units)}}]
  lassign $keepout kx0 ky0 kx1 ky1
  set covered {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] < $kx1 && [$box xMax] > $kx0 && [$box yMin] < $ky1 && [$box yMax] > $ky0} {
      fail "an obstruction on $layer reaches into the keep-out"
    }
    dict incr covered $layer [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  }
  set expected [expr {[$master getWidth] * [$master getHeight] - ($kx1 - $kx0) * ($ky1 - $ky0)}]
  foreach layer {met1 met2 met3 met4} {
    if {![dict exists $covered $layer] || [dict get $covered $layer] != $expected} {
      fail "the obstructions on $layer do not cover the block less the keep-out"
    }
  }
  puts "abstract: [llength $found] pins, obstructions on [join [dict keys $covered] {, }], keep-out open"
}

# NETLISTS
# Each netlist links against the kit's cells and the SRAM abstracts.
if {$::env(VIEWS_CHECK) eq "netlist"} {
  read_lef $::env(VIEWS_TECH_LEF)
  foreach lef $::env(VIEWS_CELL_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(VIEWS_NETLIST)
  link_design $design
  set block [ord::get_db_block]
  set names [lmap term [$block getBTerms] {$term getName}]
  foreach port $ports {
    if {$port ni $names} {
      fail "port $port is missing from $::env(VIEWS_NETLIST)"
    }
  }
  set instances [llength [$block getInsts]]
  if {$instances == 0} {
    fail "$::env(VIEWS_NETLIST) has no instance"
  }
  puts "netlist: $instances instances, [llength $names] ports"
}
