# NETLIST WALK
# Every proc here works on OpenSTA objects of the flat layout, so the names are
# the database's own and no name is parsed.

proc fail {message} {
  puts stderr "CLOCK-REPORT-ERROR $message"
  exit 2
}

proc net_loads {net} {
  set loads {}
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load] && [$pin is_leaf]} {
      lappend loads $pin
    }
  }
  $pins finish
  return $loads
}

proc port_net {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    fail "no port $name"
  }
  set term [[sta::get_port_pin $port] term]
  if {$term eq "NULL" || [$term net] eq "NULL"} {
    fail "port $name drives no net"
  }
  return [$term net]
}

proc liberty_cell_of {pin} {
  set cell [[$pin instance] liberty_cell]
  if {$cell eq "NULL"} {
    fail "[get_full_name [$pin instance]] has no Liberty view"
  }
  return $cell
}

# Arc sets of the pin's cell that start at the pin, as {role from_edge to_port}.
proc arcs_from {pin} {
  set name [[$pin liberty_port] name]
  set found {}
  foreach arc_set [[liberty_cell_of $pin] timing_arc_sets] {
    if {[[$arc_set from] name] ne $name} {
      continue
    }
    set arc [lindex [$arc_set timing_arcs] 0]
    lappend found [list [$arc_set role] [$arc from_edge_name] [[$arc_set to] name]]
  }
  return $found
}

# The edge on which a clock input captures (its setup arcs), else launches; "" for no clock input.
proc active_edge {pin} {
  set launch ""
  foreach arc [arcs_from $pin] {
    lassign $arc role edge
    if {$role eq "setup"} {
      return $edge
    }
    if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
      set launch $edge
    }
  }
  return $launch
}

# The output that the pin's clock passes on to (a buffer, an inverter or a clock gate), else "".
proc clock_passes_to {pin} {
  foreach arc [arcs_from $pin] {
    lassign $arc role edge to
    if {$role eq "combinational"} {
      return [[$pin instance] find_pin $to]
    }
  }
  return ""
}

proc is_buffer {pin} {
  return [[liberty_cell_of $pin] is_buffer]
}

# The clock pin that a register data pin is checked against, else "".
proc data_pin_clock {pin} {
  set name [[$pin liberty_port] name]
  foreach arc_set [[liberty_cell_of $pin] timing_arc_sets] {
    if {[$arc_set role] eq "setup" && [[$arc_set to] name] eq $name} {
      return [[$pin instance] find_pin [[$arc_set from] name]]
    }
  }
  return ""
}

proc is_macro {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  return [[$inst getMaster] isBlock]
}

# LANE CAPTURE FLOPS
# The D pins that a lane port reaches through buffers, and the nets on the way.
proc capture_pins {port_name} {
  set pending [list [port_net $port_name]]
  set ::traced_nets [concat $::traced_nets $pending]
  set captures {}
  set others {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [net_loads $net] {
      if {[is_buffer $pin]} {
        set next [[clock_passes_to $pin] net]
        if {$next ne "NULL"} {
          lappend pending $next
          lappend ::traced_nets $next
        }
      } elseif {[[$pin liberty_port] name] eq "D" && [data_pin_clock $pin] ne ""} {
        lappend captures $pin
      } else {
        lappend others $pin
      }
    }
  }
  return [list $captures $others]
}

# CLOCK SINKS
# Every clock input on the clock's network from its port, as {pin kind edge}.
# Buffers, inverters and clock gates pass the clock on, and a clock gate's own
# clock pin is a sink too. A load that is none of these stops the report. The
# tree builder's dummy loads (clkload*) leave their outputs open, which ends the
# walk there.
proc clock_sinks {port_name} {
  set pending [list [port_net $port_name]]
  set sinks {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::traced_nets $net
    foreach pin [net_loads $net] {
      set cell [liberty_cell_of $pin]
      set edge [active_edge $pin]
      set output [clock_passes_to $pin]
      if {[$cell is_buffer] || [$cell is_inverter]} {
        lappend pending [$output net]
      } elseif {[string match "*__diode_*" [$cell name]]} {
        # Antenna diodes only load the clock net.
        continue
      } elseif {$edge ne "" && $output ne ""} {
        lappend sinks [list $pin gate $edge]
        lappend pending [$output net]
      } elseif {$edge ne "" && [is_macro $pin]} {
        lappend sinks [list $pin macro $edge]
      } elseif {$edge ne ""} {
        lappend sinks [list $pin register $edge]
      } else {
        fail "[get_full_name $pin] ([$cell name]) is on the $port_name network but is neither a clock input nor a buffer"
      }
    }
  }
  return $sinks
}

# ARRIVALS
# Delay from the start of the pin's latest (max) or earliest (min) path to the pin
# in ns, the start point's name and the number of cells on the way; "" where no
# path arrives.
proc delay_from_start {pin transition side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition $side]
  if {$path eq "NULL"} {
    return ""
  }
  set start [$path start_path]
  if {$start eq "NULL"} {
    return ""
  }
  set delay [sta::time_sta_ui [expr {[$path arrival] - [$start arrival]}]]
  set cells [expr {([llength [$path pins]] - 2) / 2}]
  return [list [format %.4f $delay] [get_full_name [$start pin]] $cells]
}
