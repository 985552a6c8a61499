source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set script_dir [file dirname [info script]]
source [file join $script_dir route_pre.tcl]
source [file join [file dirname [info script]] netlist.tcl]
set block [ord::get_db_block]
# As in the flow's own repair stages. The probe cells have their pins on every metal
# layer, and a repair that picked one as a repeater stopped global routing (GRT-0029).
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# Every net keeps its extracted parasitics until the repair changes it. A changed net is
# then estimated from placement, which is why the estimate comes first.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  set spef $::env(RESULTS_DIR)/5_2_drt_$corner.spef
  if {![file exists $spef]} {
    utl::error FLW 975 "$spef is missing, so the routed database was not extracted"
  }
  read_spef -corner $corner $spef
}

# STATE BEFORE
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
proc cell_state {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

# The wires before the ECO, against which its routing is checked.
write_def $::env(RESULTS_DIR)/5_2_drt.def

global_route -start_incremental

# CLOCK SKEW
# The core tree comes out of routing with its registers spread over 0.62 ns at ss,
# against 0.6 ns, and the earliest ones sit under whole leaves. On release-4 the
# capture flops of lane 3 spread over 0.53 ns against 0.5 ns, two of them on one
# leaf 0.2 ns after the rest. Every leaf that drives a sink earlier than the aim
# below the latest gets a clkbuf_16 before it. It has the input load of the leaf's own
# clkbuf_16, so the branch above and the leaves beside keep their delay, and it adds
# about 0.2 ns, which still lands under the latest. The core counts every register
# and SRAM clock pin, a lane only the flops that capture its pins, on their active
# edge.
proc capture_clock_pins {lane} {
  set block [ord::get_db_block]
  set names [list "lane_frame\[$lane\]"]
  for {set bit [expr {24 * $lane}]} {$bit < 24 * $lane + 24} {incr bit} {
    lappend names "lane_data\[$bit\]"
  }
  set pending [lmap name $names {[$block findBTerm $name] getNet}]
  set pins {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "D"} {
        foreach clock {CLK CLK_N} {
          if {[$inst findITerm $clock] ne "NULL"} {
            lappend pins [get_pins [[$inst findITerm $clock] getName]]
          }
        }
      }
    }
  }
  if {[llength $pins] == 0} {
    utl::error FLW 1001 "no capture flop found behind the pins of lane $lane"
  }
  return [lsort -unique $pins]
}
# The SDC's clocks have the default waveform, so a falling edge leaves the pin at
# half the period.
proc sink_arrivals {clock pins} {
  set half_period [expr {[get_property [get_clocks $clock] period] / 2}]
  set arrivals [dict create]
  foreach pin $pins {
    if {[get_property $pin lib_pin_name] eq "CLK_N"} {
      set arrival [expr {[get_property $pin arrival_max_fall] - $half_period}]
    } else {
      set arrival [get_property $pin arrival_max_rise]
    }
    dict set arrivals [get_full_name $pin] $arrival
  }
  return $arrivals
}
proc arrival_range {arrivals} {
  set values [dict values $arrivals]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set skew_trees [dict create clk_core [list [all_registers -clock clk_core -clock_pins] 0.50]]
for {set lane 0} {$lane < 4} {incr lane} {
  dict set skew_trees lane_clk$lane [list [capture_clock_pins $lane] 0.40]
}
set skew_count 0
dict for {clock tree} $skew_trees {
  lassign $tree pins aim
  set arrivals [sink_arrivals $clock $pins]
  lassign [arrival_range $arrivals] earliest latest
  utl::info FLW 995 [format "%s before the ECO: %d sinks from %.3f to %.3f ns, skew %.3f ns" \
    $clock [dict size $arrivals] $earliest $latest [expr {$latest - $earliest}]]
  set early_leaves [dict create]
  dict for {name arrival} $arrivals {
    if {$arrival >= $latest - $aim} {
      continue
    }
    set leaf [[driver_of [[sta::sta_to_db_pin [get_pins $name]] getNet]] getInst]
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$leaf getMaster] getName]]} {
      utl::error FLW 996 "$name is driven by [$leaf getName], a [[$leaf getMaster] getName], not a clock buffer"
    }
    dict set early_leaves [$leaf getName] 1
  }
  foreach name [lsort [dict keys $early_leaves]] {
    lassign [[[$block findInst $name] findITerm A] getAvgXY] found x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_pins $name/A] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_skew_buffer_$skew_count -net_name eco_skew_net_$skew_count
    incr skew_count
  }
  lassign [arrival_range [sink_arrivals $clock $pins]] earliest latest
  utl::info FLW 997 [format "%s after %d buffers before early leaves: from %.3f to %.3f ns,\
    skew %.3f ns on estimated new wires" $clock [dict size $early_leaves] $earliest $latest \
    [expr {$latest - $earliest}]]
}

