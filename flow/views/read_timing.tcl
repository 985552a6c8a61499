source [file join [file dirname [info script]] ports.tcl]

# MODEL
# The chip reads the model with its own netlist. A stub that holds the block as
# one instance with every port connected stands in for it here.
if {$::env(VIEWS_CHECK) eq "model"} {
  read_liberty $::env(VIEWS_LIB)
  read_verilog $::env(VIEWS_STUB)
  link_design $::env(VIEWS_STUB_TOP)
  set instance [get_cells $::env(VIEWS_INSTANCE)]
  set cell [$instance liberty_cell]
  if {$cell eq "NULL"} {
    fail "the stub's block instance has no cell in $::env(VIEWS_LIB)"
  }
  foreach port [split [string trim [read_file $::env(VIEWS_PORTS)]] \n] {
    if {[$cell find_liberty_port $port] eq "NULL"} {
      fail "the model has no pin $port"
    }
  }
  set out [open $::env(VIEWS_ARCS) w]
  puts $out "from\tto\trole\tedge"
  foreach arc_set [$cell timing_arc_sets] {
    foreach arc [$arc_set timing_arcs] {
      set from [$arc_set from]
      set related [expr {$from eq "NULL" ? "-" : [$from name]}]
      puts $out "$related\t[[$arc_set to] name]\t[$arc_set role]\t[$arc from_edge_name]"
    }
  }
  close $out
  puts "model: [llength [$cell timing_arc_sets]] arc sets"
}

# CONSTRAINTS
# The hand-off SDC must stand alone and give the same port slacks as the flow's own.
if {$::env(VIEWS_CHECK) eq "sdc"} {
  if {[regexp -line {^\s*source\M} [read_file $::env(VIEWS_SDC)]]} {
    fail "$::env(VIEWS_SDC) sources another file"
  }
  foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
  }
  read_verilog $::env(VIEWS_NETLIST)
  link_design $::env(VIEWS_DESIGN)
  read_spef $::env(VIEWS_SPEF)
  read_sdc $::env(VIEWS_SDC)
  write_port_slacks $::env(VIEWS_SLACKS)
  puts "sdc: read with the netlist and the SPEF"
}
