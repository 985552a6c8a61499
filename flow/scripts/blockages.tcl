source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign [plan_boxes] die core keepout
lassign $core core_x0 core_y0 core_x1 core_y1
set slots [plan_slots]

proc dbu_box {box} {
  return [lmap value $box {plan_dbu $value}]
}

# KEEP-OUT
# No cells and no signal routing below met5; the grid trims its own shapes there.
odb::dbBlockage_create $block {*}[dbu_box $keepout]
foreach layer {li1 met1 met2 met3 met4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}[dbu_box $keepout]
}

# Rows end at the keep-out, so that no tap or filler lands in it.
set keepout_x0 [plan_dbu [lindex $keepout 0]]
set keepout_y1 [plan_dbu [lindex $keepout 3]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y1 || [$box xMax] <= $keepout_x0} {
    continue
  }
  set site [$row getSite]
  lassign [$row getOrigin] x y
  set sites [expr {($keepout_x0 - $x) / [$site getWidth]}]
  set name [$row getName]
  set orientation [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orientation HORIZONTAL $sites $spacing
}

# MACRO CHANNELS
# Soft blockages keep the placer's logic out of the vertical channels between
# macros and toward the die edge, where global routing overflowed; buffers may still go there.
proc channel {x0 x1 y0 y1} {
  if {$x1 - $x0 > 1.0} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] {*}[dbu_box [list $x0 $y0 $x1 $y1]]]
    $blockage setSoft
  }
}

foreach row {{snapshot0 snapshot1 snapshot2} {history_avg history_last spectrum snapshot3}} {
  set west $core_x0
  set row_y0 1e9
  set row_y1 0
  foreach role $row {
    lassign [dict get $slots $role] x y orientation width height
    set row_y0 [expr {min($row_y0, $y)}]
    set row_y1 [expr {max($row_y1, $y + $height)}]
  }
  foreach role $row {
    lassign [dict get $slots $role] x y orientation width height
    channel $west $x $row_y0 $row_y1
    set west [expr {$x + $width}]
  }
  set east [expr {[lindex $row end] eq "snapshot2" ? [lindex $keepout 0] : $core_x1}]
  channel $west $east $row_y0 $row_y1
}
