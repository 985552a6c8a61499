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

# LANE CAPTURE FENCES
# Each lane's 50 capture flops (D straight from a lane pin) stay in a box above
# the lane's pins, at about a third of its area, which leaves room for the lane
# clock tree's last buffers and for hold repair once they join the group.
proc is_flop {inst} {
  return [string match "sky130_fd_sc_hd__*df*" [[$inst getMaster] getName]]
}

proc capture_flops {port_names} {
  set flops {}
  foreach name $port_names {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set nets [list $net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match "*buf*" [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend nets [$output getNet] }
        }
      }
    }
    foreach load_net $nets {
      foreach iterm [$load_net getITerms] {
        set inst [$iterm getInst]
        if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
          lappend flops $inst
        }
      }
    }
  }
  return [lsort -unique $flops]
}

set fence_width 110.4
set fence_height [expr {14 * 2.72}]
for {set lane 0} {$lane < 4} {incr lane} {
  set names [list "lane_frame\[$lane\]"]
  for {set bit [expr {24 * $lane}]} {$bit < 24 * $lane + 24} {incr bit} {
    lappend names "lane_data\[$bit\]"
  }
  set flops [capture_flops $names]
  if {[llength $flops] != 50} {
    utl::error FLW 921 "Lane $lane has [llength $flops] capture flops, 50 expected."
  }
  set clock_pin [lindex [[$block findBTerm "lane_clk\[$lane\]"] getBPins] 0]
  set center [plan_microns [[$clock_pin getBBox] xCenter]]
  set x0 [expr {0.46 * round(($center - $fence_width / 2.0) / 0.46)}]
  set box [list $x0 $core_y0 [expr {$x0 + $fence_width}] [expr {$core_y0 + $fence_height}]]
  set region [odb::dbRegion_create $block lane${lane}_capture]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[dbu_box $box]
  set group [odb::dbGroup_create $region lane${lane}_capture]
  foreach inst $flops {
    $group addInst $inst
  }
  utl::info FLW 922 "Lane $lane: [llength $flops] capture flops fenced in $box"
}
