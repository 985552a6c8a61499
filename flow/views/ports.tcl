proc fail {message} {
  puts stderr "VIEWS-ERROR $message"
  exit 2
}

proc read_file {path} {
  set in [open $path]
  set text [read $in]
  close $in
  return $text
}

# Worst setup and hold slack of the paths from or to each port that is not a
# clock, in ns, or "none" where no constrained path starts or ends there.
proc port_slack {port side} {
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
  }
  if {![llength $ends]} {
    return none
  }
  return [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
}

proc write_port_slacks {path} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set out [open $path w]
  puts $out "port\tsetup_ns\thold_ns"
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    puts $out "$name\t[port_slack $port max]\t[port_slack $port min]"
  }
  close $out
}
