# SPARE CELLS
# Groups of spare gates and flops for metal-only ECOs, placed once global placement
# has spread the logic. Each unit's region gets groups in proportion to its cell
# area, at the cells nearest the centres of equal-area parts of the unit, and each
# lane's capture fence gets one group inside its region. Inputs are tied by the
# group's own tie cell and outputs are left open. The gates and tie cells are
# dont_touch, so that no repair uses or removes them. The flops are not, because the
# tree builder stops on a dont_touch sink (ODB-0370): their clock pins join the
# clock of the region, so that the tree already reaches them.

source [file join [file dirname [info script]] netlist.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# GROUP
# Cell, instance suffix, and the pins that the tie cell's HI holds; every other
# input is held low.
set spare_cells {
  {sky130_fd_sc_hd__inv_2 inv {}}
  {sky130_fd_sc_hd__nand2_1 nand2 {}}
  {sky130_fd_sc_hd__nor2_1 nor2 {}}
  {sky130_fd_sc_hd__a21oi_1 a21oi {}}
  {sky130_fd_sc_hd__o21ai_1 o21ai {}}
  {sky130_fd_sc_hd__xor2_1 xor2 {}}
  {sky130_fd_sc_hd__mux2_1 mux2 {}}
  {sky130_fd_sc_hd__buf_4 buf {}}
  {sky130_fd_sc_hd__dfrtp_1 flop_0 {RESET_B}}
  {sky130_fd_sc_hd__dfrtp_1 flop_1 {RESET_B}}
}
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set spare_total 84

# REGIONS
# Units by the first levels of their instance names; the lane capture fences by group.
set units {
  {correlator u_correlator/}
  {fft u_ringing_detector/u_fft32/}
  {power_spectrum u_ringing_detector/u_power_spectrum/}
  {gain_controller u_gain_controller/}
  {snapshot_store u_snapshot_store/}
  {register_file u_register_file/}
  {apb_bridge u_apb_bridge/}
  {lane0 g_lane\[0\].u_lane_receiver/}
  {lane1 g_lane\[1\].u_lane_receiver/}
  {lane2 g_lane\[2\].u_lane_receiver/}
  {lane3 g_lane\[3\].u_lane_receiver/}
}
set fenced [dict create]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    dict set fenced [$group getName] $group
  }
}

set members [dict create]
set unit_area [dict create]
set unit_clocks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$inst isFixed]} {
    continue
  }
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    set unit [$group getName]
  } else {
    set name [string map {\\ {}} [$inst getName]]
    set unit ""
    foreach entry $units {
      if {[string first [lindex $entry 1] $name] == 0} {
        set unit [lindex $entry 0]
        break
      }
    }
    if {$unit eq ""} {
      continue
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  lassign [$inst getLocation] x y
  dict lappend members $unit [list $x $y $area]
  dict set unit_area $unit [expr {([dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0) + $area}]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
  }
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
    set root [lindex [clock_root $clock_pin] 0]
    if {$root ne ""} {
      dict incr unit_clocks "$unit $root"
    }
  }
}

# COUNTS
# One group in each fence; the rest by area over the units, at least one each,
# largest remainders first.
set counts [dict create]
set unfenced_area 0.0
foreach entry $units {
  set unit [lindex $entry 0]
  if {![dict exists $unit_area $unit]} {
    utl::error FLW 1010 "Spare region $unit has no cells."
  }
  set unfenced_area [expr {$unfenced_area + [dict get $unit_area $unit]}]
}
foreach fence [dict keys $fenced] {
  dict set counts $fence 1
}
set share [expr {$spare_total - [dict size $fenced]}]
set remainders {}
foreach entry $units {
  set unit [lindex $entry 0]
  set exact [expr {$share * [dict get $unit_area $unit] / $unfenced_area}]
  dict set counts $unit [expr {max(1, int(floor($exact)))}]
  lappend remainders [list $unit [expr {$exact - floor($exact)}]]
}
set left [expr {$spare_total - [tcl::mathop::+ {*}[dict values $counts]]}]
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$left <= 0} {
    break
  }
  dict incr counts [lindex $entry 0]
  incr left -1
}

# SITES
# A unit's cells are cut into equal-area parts along the longer side, and each
# group goes to the cell nearest the centre of its part.
proc spare_points {cells count} {
  if {$count <= 1} {
    set total 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach cell $cells {
      lassign $cell x y area
      set total [expr {$total + $area}]
      set sum_x [expr {$sum_x + $x * $area}]
      set sum_y [expr {$sum_y + $y * $area}]
    }
    set centre_x [expr {$sum_x / $total}]
    set centre_y [expr {$sum_y / $total}]
    set best {}
    set best_distance 1e18
    foreach cell $cells {
      set distance [expr {abs([lindex $cell 0] - $centre_x) + abs([lindex $cell 1] - $centre_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [lrange $cell 0 1]
      }
    }
    return [list $best]
  }
  set xs [lmap cell $cells {lindex $cell 0}]
  set ys [lmap cell $cells {lindex $cell 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $cells]
  set first_count [expr {$count / 2}]
  set total 0.0
  foreach cell $sorted {
    set total [expr {$total + [lindex $cell 2]}]
  }
  set target [expr {$total * $first_count / $count}]
  set running 0.0
  set cut 0
  foreach cell $sorted {
    set running [expr {$running + [lindex $cell 2]}]
    incr cut
    if {$running >= $target} {
      break
    }
  }
  return [concat [spare_points [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [spare_points [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# Clock of a region: the port that clocks most of its flops.
proc region_clock {unit_clocks unit} {
  set best ""
  set best_count 0
  dict for {key count} $unit_clocks {
    lassign $key name root
    if {$name eq $unit && $count > $best_count} {
      set best $root
      set best_count $count
    }
  }
  if {$best eq ""} {
    utl::error FLW 1011 "Spare region $unit has no clocked flops."
  }
  return $best
}

# GROUPS
set held {}
set spare_count 0
set spare_area 0.0
dict for {unit count} $counts {
  set clock [region_clock $unit_clocks $unit]
  set clock_net [[$block findBTerm $clock] getNet]
  set fence [expr {[dict exists $fenced $unit] ? [dict get $fenced $unit] : ""}]
  set index 0
  foreach point [spare_points [dict get $members $unit] $count] {
    lassign $point x y
    set prefix spare_${unit}_$index
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    set cells [list $tie]
    foreach entry $spare_cells {
      lassign $entry master_name suffix high_pins
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        set pin [$mterm getName]
        if {$pin in {CLK CLK_N}} {
          $iterm connect $clock_net
        } elseif {$pin in $high_pins} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }
      lappend cells $inst
    }
    lappend held $tie $low $high {*}[lmap inst $cells {expr {[$inst findITerm Q] eq "NULL" ? $inst : [continue]}}]

    # The group starts in a row at the point and the detailed placer legalizes it.
    foreach inst $cells {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {$fence ne ""} {
        $fence addInst $inst
      }
      set x [expr {$x + [[$inst getMaster] getWidth]}]
      set spare_area [expr {$spare_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
      incr spare_count
    }
    incr index
  }
  utl::info FLW 1012 "Spare region $unit: $count groups on $clock."
}

# Supplies first, since global_connect skips dont_touch cells.
global_connect
foreach object $held {
  $object setDoNotTouch 1
}
utl::info FLW 1013 "Spares: [dict size $counts] regions, $spare_total groups, $spare_count cells,\
  [format %.0f $spare_area] um2."
