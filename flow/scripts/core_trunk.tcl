source [file join [file dirname [info script]] netlist.tcl]

# CORE CLOCK TRUNK
# clk_core runs from the west pin along the middle of the logic band. A root buffer
# at the pin drives the root net east to two spine drivers, one for each half of the
# band, to the branches that reach the strips beyond the macro rows through the
# channels, and to the clock gates. Each spine carries the taps of its half. Every
# tap drives the sinks nearest to it, and the tree builder makes only the local
# trees below the taps and the gates.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set core [$block getCoreArea]

# Fixed cells that a trunk buffer must not overlap, by row.
set ::fixed_boxes [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend ::fixed_boxes [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc trunk_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# The builder moves the driver of a clock net to its sinks, so trunk buffers are placed
# on a free site of the nearest row and kept there as FIRM.
proc trunk_buffer {block master name x y input output} {
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      break
    }
  }
  set site [[$row getSite] getWidth]
  set width [$master getWidth]
  set left [expr {[$box xMin] + round(($x - $width / 2 - [$box xMin]) / double($site)) * $site}]
  set left [expr {min(max($left, [$box xMin]), [$box xMax] - $width)}]
  set taken [expr {[dict exists $::fixed_boxes [$box yMin]] ? [dict get $::fixed_boxes [$box yMin]] : {}}]
  set free 0
  while {!$free} {
    set free 1
    foreach span $taken {
      if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
        set left [expr {$left + $site}]
        set free 0
      }
    }
  }
  dict lappend ::fixed_boxes [$box yMin] [list $left [expr {$left + $width}]]
  $inst setOrient [$row getOrient]
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus FIRM
  return $inst
}

# Sinks split into groups of about equal count by x.
proc split_by_x {sinks count} {
  set sorted [lsort -integer -index 1 $sinks]
  set groups {}
  set total [llength $sorted]
  for {set i 0} {$i < $count} {incr i} {
    lappend groups [lrange $sorted [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
  }
  return $groups
}

proc centre_of {sinks} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  return [list [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]]
}

proc west_of {sinks} {
  return [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 1}]]
}

