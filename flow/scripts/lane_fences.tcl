# LANE CAPTURE FENCES
# Each lane's 50 capture flops (D straight from a lane pin, through the port
# buffer) go into a box above the lane's pins, at about a third of its area, which
# leaves room for the lane clock tree's last buffers and for hold repair once they
# join the group. The placer diverges on regions here, so the fences are made after
# global placement and the detailed placer legalizes the flops into them, starting
# from a spot straight above each flop's own pin. The port buffers move over their
# pins, just above the fence.

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] netlist.tcl]
set block [ord::get_db_block]
lassign [plan_boxes] die core keepout
lassign $core core_x0 core_y0

# Flops whose D the port reaches through port and repair buffers; the buffers
# on the way go in ::lane_buffers.
proc capture_flops {port_name} {
  set pending [list [[[ord::get_db_block] findBTerm $port_name] getNet]]
  set flops {}
  set ::lane_buffers {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_buffer_master [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
        lappend ::lane_buffers $inst
      } elseif {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm SCD] ne "NULL"} {
        lappend flops $inst
      }
    }
  }
  return $flops
}

set fence_width $::plan_lane_fence_width
set fence_height $::plan_lane_fence_height
set fence_x_max [expr {0.46 * floor(([lindex $keepout 0] - $::plan_lane_fence_clearance - $fence_width) / 0.46 + 1e-6)}]
for {set lane 0} {$lane < 4} {incr lane} {
  set clock_pin [lindex [[$block findBTerm "lane_clk\[$lane\]"] getBPins] 0]
  set center [plan_microns [[$clock_pin getBBox] xCenter]]
  set x0 [expr {0.46 * round(($center - $fence_width / 2.0) / 0.46)}]
  set x0 [expr {min(max($x0, $core_x0), $fence_x_max)}]
  set box [list $x0 $core_y0 [expr {$x0 + $fence_width}] [expr {$core_y0 + $fence_height}]]
  set region [odb::dbRegion_create $block lane${lane}_capture]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {plan_dbu $value}]
  set group [odb::dbGroup_create $region lane${lane}_capture]

  set names [list "lane_frame\[$lane\]"]
  for {set bit [expr {24 * $lane}]} {$bit < 24 * $lane + 24} {incr bit} {
    lappend names "lane_data\[$bit\]"
  }
  set count 0
  foreach name $names {
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    set pin_x [[$pin getBBox] xCenter]
    foreach inst [capture_flops $name] {
      set row [expr {[$inst findITerm CLK_N] ne "NULL" ? 9 : 4}]
      set x [expr {$pin_x - [[$inst getMaster] getWidth] / 2}]
      $inst setLocation $x [plan_dbu [expr {$core_y0 + $row * 2.72}]]
      $group addInst $inst
      incr count
    }
    # The port buffer goes straight above the fence, over its pin.
    foreach buffer $::lane_buffers {
      $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth] / 2}] \
        [plan_dbu [expr {$core_y0 + $fence_height + 2.72}]]
    }
  }
  if {$count != 50} {
    utl::error FLW 921 "Lane $lane has $count capture flops, 50 expected."
  }
  utl::info FLW 922 "Lane $lane: $count capture flops fenced in $box"
}