# BUFFER PLACES
# A buffer that would land on a macro goes 3 um outside the macro edge nearest to it.
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
proc free_place {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {3 * $dbu}]
  foreach macro $::macros {
    set box [$macro getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    set distances [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
      [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lsearch $distances [tcl::mathfunc::min {*}$distances]] {
      0 { set x [expr {[$box xMin] - $step}] }
      1 { set x [expr {[$box xMax] + $step}] }
      2 { set y [expr {[$box yMin] - $step}] }
      3 { set y [expr {[$box yMax] + $step}] }
    }
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
proc pin_place {pin} {
  if {[string match *dbBTerm* $pin]} {
    return [lrange [$pin getFirstPinLocation] 1 2]
  }
  return [lrange [$pin getAvgXY] 1 2]
}

# ANTENNAS BEFORE THE ECO
# One diode is all that an SRAM input takes, and on a long wire that is not enough.
# Release-17 also ended its routing with a scan flop's SCD pin over the met1 side-area
# rule (ratio 470 against 400) on a met1 piece that reached only that pin, and five
# rounds of diodes and rerouting in the ECO left it so. Every gate pin over a rule on
# the routed database therefore gets a buf_4 beside it, so that the long wire ends
# on the buffer's input, which has several times the gate area of the pin.
set report $::env(REPORTS_DIR)/5_2_eco_antennas_before.log
check_antennas -report_file $report
set stream [open $report]
set antenna_pins {}
set pin ""
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*Net:} $line]} {
    set pin ""
  } elseif {[regexp {^\s*Pin:\s+(\S+)\s+\(} $line -> name]} {
    set pin $name
  } elseif {[string match "*(VIOLATED)*" $line]} {
    if {$pin eq ""} {
      utl::error FLW 1006 "$report names a violation outside a pin's section"
    }
    lappend antenna_pins $pin
  }
}
close $stream
set buffer_count 0
foreach pin [lsort -unique $antenna_pins] {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1007 "$report names $pin, which is no pin of the block"
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [get_pins $pin] \
    -location [free_place {*}[pin_place $iterm]] \
    -buffer_name eco_antenna_buffer_$buffer_count -net_name eco_antenna_net_$buffer_count
  utl::info FLW 976 "$pin: buffer beside the pin for its antenna ratio"
  incr buffer_count
}

# DESIGN RULES
# scan_en and test_mode are constants in the functional SDC, and the repair leaves the
# nets that they drive alone while they are: on release-17 their trees reached 1.12 ns
# at 32 scan-enable pins of one net. Both are freed while the repairs run, as at
# placement, and held at 0 again for the timing repair.
unset_case_analysis [get_ports {scan_en test_mode}]

# Pins within 20% of their slew or load limit. The list must reach below the
# margin, or some would be missed.
proc close_pins {} {
  set pin_count 5000
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_count $pin_count -digits 5 -no_line_splits
  set checks [sta::redirect_string_end]
  set pins {}
  set count [dict create]
  foreach line [split $checks "\n"] {
    if {[regexp {^max (slew|capacitance)} $line -> check]} {
      dict set count $check 0
    } elseif {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+\s+\((VIOLATED|MET)\)} $line -> name limit value] &&
              $value > 0.8 * $limit} {
      lappend pins $name
      dict incr count $check
    }
  }
  if {[dict size $count] != 2} {
    utl::error FLW 985 "the slew and load report of the repair could not be read"
  }
  dict for {check number} $count {
    if {$number >= $pin_count} {
      utl::error FLW 984 "the $pin_count pins listed for max $check are all within 20% of the limit"
    }
  }
  return $pins
}