# BAND AND MACRO ROWS
set port [$block findBTerm clk_core]
set port_net [$port getNet]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set trunk_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set south_row {}
set north_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMax] < $trunk_y} {
      lappend south_row [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    } else {
      lappend north_row [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
}
set south_edge [tcl::mathfunc::min {*}[lmap box $south_row {lindex $box 2}]]
set north_edge [tcl::mathfunc::max {*}[lmap box $north_row {lindex $box 3}]]

# Channel centres of a row: west of its first macro and between its macros. The
# east end is left out, since the keep-out lies there in the south.
proc channels {row core_x} {
  set row [lsort -integer -index 0 $row]
  set centres [list [expr {($core_x + [lindex $row 0 0]) / 2}]]
  for {set i 1} {$i < [llength $row]} {incr i} {
    lappend centres [expr {([lindex $row [expr {$i - 1}] 1] + [lindex $row $i 0]) / 2}]
  }
  return $centres
}

# SINKS
# Every ungated sink of the port net, by region. The clock gates leave the net here.
set band {}
set south {}
set north {}
set gates {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
    lappend gates $inst
    $iterm disconnect
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {$y < $south_edge} {
    lappend south [list $iterm $x $y]
  } elseif {$y > $north_edge} {
    lappend north [list $iterm $x $y]
  } else {
    lappend band [list $iterm $x $y]
  }
}

# ROOT
# The pin drives a clock buffer right beside it, so that the trunk starts with a strong
# driver instead of a long port net (1.2 ns at ss on the first trial).
set root_net [trunk_net $block clk_core_root]
trunk_buffer $block $trunk_master clk_core_root_buffer [expr {[$core xMin] + 4 * $dbu}] $trunk_y \
  $port_net $root_net

# SPINES
# Each band tap drives about this many sinks, which the builder clusters into a tree
# of one level below its own root buffer. The band splits into halves of equal width.
# The east spine driver sits at the west end of its spine, so that the root net ends
# there, and the west one in the middle of its spine.
set sinks_per_tap 256
set band_groups [split_by_x $band [expr {max(1, round([llength $band] / double($sinks_per_tap)))}]]
set band_xs [lsort -integer [lmap sink $band {lindex $sink 1}]]
set middle_x [expr {([lindex $band_xs 0] + [lindex $band_xs end]) / 2}]
set west_groups {}
set east_groups {}
foreach group $band_groups {
  if {[lindex [centre_of $group] 0] < $middle_x} {
    lappend west_groups $group
  } else {
    lappend east_groups $group
  }
}
set west_net [trunk_net $block clk_core_spine_west]
set east_net [trunk_net $block clk_core_spine_east]
set east_x [west_of [lindex $east_groups 0]]
trunk_buffer $block $trunk_master clk_core_spine_west_buffer \
  [expr {([west_of [lindex $west_groups 0]] + $east_x) / 2}] $trunk_y $root_net $west_net
trunk_buffer $block $trunk_master clk_core_spine_east_buffer $east_x $trunk_y $root_net $east_net

# TAPS
proc make_tap {block master name x y input sinks} {
  set net [trunk_net $block $name]
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  trunk_buffer $block $master ${name}_buffer $x $y $input $net
  return $net
}

set tap_nets {}
set feed_nets {}
set count 0
foreach group $band_groups {
  set x [lindex [centre_of $group] 0]
  lappend tap_nets [make_tap $block $trunk_master clk_core_tap_$count $x $trunk_y \
    [expr {$x < $middle_x ? $west_net : $east_net}] $group]
  incr count
}

# BRANCHES
# A strip beyond a macro row is split into parts of at most 1,200 um. Each part is fed
# from the root net through the channel nearest to its middle: a branch buffer on the
# trunk drives the channel, and a tap at the channel's mouth drives the part. This is
# as many stages as spine and tap of the band.
set strip_width [expr {1200 * $dbu}]
foreach strip [list $south $north] channels [list [channels $south_row [$core xMin]] [channels $north_row [$core xMin]]] {
  if {[llength $strip] == 0} {
    continue
  }
  set xs [lsort -integer [lmap sink $strip {lindex $sink 1}]]
  set parts [expr {int(ceil(([lindex $xs end] - [lindex $xs 0]) / double($strip_width)))}]
  foreach part [split_by_x $strip $parts] {
    lassign [centre_of $part] x y
    set channel [lindex $channels 0]
    foreach candidate $channels {
      if {abs($candidate - $x) < abs($channel - $x)} {
        set channel $candidate
      }
    }
    set branch_net [trunk_net $block clk_core_branch_$count]
    trunk_buffer $block $trunk_master clk_core_branch_${count}_buffer $channel $trunk_y $root_net $branch_net
    lappend feed_nets $branch_net
    lappend tap_nets [make_tap $block $trunk_master clk_core_tap_$count $channel $y $branch_net $part]
    incr count
  }
}

# CLOCK GATES
# Each gate moves to the middle of its own registers and hangs on the root net, which
# the deeper tree below a gate (two or three levels against one) makes up for. A gate
# beyond the root net's east end gets a root buffer of its own at the pin, whose net
# runs straight to the gate. In route-trunk that net ended on a feed buffer at the
# root net's end, which drove the gate: the FFT store gate's clock pin then saw 1.25
# ns at ss against 0.81 ns on the root net, and its registers, seven stages deep,
# were the latest sinks of the tree (3.47 ns at placement). A feed buffer on the root
# net itself was later still (1.36 ns).
set gated_nets {}
set enable_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set reach [expr {200 * $dbu}]
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  lassign [centre_of $sinks] x y
  $gate setLocation [expr {round($x - [[$gate getMaster] getWidth] / 2)}] [expr {round($y)}]

  # The enable now travels from its driver to the gate's new place, which no repair
  # after the tree would buffer (2.2 ns of slew at ss over 900 um). It gets a buffer
  # beside its driver and one more every 300 um on the way.
  set enable [$gate findITerm GATE]
  set enable_net [$enable getNet]
  lassign [[driver_of $enable_net] getAvgXY] found from_x from_y
  set stages [expr {int(ceil((abs($x - $from_x) + abs($y - $from_y)) / (300.0 * $dbu)))}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $enable_master "[$gate getName]_enable_$stage"]
    set net [odb::dbNet_create $block "[$gate getName]_enable_net_$stage"]
    [$buffer findITerm A] connect $enable_net
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {round($from_x + ($x - $from_x) * $stage / double($stages))}] \
      [expr {round($from_y + ($y - $from_y) * $stage / double($stages))}]
    $buffer setPlacementStatus PLACED
    $enable disconnect
    $enable connect $net
    set enable_net $net
  }
  if {$x <= $east_x + $reach} {
    [$gate findITerm CLK] connect $root_net
  } else {
    set gate_root_net [trunk_net $block clk_core_gate_root_$count]
    trunk_buffer $block $trunk_master clk_core_gate_root_${count}_buffer [expr {[$core xMin] + 4 * $dbu}] \
      $trunk_y $port_net $gate_root_net
    [$gate findITerm CLK] connect $gate_root_net
    lappend feed_nets $gate_root_net
    incr count
  }
  lappend gated_nets [$gated_net getName]
  utl::info FLW 962 "[$gate getName] moved to ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]), [llength $sinks] sinks"
}

# ROUTING RULE
# The root, spine, branch and gate root nets are long and shared by many sinks, so
# they get double width and spacing on met3 and met4, which halves their resistance
# and coupling.
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
foreach net [list $root_net $west_net $east_net {*}$feed_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach net $tap_nets {
  utl::info FLW 963 "[$net getName]: [llength [$net getITerms]] pins"
}
set ::core_trunk_nets [concat [lmap net $tap_nets {$net getName}] $gated_nets]
