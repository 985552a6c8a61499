source [file join [file dirname [info script]] netlist.tcl]

# FLOPS ABOVE THE LEAVES
# The builder leaves a flop that forms a cluster of its own on a tree buffer above the
# leaves, which clocks it a level early (0.5 ns at ss). Such a flop joins the nearest
# leaf of its own tree. Dummy loads have no output net and do not count as buffers.
proc tree_root {net roots} {
  while {[$net getName] ni $roots} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer_master [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [$net getName]
}

# The lane trees hang on their port nets.
set tree_roots $::core_trunk_nets
foreach lane {0 1 2 3} {
  lappend tree_roots "lane_clk\[$lane\]"
}

set leaves [dict create]
set strays {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_buffer_master [[$inst getMaster] getName]] || [$inst findITerm X] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set flops {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set output [[$iterm getInst] findITerm X]
    if {[[$iterm getMTerm] getName] in {CLK CLK_N}} {
      lappend flops $iterm
    } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
      incr buffers
    }
  }
  if {[llength $flops] == 0} {
    continue
  }
  set root [tree_root $net $tree_roots]
  if {$root eq ""} {
    continue
  }
  if {$buffers == 0} {
    dict lappend leaves $root [list {*}[$inst getLocation] $net]
  } else {
    foreach iterm $flops {
      lappend strays [list $root $iterm]
    }
  }
}
foreach stray $strays {
  lassign $stray root iterm
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance 1e18
  foreach leaf [dict get $leaves $root] {
    set distance [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [lindex $leaf 2]
    }
  }
  $iterm disconnect
  $iterm connect $best
}
utl::info FLW 964 "[llength $strays] flops moved from tree buffers to leaves"

