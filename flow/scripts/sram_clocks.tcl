# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM clock pin gets a clock buffer of its own beside the pin, driven from the
# net above the leaf buffer of the nearest ungated clk_core flop, so that the macro
# sits at the same depth of the tree as the registers it talks to.
source [file join [file dirname [info script]] netlist.tcl]
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]

# Leaf buffer of a flop on the ungated clk_core tree, or "".
proc core_leaf_buffer {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    return ""
  }
  set net [$pin getNet]
  set leaf ""
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer_master [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    if {$leaf eq ""} {
      set leaf [$driver getInst]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk_core" ? $leaf : ""}]
}

set leaves {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    set leaf [core_leaf_buffer $inst]
    if {$leaf ne ""} {
      lappend leaves [list {*}[$inst getLocation] $leaf]
    }
  }
}

set count 0
foreach entry $::sram_clock_pins {
  lassign $entry name pin
  set macro [$block findInst $name]
  set iterm [$macro findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y buffer
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $buffer
    }
  }

  # Beside the pin, just outside the macro's edge.
  set box [$macro getBBox]
  set step [expr {10 * [$block getDbUnitsPerMicron]}]
  if {$x <= [$box xMin] + $step} {
    set x [expr {[$box xMin] - $step}]
  } elseif {$x >= [$box xMax] - $step} {
    set x [expr {[$box xMax] + $step / 2}]
  } elseif {$y >= [$box yMax] - $step} {
    set y [expr {[$box yMax] + $step / 2}]
  } else {
    set y [expr {[$box yMin] - $step}]
  }
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$count"]
  set net [odb::dbNet_create $block "sram_clock_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm X] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 961 "$name/$pin on [$buffer getName], beside [$best getName] [expr {$best_distance / 1000.0}] um away"
  incr count
}
