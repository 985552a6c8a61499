# ABC SCRIPT
# The flow's ABC scripts map every path for the least delay, and the -D that it
# passes is the SDC's period in ns, which ABC reads as ps. The wrapper maps each
# module against a required time of ABC_CLOCK_PERIOD_IN_PS instead, which recovers
# area on paths with slack. The flow's yosys -import skips a command name that
# already exists, so its synthesis script calls the wrapper.
proc abc {args} {
  set target $::env(ABC_CLOCK_PERIOD_IN_PS)
  set script "+strash;dch;map,-D,$target,-B,0.9;topo;stime,-c;buffer,-c;upsize,-D,$target,-c;dnsize,-D,$target,-c"
  set index [lsearch -exact $args -script]
  if {$index < 0} {
    error "abc was called without -script: $args"
  }
  puts "abc against $target ps in place of [lindex $args [expr {$index + 1}]]: $script"
  yosys abc {*}[lreplace $args $index [expr {$index + 1}] -script $script]
}

source $::env(SCRIPTS_DIR)/synth.tcl