# CROWDED BRANCHES
# The builder's H-tree below a tap can hang many leaves on one branch buffer: one
# under the east end tap drove 16 leaf buffers over 0.40 pF (0.61 ns of slew at ss),
# and its 205 flops were the latest of the tree by 0.1 ns. A branch buffer of the
# core trunk's trees with more than eight buffers on its net is split in two: the
# loads are halved along the longer side of their spread, the second half gets a
# buffer of the same master at its centre, driven from the branch buffer's input
# net, and the branch buffer moves to the centre of the first half. The depth of the
# tree stays the same. The MAC gate's tree is left as built: its registers are the
# earliest of the tree, and with its branches split they came 0.1 ns earlier still
# (2.80 ns at ss against a latest sink at 3.42 ns).
proc centre_of_pins {pins} {
  set xs [lmap pin $pins {lindex [[$pin getInst] getLocation] 0}]
  set ys [lmap pin $pins {lindex [[$pin getInst] getLocation] 1}]
  return [list [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
    [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]]
}

set block [ord::get_db_block]
set crowded {}
foreach inst [$block getInsts] {
  if {![is_buffer_master [[$inst getMaster] getName]] || [$inst findITerm X] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set output [[$iterm getInst] findITerm X]
    if {[is_buffer_master [[[$iterm getInst] getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend loads $iterm
    } else {
      incr others
    }
  }
  set root [tree_root $net $::core_trunk_nets]
  if {$others == 0 && [llength $loads] > 8 && $root ni {"" u_correlator/mac_clk}} {
    lappend crowded [list $inst $loads]
  }
}
set split 0
foreach entry $crowded {
  lassign $entry inst loads
  set xs [lmap pin $loads {lindex [[$pin getInst] getLocation] 0}]
  set ys [lmap pin $loads {lindex [[$pin getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap pin $loads {list $pin [lindex [[$pin getInst] getLocation] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 0}]
  set second [lmap item [lrange $sorted $half end] {lindex $item 0}]
  set buffer [odb::dbInst_create $block [$inst getMaster] clkbuf_branch_split_$split]
  set net [odb::dbNet_create $block clknet_branch_split_$split]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$inst findITerm A] getNet]
  [$buffer findITerm X] connect $net
  foreach pin $second {
    $pin disconnect
    $pin connect $net
  }
  $buffer setLocation {*}[centre_of_pins $second]
  $buffer setPlacementStatus PLACED
  $inst setLocation {*}[centre_of_pins $first]
  utl::info FLW 968 "[$inst getName]: [llength $loads] buffers on its net, split in two"
  incr split
}

# CROWDED LANE BRANCHES
# A branch of a lane tree can carry a far group: in release-2 one lane 3 branch
# buffer drove four leaves 450 um south of it and three 200 um north (0.28 pF at
# ss on the placement estimate), and a flop below it saw 182 ps of clock slew at
# tt. Every branch net of the lane trees that carries more than 0.15 pF, or more
# than eight buffers, is split in two. The loads are halved along the longer side
# of their spread, or cut where the two halves come out shortest if that halves
# their length again, which parts a far group from the rest. A split loads the net
# above, so the check runs again, up to three passes. The core trees keep the
# split above: the same rule on them made the halves uneven, and their skew at
# global route rose from 0.54 to 0.63 ns.
set scene [sta::cmd_scene]
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  set crowded {}
  foreach inst [$block getInsts] {
    if {![is_buffer_master [[$inst getMaster] getName]] || [$inst findITerm X] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    # A second buffer on a net that a clock gate or a port drives would slow the weak driver.
    set feed [driver_of [[$inst findITerm A] getNet]]
    if {$feed eq "" || ![is_buffer_master [[[$feed getInst] getMaster] getName]]} {
      continue
    }
    set loads {}
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set output [[$iterm getInst] findITerm X]
      if {[is_buffer_master [[[$iterm getInst] getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend loads $iterm
      } elseif {![regexp {__(clk)?(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    set root [tree_root $net $tree_roots]
    if {$registers > 0 || [llength $loads] < 2 || ![string match lane_clk* $root]} {
      continue
    }
    set load [expr {1e12 * [[get_nets [$net getName]] capacitance $scene max]}]
    if {$load > 0.15 || [llength $loads] > 8} {
      lappend crowded [list $inst $loads $load]
    }
  }
  if {[llength $crowded] == 0} {
    break
  }
  foreach entry $crowded {
    lassign $entry inst loads load
    set xs [lmap pin $loads {lindex [[$pin getInst] getLocation] 0}]
    set ys [lmap pin $loads {lindex [[$pin getInst] getLocation] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index 1 [lmap pin $loads {list $pin [lindex [[$pin getInst] getLocation] $axis]}]]
    set positions [lmap item $sorted {lindex $item 1}]
    set half [expr {[llength $sorted] / 2}]
    set cut $half
    set best 1e18
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set longer [expr {max([lindex $positions [expr {$i - 1}]] - [lindex $positions 0],
        [lindex $positions end] - [lindex $positions $i])}]
      if {$longer < $best} {
        set best $longer
        set shortest $i
      }
    }
    set halved [expr {max([lindex $positions [expr {$half - 1}]] - [lindex $positions 0],
      [lindex $positions end] - [lindex $positions $half])}]
    if {$best < 0.5 * $halved} {
      set cut $shortest
    }
    set first [lmap item [lrange $sorted 0 [expr {$cut - 1}]] {lindex $item 0}]
    set second [lmap item [lrange $sorted $cut end] {lindex $item 0}]
    set buffer [odb::dbInst_create $block [$inst getMaster] clkbuf_branch_split_$split]
    set net [odb::dbNet_create $block clknet_branch_split_$split]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$inst findITerm A] getNet]
    [$buffer findITerm X] connect $net
    foreach pin $second {
      $pin disconnect
      $pin connect $net
    }
    $buffer setLocation {*}[centre_of_pins $second]
    $buffer setPlacementStatus PLACED
    $inst setLocation {*}[centre_of_pins $first]
    utl::info FLW 968 "lane tree, pass $pass, [$inst getName]: [llength $loads] buffers, [format %.3f $load] pF, split [llength $first] and [llength $second]"
    incr split
  }
}

source [file join [file dirname [info script]] sram_clocks.tcl]
global_connect

# LANE TREE NAMES
# The tree builder names its buffers and nets after the port, as in
# clknet_leaf_0_lane_clk[0]. In the written netlist such a name reads as a bus bit,
# and sign-off then found no parasitics on any net of the lane trees, so the index
# becomes a suffix. The port nets keep their names.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {![regsub -all {lane_clk\[([0-3])\]} $name {lane_clk_\1} new_name]} {
    continue
  }
  if {[string match "*dbNet*" $object] && [llength [$object getBTerms]] > 0} {
    continue
  }
  $object rename $new_name
  incr renamed
}
utl::info FLW 965 "$renamed lane tree buffers and nets renamed"

# SCAN INPUT BUFFERS
# The chains are stitched after the port buffers, so a scan input can reach its
# first flop with no buffer between.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] ne $buffer_master} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_in_${chain}_buffer]
  set buffered_net [odb::dbNet_create $block scan_in_${chain}_buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered_net
  $buffer setLocation {*}[[[lindex $loads 0] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 966 "scan_in\[$chain\] buffered before [llength $loads] loads"
}
global_connect

# TIMING REPAIR ON THE BUILT TREE
# The SDC is read again with the tree built, so that port budgets count from the clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source [file join [file dirname [info script]] gated_balance.tcl]
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold
source [file join [file dirname [info script]] lane_centre.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