# The first repair's nets lose their extracted parasitics, and the estimate misses
# their detours: on the SRAM-edge trial a net across snapshot 1 read 0.88 ns before
# the ECO, was resized on its estimate and still read 0.83 ns routed. So the pins
# close to a limit before that repair are taken again below, with those after it.
set close_pins [close_pins]
# A margin of 10% leaves room for the rerouted nets and the diodes of the antenna rounds.
repair_design -slew_margin 10 -cap_margin 10 -verbose

# The repair sizes and buffers on its own estimate of the wire, which is shorter than
# the routed one, so it leaves some nets over their limits on the extracted
# parasitics. Release-2 left the last 1.8 mm to scan_out[6] and the SRAM outputs
# over. A single buf_8, beside the driver or halfway to the loads, was not enough
# either: on release-17 a buf_8 halfway on a net of 1.3 mm to three loads gave
# 0.96 ns, and on the SRAM-edge run one on a scan enable net of 45 loads gave
# 0.98 ns. So every net with a pin within 20% of a limit on the extracted parasitics
# is repaired again alone, every other net held by dont_touch, with 300 um between
# repeaters and a margin of 40% for the longer routed wire. The 20% reach nets that
# the antenna rounds lengthen: on release-17 a net of the register file went from
# 0.65 ns to 0.80 ns when it was rerouted with two diodes.
set close_pins [concat $close_pins [close_pins]]
set close_nets [dict create]
foreach name [lsort -unique $close_pins] {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [[sta::sta_to_db_pin $pin] getNet]
  } else {
    set net [[sta::sta_to_db_port [get_ports $name]] getNet]
  }
  if {$net eq "NULL"} {
    utl::error FLW 1008 "$name, close to a limit, is on no net"
  }
  if {[$net getSigType] eq "CLOCK"} {
    utl::warn FLW 981 "$name is on the clock net [$net getName], which the ECO leaves to the clock tree stage"
  } else {
    dict set close_nets [$net getName] 1
  }
}
# A net that crosses an SRAM cannot take a repeater on the way, and the repair puts
# the one that it would have put over the macro beside the driver: on release-17 the
# scan-enable net to 32 flops below snapshot 1 kept 0.92 ns so. Where all loads of
# such a net lie within 200 um of each other and 250 um or more from the driver, a
# buf_8 beside them drives them, so that the crossing wire ends on one input.
proc net_box {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_place $pin] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
set dbu [$block getDbUnitsPerMicron]
set buffer_count 0
foreach name [dict keys $close_nets] {
  set net [$block findNet $name]
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $loads] < 2 || [llength [$net getBTerms]]} {
    continue
  }
  lassign [net_box $loads] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  lassign [pin_place $driver] driver_x driver_y
  if {($x1 - $x0) + ($y1 - $y0) > 200 * $dbu || abs($x - $driver_x) + abs($y - $driver_y) < 250 * $dbu} {
    continue
  }
  # The pins are taken from the net, not by name: an escaped instance name may not
  # read back as a pattern.
  set load_pins {}
  foreach pin [get_pins -of_objects [get_nets $name]] {
    if {![[sta::sta_to_db_pin $pin] isOutputSignal]} {
      lappend load_pins $pin
    }
  }
  if {[llength $load_pins] != [llength $loads]} {
    utl::error FLW 988 "$name: [llength $loads] loads, but [llength $load_pins] pins found by name"
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $load_pins \
    -location [free_place [expr {round($x)}] [expr {round($y)}]] \
    -buffer_name eco_load_buffer_$buffer_count -net_name eco_load_net_$buffer_count
  utl::info FLW 986 "$name: buffer beside its [llength $loads] loads, [expr {round((abs($x - $driver_x) + abs($y - $driver_y)) / $dbu)}] um from the driver"
  incr buffer_count
}

