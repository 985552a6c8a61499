source [file join [file dirname [info script]] plan.tcl]

# Pins go on the routing tracks: met2 for the north and south edges, met3 for east and west.
proc place_pin_row {names edge center pitch} {
  lassign [lindex [plan_boxes] 0] die_x0 die_y0 die_x1 die_y1
  set first [expr {$center - ([llength $names] - 1) * $pitch / 2.0}]
  foreach name $names {
    if {$edge in {north south}} {
      set x [expr {0.23 + 0.46 * round(($first - 0.23) / 0.46)}]
      set y [expr {$edge eq "south" ? $die_y0 : $die_y1}]
      place_pin -pin_name $name -layer met2 -location [list $x $y] -pin_size {0.28 2.0} -force_to_die_boundary
    } else {
      set x [expr {$edge eq "west" ? $die_x0 : $die_x1}]
      set y [expr {0.34 + 0.68 * round(($first - 0.34) / 0.68)}]
      place_pin -pin_name $name -layer met3 -location [list $x $y] -pin_size {2.0 0.3} -force_to_die_boundary
    }
    set first [expr {$first + $pitch}]
  }
}

proc slot_center_x {slot} {
  lassign $slot x y orientation width height
  return [expr {$x + $width / 2.0}]
}

lassign [plan_boxes] die core keepout
set slots [plan_slots]

# LANES
# Lanes 0 to 2 sit under their snapshots, lane 3 between snapshot 2 and the
# keep-out. The clock pin stands in the middle of each group of 26.
for {set lane 0} {$lane < 4} {incr lane} {
  set names {}
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend names "lane_data\[[expr {24 * $lane + $bit}]\]"
  }
  lappend names "lane_clk\[$lane\]"
  for {set bit 12} {$bit < 24} {incr bit} {
    lappend names "lane_data\[[expr {24 * $lane + $bit}]\]"
  }
  lappend names "lane_frame\[$lane\]"
  if {$lane < 3} {
    set center [slot_center_x [dict get $slots snapshot$lane]]
  } else {
    lassign [dict get $slots snapshot2] x y orientation width
    set center [expr {($x + $width + [lindex $keepout 0]) / 2.0}]

    # On a narrow outline the channel east of snapshot 2 is narrower than the capture
    # fence, so lane 3 moves west under the snapshot until its fence, centred on the
    # clock pin half a pitch west of the middle, clears the keep-out. With 3.7 um
    # left, global placement put two lane 3 buffers over the keep-out's edge.
    set limit [expr {[lindex $keepout 0] - $::plan_lane_fence_clearance - $::plan_lane_fence_width / 2.0 + 1.38}]
    set center [expr {min($center, $limit)}]
  }
  place_pin_row $names south $center 2.76
}

# APB
# Above the west end of the north row, where the bridge and the window read registers sit.
set names {presetn psel penable pwrite}
for {set bit 0} {$bit < 12} {incr bit} { lappend names "paddr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend names "pwdata\[$bit\]" }
lappend names pclk
for {set bit 0} {$bit < 32} {incr bit} { lappend names "prdata\[$bit\]" }
lappend names pready pslverr
place_pin_row $names north [slot_center_x [dict get $slots history_avg]] 4.6

# SCAN
set names {scan_en test_mode}
for {set chain 0} {$chain < 13} {incr chain} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lassign $die die_x0 die_y0 die_x1 die_y1
place_pin_row $names north [expr {($die_x0 + $die_x1) / 2.0}] 4.6

# CORE CLOCK AND RESET
# In the middle of the logic band, where the clock trunk starts.
lassign [dict get $slots snapshot0] x south_y orientation width south_h
lassign [dict get $slots history_avg] x north_y
set band_middle [expr {($south_y + $south_h + $north_y) / 2.0}]
place_pin_row {rst_n clk_core} west $band_middle 6.8

# GAIN PORT
# Between the keep-out and snapshot 3, band by band from the south.
set names {}
for {set band 0} {$band < 4} {incr band} {
  for {set bit 0} {$bit < 6} {incr bit} { lappend names "gain_atten\[[expr {6 * $band + $bit}]\]" }
  lappend names "gain_strobe\[$band\]"
}
lassign [dict get $slots snapshot3] x snapshot3_y
place_pin_row $names east [expr {([lindex $keepout 3] + $snapshot3_y) / 2.0}] 4.76

# Every port must have a place.
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 911 "Ports without a place: $unplaced"
}
