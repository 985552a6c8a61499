# LANE WINDOW CENTRING
# The lane window is met with room on both sides, but a lane whose clock tree is
# deeper than the others (lane 3, whose FIFO reaches the south strip) has its
# capture flops clocked late: more setup slack at ss than hold slack at ff. Each
# lane and edge whose two slacks differ by more than 0.3 ns gets a delay cell before
# the D pin of every capture flop, of the type that brings the two closest.
set block [ord::get_db_block]
set candidates {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__dlymetal6s2s_1 sky130_fd_sc_hd__dlygate4sd1_1
  sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1}

proc lane_capture_pins {block lane edge} {
  set ports [list "lane_frame\[$lane\]"]
  for {set bit [expr {24 * $lane}]} {$bit < 24 * $lane + 24} {incr bit} {
    lappend ports "lane_data\[$bit\]"
  }
  set pins {}
  foreach port $ports {
    set nets [list [[$block findBTerm $port] getNet]]
    foreach iterm [[lindex $nets 0] getITerms] {
      set output [[$iterm getInst] findITerm X]
      if {![$iterm isOutputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "D"} {
          continue
        }
        set falling [expr {[$inst findITerm CLK_N] ne "NULL"}]
        if {$falling == ($edge eq "fall")} {
          lappend pins $iterm
        }
      }
    }
  }
  return $pins
}

# Setup at the slow corner and hold at the fast one, from the timer's own report.
proc window_slacks {pins} {
  set ::lane_window_pins [concat {*}[lmap iterm $pins {get_pins [[$iterm getInst] getName]/D}]]
  set slacks {}
  foreach {delay scene} {max slow min fast} {
    set file [file join $::env(OBJECTS_DIR) lane_window.rpt]
    report_checks -to $::lane_window_pins -path_delay $delay -scenes $scene -format end > $file
    set channel [open $file]
    set report [read $channel]
    close $channel
    if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $report -> slack]} {
      utl::error FLW 990 "no $delay path to the lane capture flops at $scene: $report"
    }
    lappend slacks $slack
  }
  return $slacks
}

estimate_parasitics -placement
foreach lane {0 1 2 3} {
  foreach edge {rise fall} {
    set pins [lane_capture_pins $block $lane $edge]
    if {[llength $pins] != 25} {
      utl::error FLW 991 "lane $lane $edge edge: [llength $pins] capture flops found, 25 expected"
    }
    lassign [window_slacks $pins] setup hold
    utl::info FLW 992 "lane $lane $edge edge: setup slack [format %.3f $setup], hold slack [format %.3f $hold]"
    if {$setup - $hold <= 0.3} {
      continue
    }

    set buffers {}
    set index 0
    foreach iterm $pins {
      set name lane_window_${lane}_${edge}_$index
      set pin [get_pins [[$iterm getInst] getName]/D]
      insert_buffer -buffer_cell [lindex $candidates 0] -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_name $name -net_name ${name}_net
      lappend buffers [[driver_of [$iterm getNet]] getInst]
      incr index
    }
    set best ""
    set best_gap [expr {$setup - $hold}]
    foreach master $candidates {
      foreach buffer $buffers {
        $buffer swapMaster [[ord::get_db] findMaster $master]
      }
      estimate_parasitics -placement
      lassign [window_slacks $pins] trial_setup trial_hold
      if {abs($trial_setup - $trial_hold) < $best_gap} {
        set best $master
        set best_gap [expr {abs($trial_setup - $trial_hold)}]
      }
    }
    if {$best eq ""} {
      utl::error FLW 993 "lane $lane $edge edge: no delay cell brings the slacks closer"
    }
    foreach buffer $buffers {
      $buffer swapMaster [[ord::get_db] findMaster $best]
    }
    estimate_parasitics -placement
    lassign [window_slacks $pins] setup hold
    utl::info FLW 994 "lane $lane $edge edge: $best before each capture flop, setup slack [format %.3f $setup], hold slack [format %.3f $hold]"
  }
}