# The repair then runs on these nets and the ones that the buffers above made.
set repaired_nets [dict create]
if {[dict size $close_nets]} {
  set held {}
  foreach net [$block getNets] {
    if {![dict exists $close_nets [$net getName]] && [dict exists $pins_before [$net getName]] &&
        ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  utl::info FLW 982 "[dict size $close_nets] nets within 20% of a limit on the extracted parasitics\
    are repaired again alone: [join [lrange [dict keys $close_nets] 0 9] {, }]"
  repair_design -slew_margin 40 -cap_margin 40 -max_wire_length 300 -verbose

  set repaired_nets [dict create]
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
      dict set repaired_nets [$net getName] 1
    }
  }
  foreach net $held {
    $net setDoNotTouch 0
  }
}

set_case_analysis 0 [get_ports {scan_en test_mode}]

# TIMING
repair_timing_helper -setup
repair_timing_helper -hold

# PLACEMENT
# Only new and resized cells are legalized. Tie cells may move as well, because a
# locked tie cell cannot keep its padding from a new neighbour.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
      [lindex [dict get $cells_before $name] 3] eq [[$inst getMaster] getName] &&
      [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# The repair sizes the driver of a long net on its estimate of the wire, which a
# detour round a macro doubles, and the repeaters that it meant for the middle of a
# wire across an SRAM land at the macro's edge once placed: a buf_4 there drove 434 um
# across snapshot 1 at 1.06 ns. So after placement the driving buffer of every net
# that the second repair took or made and that spans more than 300 um becomes a
# buf_16, and the changed cells are placed again.
set strong [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set swapped 0
set firm {}
foreach name [dict keys $repaired_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(clk)?buf_(1|2|4|6|8|12)$} $master]} {
    continue
  }
  lassign [net_box [concat [$net getITerms] [$net getBTerms]]] x0 y0 x1 y1
  set span [expr {round((($x1 - $x0) + ($y1 - $y0)) / double($dbu))}]
  if {$span <= 300} {
    continue
  }
  # An SRAM edge cell is FIRM with room for a buf_8 only, so it may move for a buf_16.
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  } elseif {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    lappend firm $inst
  }
  $inst swapMaster $strong
  utl::info FLW 987 "$name: [$inst getName] from $master to buf_16 for $span um"
  incr swapped
}
if {$swapped} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $firm {
  $inst setPlacementStatus FIRM
}
check_placement -verbose

# CHANGED CELLS AND NETS
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    dict set changed_cells $name 1
  }
}
set changed_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$changed} {
      break
    }
    set changed [dict exists $changed_cells [[$iterm getInst] getName]]
  }
  if {$changed} {
    dict set changed_nets $name 1
  }
}
set removed_cells [llength [lmap name [dict keys $cells_before] {
  if {[$block findInst $name] ne "NULL"} continue
  set name
}]]
utl::info FLW 977 "[dict size $changed_cells] cells new, resized or moved, $removed_cells removed,\
  [dict size $changed_nets] nets changed"

# UNCHANGED DATABASE
if {[dict size $changed_cells] == 0 && $removed_cells == 0 && [dict size $changed_nets] == 0} {
  utl::info FLW 978 "The ECO changed nothing, so 5_2_drt.odb passes unchanged and no net is rerouted."
  file copy -force $::env(RESULTS_DIR)/5_2_drt.odb $::env(RESULTS_DIR)/5_2_eco.odb
  exit
}

