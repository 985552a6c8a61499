# SRAM EDGE CELLS
# Every SRAM signal input is driven by a buffer or tie cell beside its pin, every
# SRAM output with loads drives one buffer beside its pin, and every output port is
# driven by a buffer beside its pin, so that no long wire ends on a macro gate
# (0.06 um2 in the run-time LEF) or at a port.
#
# The cells are fixed (FIRM), so the legalizers and repair_timing leave them where
# they are. None is dont_touch: repair_design stops with RSZ-3006 when it has to
# buffer a net with a dont_touch load, and the global route stage did so on an SRAM
# output whose short net the router had taken on a detour. repair_design can still
# resize a fixed cell, so each SRAM output buffer, whose net is long, has room to
# grow to a buf_8 before it meets another fixed cell.

source [file join [file dirname [info script]] netlist.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set input_master [$db findMaster sky130_fd_sc_hd__buf_2]
set output_master [$db findMaster sky130_fd_sc_hd__buf_4]
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set growth_master [$db findMaster sky130_fd_sc_hd__buf_8]
set ::micron [$block getDbUnitsPerMicron]

# ROW SITES
set first_row [lindex [$block getRows] 0]
set ::site_width [[$first_row getSite] getWidth]
set ::row_height [[$first_row getSite] getHeight]
set ::rows_by_y [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::rows_by_y [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set ::row_ys [lsort -integer [dict keys $::rows_by_y]]

proc take_sites {x0 y0 x1 y1} {
  set first [lsearch -sorted -integer -bisect $::row_ys [expr {$y0 - $::row_height + 1}]]
  foreach y [lrange $::row_ys [expr {max($first, 0)}] end] {
    if {$y >= $y1} {
      break
    }
    if {$y + $::row_height <= $y0} {
      continue
    }
    for {set x $x0} {$x < $x1} {incr x $::site_width} {
      set ::taken($y,[expr {$x - $x % $::site_width}]) 1
    }
  }
}

# Fixed cells (taps) and the lane fences are taken.
array set ::taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    take_sites [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    take_sites [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Nearest run of free sites to a point, for a cell of the given width. One free
# site is kept on each side, which the tie cells need (padding.tcl) and later
# antenna diodes can use.
proc nearest_slot {x y width} {
  set best {}
  set best_cost 1e18
  set start [lsearch -sorted -integer -bisect $::row_ys [expr {$y - $::row_height / 2}]]
  foreach direction {-1 1} {
    set index [expr {$direction < 0 ? $start : $start + 1}]
    while {$index >= 0 && $index < [llength $::row_ys]} {
      set row_y [lindex $::row_ys $index]
      set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
      if {$dy >= $best_cost} {
        break
      }
      foreach segment [dict get $::rows_by_y $row_y] {
        lassign $segment row_x0 row_x1 orientation
        set last [expr {$row_x1 - $width}]
        if {$last < $row_x0} {
          continue
        }
        set center [expr {$row_x0 + round(($x - $width / 2.0 - $row_x0) / $::site_width) * $::site_width}]
        set center [expr {min(max($center, $row_x0), $last)}]
        for {set step 0} {1} {incr step} {
          set near 0
          foreach cell_x [list [expr {$center + $step * $::site_width}] [expr {$center - $step * $::site_width}]] {
            set cost [expr {abs($cell_x + $width / 2.0 - $x) + $dy}]
            if {$cell_x < $row_x0 || $cell_x > $last || $cost >= $best_cost} {
              continue
            }
            set near 1
            set free 1
            for {set site [expr {$cell_x - $::site_width}]} {$site <= $cell_x + $width} {incr site $::site_width} {
              if {[info exists ::taken($row_y,$site)]} {
                set free 0
                break
              }
            }
            if {$free} {
              set best_cost $cost
              set best [list $cell_x $row_y $orientation]
            }
          }
          if {!$near} {
            break
          }
        }
      }
      incr index $direction
    }
  }
  if {$best eq ""} {
    utl::error FLW 985 "No free row sites near [expr {$x / double($::micron)}] [expr {$y / double($::micron)}]."
  }
  return $best
}

# Places the cell on its slot, fixed, and returns the distance in microns from
# the point to the given pin of the cell. The slot is as wide as the room given.
proc place_beside {inst x y pin_name {room 0}} {
  set width [expr {max([[$inst getMaster] getWidth], $room)}]
  lassign [nearest_slot $x $y $width] cell_x cell_y orientation
  $inst setOrient $orientation
  $inst setLocation $cell_x $cell_y
  $inst setPlacementStatus FIRM
  take_sites $cell_x $cell_y [expr {$cell_x + $width}] [expr {$cell_y + $::row_height}]
  lassign [[$inst findITerm $pin_name] getAvgXY] found pin_x pin_y
  return [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($::micron)}]
}

# Centre of a macro pin: the master's pin boxes through the instance's transform.
proc macro_pin_center {iterm} {
  set transform [[$iterm getInst] getTransform]
  set x0 1e18
  set y0 1e18
  set x1 -1e18
  set y1 -1e18
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      foreach corner [list [list [$box xMin] [$box yMin]] [list [$box xMax] [$box yMax]]] {
        set point [odb::new_Point {*}$corner]
        $transform apply $point
        set x0 [expr {min($x0, [$point getX])}]
        set y0 [expr {min($y0, [$point getY])}]
        set x1 [expr {max($x1, [$point getX])}]
        set y1 [expr {max($y1, [$point getY])}]
      }
    }
  }
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# SRAM PINS
set inputs 0
set ties 0
set outputs 0
set open_outputs 0
set distances {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {[$mterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
      continue
    }
    lassign [macro_pin_center $iterm] x y
    set label "[$macro getName]/[$mterm getName]"

    if {[$mterm getIoType] eq "INPUT"} {
      set driver [driver_of $net]
      if {$driver ne "" && [regexp {__conb_} [[[$driver getInst] getMaster] getName]]} {
        # A constant pin gets a tie cell of its own; the old one goes once it drives nothing.
        set output [[$driver getMTerm] getName]
        set cell [odb::dbInst_create $block $tie_master sram_edge_tie_$ties]
        set edge_net [odb::dbNet_create $block sram_edge_tie_net_$ties]
        [$cell findITerm $output] connect $edge_net
        $iterm disconnect
        $iterm connect $edge_net
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
          odb::dbInst_destroy [$driver getInst]
          odb::dbNet_destroy $net
        }
        lappend distances [list $label [place_beside $cell $x $y $output]]
        incr ties
      } else {
        set cell [odb::dbInst_create $block $input_master sram_edge_in_$inputs]
        set edge_net [odb::dbNet_create $block sram_edge_in_net_$inputs]
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $edge_net
        $iterm disconnect
        $iterm connect $edge_net
        lappend distances [list $label [place_beside $cell $x $y X]]
        incr inputs
      }
    } elseif {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      set cell [odb::dbInst_create $block $output_master sram_edge_out_$outputs]
      set edge_net [odb::dbNet_create $block sram_edge_out_net_$outputs]
      $iterm disconnect
      $iterm connect $edge_net
      [$cell findITerm A] connect $edge_net
      [$cell findITerm X] connect $net
      lappend distances [list $label [place_beside $cell $x $y A [$growth_master getWidth]]]
      incr outputs
    } else {
      incr open_outputs
    }
  }
}

# OUTPUT PORTS
# A port buffer from buffer_ports is moved to its pin and set to buf_4, the port
# buffer size; a port driven otherwise (the scan outputs, stitched after the
# port buffering) gets a new buf_4.
set moved_ports 0
set new_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  set driver [driver_of $net]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [$pin_box xCenter]
  set y [$pin_box yCenter]
  if {$driver ne "" && [is_buffer_master [[[$driver getInst] getMaster] getName]]
      && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1} {
    set cell [$driver getInst]
    if {[$cell getMaster] ne $output_master} {
      $cell swapMaster $output_master
    }
    incr moved_ports
  } else {
    set name [string trimright [regsub -all {[][]} [$bterm getName] _] _]
    set cell [odb::dbInst_create $block $output_master ${name}_port_buffer]
    set port_net [odb::dbNet_create $block ${name}_port_net]
    $bterm disconnect
    $bterm connect $port_net
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $port_net
    incr new_ports
  }
  lappend distances [list [$bterm getName] [place_beside $cell $x $y X]]
}

# SUPPLIES
global_connect

# REPORT
set worst [lindex [lsort -real -index 1 $distances] end]
set total 0.0
foreach entry $distances {
  set total [expr {$total + [lindex $entry 1]}]
}
utl::info FLW 986 "SRAM edge: $inputs input buffers, $ties tie cells, $outputs output buffers,\
  $open_outputs outputs without loads; ports: $moved_ports port buffers moved, $new_ports added."
utl::info FLW 987 "Edge cells [llength $distances], pin to cell pin [format %.1f [expr {$total / [llength $distances]}]] um\
  on average, at most [format %.1f [lindex $worst 1]] um ([lindex $worst 0])."
