source [file join [file dirname [info script]] ports.tcl]

# DESIGN
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_DESIGN)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# The hand-off SDC less the driving cells on the clock ports. With them the
# buffer's delay would sit in every arc of the model, and the chip counts its own
# driver into the clock insertion.
set lines [split [read_file $::env(VIEWS_SDC)] \n]
set clock_ports {}
foreach line $lines {
  if {[regexp {^create_clock .*\[get_ports \{([^\}]+)\}\]$} $line -> port]} {
    lappend clock_ports $port
  }
}
if {![llength $clock_ports]} {
  fail "no clock on a port in $::env(VIEWS_SDC)"
}
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped != [llength $clock_ports]} {
  fail "found $dropped driving cells for the [llength $clock_ports] clock ports"
}
set model_sdc $::env(VIEWS_LIB).sdc
set out [open $model_sdc w]
puts $out [join $kept \n]
close $out
read_sdc $model_sdc
file delete $model_sdc

# SRAM PORTS
# A port whose paths start or end at an SRAM has arcs that rest on its typical
# Liberty. The clock ports reach the SRAM clock pins, but no SRAM delay.
set out [open $::env(VIEWS_SRAM_PORTS) w]
puts $out "port\tsram_pin"
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  set pins [concat [get_fanout -from $port -endpoints_only -flat] [get_fanin -to $port -startpoints_only -flat]]
  foreach pin $pins {
    set cell [[$pin instance] liberty_cell]
    if {$cell ne "NULL" && [$cell name] in $::env(VIEWS_MACROS)} {
      puts $out "[get_full_name $port]\t[get_full_name $pin]"
    }
  }
}
close $out

# INSERTION DELAYS
# Each clock's latency at its registers from the pin with an ideal edge, as the
# chip sees the block, midway between early and late as for the budgets.
source $::env(VIEWS_ARRIVAL_TCL)
set out [open $::env(VIEWS_INSERTION) w]
puts $out "clock\tregisters\tmin_ns\tmean_ns\tmax_ns"
dict for {clock pins} [::clock_arrival::latencies $::env(VIEWS_MACROS)] {
  set times {}
  dict for {pin corners} $pins {
    dict for {corner seconds} $corners {
      lappend times [sta::time_sta_ui $seconds]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $out [format "%s\t%d\t%.4f\t%.4f\t%.4f" $clock [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}
close $out

# MODEL
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $::env(VIEWS_DESIGN) $::env(VIEWS_LIB).part
file rename -force $::env(VIEWS_LIB).part $::env(VIEWS_LIB)
