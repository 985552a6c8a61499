# FLOORPLAN NUMBERS
set ::plan_channel 60.0             ;# every macro edge carries pins
set ::plan_south_strip 200.0        ;# lane receivers and capture writers
set ::plan_north_channel 100.0      ;# APB and scan pins, window read registers
set ::plan_track_step 6.9           ;# macro tops sit 0.8 um above a multiple of it
set ::plan_track_offset 0.8
set ::plan_lane_fence_width 110.4   ;# capture fence of each lane, 240 sites
set ::plan_lane_fence_height 38.08  ;# 14 rows
set ::plan_lane_fence_clearance 12.42 ;# lane 3 fence to keep-out, 27 sites
set ::plan_snapshot sky130_sram_2kbyte_1rw1r_32x512_8
set ::plan_history sky130_sram_1kbyte_1rw1r_32x256_8

proc plan_microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plan_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plan_rect {rect} {
  return [list [plan_microns [$rect xMin]] [plan_microns [$rect yMin]] \
    [plan_microns [$rect xMax]] [plan_microns [$rect yMax]]]
}

# Die, core and keep-out in microns. The keep-out is the south-east square of a
# fifth of the die height; the floorplan generator passes its snapped side.
proc plan_boxes {} {
  set block [ord::get_db_block]
  set die [plan_rect [$block getDieArea]]
  set core [plan_rect [$block getCoreArea]]
  lassign $die die_x0 die_y0 die_x1 die_y1
  set side $::env(KEEPOUT_SIDE)
  return [list $die $core [list [expr {$die_x1 - $side}] $die_y0 $die_x1 [expr {$die_y0 + $side}]]]
}

proc plan_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [plan_microns [$master getWidth]] [plan_microns [$master getHeight]]]
}

# Bottom edge that puts a macro's top edge 0.8 um above a multiple of 6.9 um.
proc plan_macro_bottom {top height rounding} {
  set steps [expr {($top - $::plan_track_offset) / $::plan_track_step}]
  set steps [expr {$rounding eq "floor" ? floor($steps) : round($steps)}]
  set bottom [expr {$steps * $::plan_track_step + $::plan_track_offset - $height}]
  return [expr {round($bottom * 200) / 200.0}]
}

# Macro slots: role -> {x y orientation width height}. The south row holds
# snapshots 0 to 2 between the west core edge and the keep-out, the north row
# history average, history last, spectrum and snapshot 3, with equal channels.
proc plan_slots {} {
  lassign [plan_boxes] die core keepout
  lassign $core core_x0 core_y0 core_x1 core_y1
  lassign [plan_master_size $::plan_snapshot] snapshot_w snapshot_h
  lassign [plan_master_size $::plan_history] history_w history_h
  set slots [dict create]

  # SOUTH ROW
  set south_y [plan_macro_bottom [expr {$core_y0 + $::plan_south_strip + $snapshot_h}] $snapshot_h round]
  set gap [expr {([lindex $keepout 0] - $core_x0 - 3 * $snapshot_w) / 4.0}]
  for {set index 0} {$index < 3} {incr index} {
    set x [expr {$core_x0 + $gap + $index * ($snapshot_w + $gap)}]
    dict set slots snapshot$index [list [expr {round($x / 0.46) * 0.46}] $south_y R0 $snapshot_w $snapshot_h]
  }

  # NORTH ROW
  set top [expr {$core_y1 - $::plan_north_channel}]
  set history_y [plan_macro_bottom $top $history_h floor]
  set snapshot_y [plan_macro_bottom $top $snapshot_h floor]
  set gap [expr {($core_x1 - $core_x0 - 3 * $history_w - $snapshot_w) / 5.0}]
  set x [expr {$core_x0 + $gap}]
  foreach role {history_avg history_last spectrum} {
    dict set slots $role [list [expr {round($x / 0.46) * 0.46}] $history_y MY $history_w $history_h]
    set x [expr {$x + $history_w + $gap}]
  }
  dict set slots snapshot3 [list [expr {round($x / 0.46) * 0.46}] $snapshot_y R0 $snapshot_w $snapshot_h]
  return $slots
}

# Instance of each role, found by master and hierarchy.
proc plan_macros {} {
  set roles [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $::plan_snapshot && [regexp {u_snapshot_store/.*snapshot\[?(\d)} $name -> index]} {
      dict set roles snapshot$index $inst
    } elseif {$master eq $::plan_history} {
      foreach role {history_avg history_last spectrum} {
        if {[string match "u_${role}/*" $name]} {
          dict set roles $role $inst
        }
      }
    }
  }
  return $roles
}