# GLOBAL ROUTING
foreach name [dict keys $changed_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# NON-DEFAULT RULES
# A new router session finds spacing markers on the wires of the clock nets with
# non-default rules, one at nearly every jog of the double-width trunk, which neither
# check_drc nor sign-off DRC finds. It then rerouted those nets over several iterations,
# which slowed the trunk. The unchanged nets drop their rules while the ECO routes, and
# get them back before the database is written.
set rules [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && ![dict exists $changed_nets [$net getName]]} {
    dict set rules [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}

# DETAILED ROUTING
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1

# A pin that the router finds no access point for stops it (DRT-1231), though the net
# is routed. The stopped run leaves its half-done work in the router: on the
# area-recovery netlist the runs after such a stop in the same session kept 418
# shorts and spacing errors through every iteration, even with the nets that they
# named unrouted. So a stop ends the session. The nets of such pins go to a list,
# and the Makefile runs the ECO again, which unroutes them before its first
# detailed route; with its own wire gone, the pin found an access point. After a
# run that ends with violations, the nets that they name lose their wires and the
# router runs again, twice at most.
set unroute_file $::env(RESULTS_DIR)/5_2_eco_unroute.txt
if {[file exists $unroute_file]} {
  set stream [open $unroute_file]
  set names [lsort -unique [split [string trim [read $stream]] \n]]
  close $stream
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 1004 "$unroute_file names $name, which is no net of the block"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 1005 "[llength $names] nets whose pins stopped an earlier ECO's router are unrouted first"
}
proc violation_nets {report} {
  set names [dict create]
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      # Not read as a Tcl list, which would drop the escapes of the bus brackets.
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set names $name 1
        }
      }
    }
  }
  close $stream
  return [dict keys $names]
}
proc route_clean {arguments} {
  set block [ord::get_db_block]
  set report [lindex $arguments [expr {[lsearch -exact $arguments -output_drc] + 1}]]
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {log_cmd detailed_route {*}$arguments} message]
    set output [utl::teeStringEnd]
    if {$failed} {
      set pins [lmap {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
        set pin
      }]
      if {[llength $pins] == 0} {
        error $message
      }
      set stream [open $::unroute_file a]
      foreach pin [lsort -unique $pins] {
        puts $stream [[[$block findITerm $pin] getNet] getName]
      }
      close $stream
      utl::error FLW 983 "[join $pins {, }] without an access point stopped the router; the ECO must run again, and\
        it will unroute the nets listed in $::unroute_file first"
    }
    set violations [drt::detailed_route_num_drvs]
    if {$violations == 0} {
      return
    }
    if {$attempt == 2} {
      utl::error FLW 979 "$violations routing violations are left after the ECO's detailed routing"
    }
    set cleared 0
    foreach name [violation_nets $report] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 1002 "the routing report names $name, which is no net of the block"
      }
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    utl::warn FLW 1003 "$violations routing violations left, so the $cleared nets that they name are routed again"
  }
}
route_clean $route_args

# ANTENNAS AND WIRES IN PIECES
# On release-4 the ECO's router left three trunk nets that the ECO had not changed
# in two or three pieces, with no violation reported (an open from the west end
# of clk_core_root at 849 um to a load pin at 903 um). Every net that the ECO did
# not change is compared with its wire before the ECO, and a net that came out in
# more pieces loses its wire and is routed again, with its non-default rule back:
# on release-4, the trunk nets routed again at default width made the store gate's
# clock pin 0.82 ns of slew and the core tree 0.16 ns later. Each round also reroutes the
# nets that got diodes, five rounds at most. A round can break another unchanged
# net, as it broke clk_core_spine_west in the second round on release-4.
set changed_file $::env(RESULTS_DIR)/5_2_eco_changed_nets.txt
set stream [open $changed_file w]
puts $stream [join [dict keys $changed_nets] \n]
close $stream
proc broken_nets {} {
  write_def $::env(RESULTS_DIR)/5_2_eco_routed.def
  set names [exec python3 [file join $::script_dir wire_pieces.py] \
    --before $::env(RESULTS_DIR)/5_2_drt.def --after $::env(RESULTS_DIR)/5_2_eco_routed.def \
    --skip $::changed_file 2>@ stderr]
  return [lmap line [split $names \n] {lindex [split $line " "] 0}]
}
set round 0
while {$round < 5} {
  set broken [broken_nets]
  set antennas [check_antennas]
  if {$antennas == 0 && [llength $broken] == 0} {
    break
  }
  if {$antennas} {
    repair_antennas
  }
  foreach name $broken {
    set net [$block findNet $name]
    if {[dict exists $rules $name]} {
      $net setNonDefaultRule [dict get $rules $name]
      dict unset rules $name
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::warn FLW 999 "$name came out of the ECO's routing in more pieces than before, so it is routed again"
  }
  route_clean $route_args
  incr round
}
if {[llength [broken_nets]]} {
  utl::warn FLW 1000 "nets are still in more pieces than before the ECO, which sign-off's LVS will judge"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 980 "unrouted nets are left after the ECO"
}

dict for {name rule} $rules {
  [$block findNet $name] setNonDefaultRule $rule
}
# The Makefile takes this database as the routed one only if it was written.
write_db $::env(RESULTS_DIR)/5_2_eco.odb
