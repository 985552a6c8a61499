# GATED TREES
# The builder makes each clock gate's tree on its own, and its depth follows the
# spread of the gate's registers. With the FFT store in two compact banks its tree
# came out shallow, and the store registers were the earliest of clk_core by
# 0.2 ns (2.70 ns at ss against 3.46 ns for the latest sink, on placement
# parasitics). A gated tree whose earliest register lies more than the aim under
# the latest sink of clk_core gets a clock buffer between the gate and its tree,
# at most three in a row, and none that would make its own latest register the
# latest of the clock.
set block [ord::get_db_block]
set gate_aim 0.45
set gate_buffer sky130_fd_sc_hd__clkbuf_8

proc gated_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock clk_core -clock_pins] {
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc tree_of {pin_name roots} {
  set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
  while {[$net getName] ni $roots} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer_master [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [$net getName]
}

set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}
set gated_names [lmap net $gated_nets {$net getName}]

estimate_parasitics -placement
set arrivals [gated_arrivals]
set members [dict create]
dict for {name arrival} $arrivals {
  set root [tree_of $name $gated_names]
  if {$root ne ""} {
    dict lappend members $root $name
  }
}

set inserted 0
foreach net $gated_nets {
  set name [$net getName]
  if {![dict exists $members $name]} {
    continue
  }
  set step 0.2
  for {set round 0} {$round < 3} {incr round} {
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set own [lmap pin [dict get $members $name] {dict get $arrivals $pin}]
    set earliest [tcl::mathfunc::min {*}$own]
    set own_latest [tcl::mathfunc::max {*}$own]
    utl::info FLW 969 [format "%s: registers from %.3f to %.3f ns, latest of clk_core %.3f ns" \
      $name $earliest $own_latest $latest]
    if {$earliest >= $latest - $gate_aim || $own_latest + $step >= $latest} {
      break
    }
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      get_pins [$iterm getName]
    }]
    lassign [[driver_of $net] getAvgXY] found x y
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    insert_buffer -buffer_cell $gate_buffer -load_pins $loads -location [list [expr {$x / $micron}] [expr {$y / $micron}]] \
      -buffer_name gated_balance_buffer_$inserted -net_name gated_balance_net_$inserted
    # The tool appends a number to both names, so the new net is found from a load.
    [[sta::sta_to_db_pin [lindex $loads 0]] getNet] setSigType CLOCK
    incr inserted
    estimate_parasitics -placement
    set arrivals [gated_arrivals]
    set moved [tcl::mathfunc::min {*}[lmap pin [dict get $members $name] {dict get $arrivals $pin}]]
    set step [expr {max($moved - $earliest, 0.05)}]
  }
}
utl::info FLW 970 "$inserted clock buffers between clock gates and their trees"
