source [file join [file dirname [info script]] netlist.tcl]
set block [ord::get_db_block]

# Net that clocks a flop on the ungated clk_core tree, or "" for any other flop.
proc core_leaf {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    return ""
  }
  set net [$pin getNet]
  set leaf $net
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer_master [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk_core" ? $leaf : ""}]
}

# SRAM CLOCKS ON THE REGISTER TREE
set leaves {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    set leaf [core_leaf $inst]
    if {$leaf ne ""} {
      lappend leaves [list {*}[$inst getLocation] $leaf]
    }
  }
}
foreach entry $::sram_clock_pins {
  lassign $entry name pin root
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  $iterm connect $best
  utl::info FLW 961 "$name/$pin on [$best getName], [expr {$best_distance / 1000.0}] um away"
}

# TIMING REPAIR ON THE BUILT TREE
# The SDC is read again with the tree built, so that port budgets count from the clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
