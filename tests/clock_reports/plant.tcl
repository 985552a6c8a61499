source [file join [file dirname [info script]] network.tcl]

foreach library $::env(CLOCK_REPORT_LIBS) {
  read_liberty $library
}
read_db $::env(CLOCK_REPORT_ODB)
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]

# A chain of delay cells in front of an instance pin, placed on the instance.
proc delay_chain {iterm count} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set net [$iterm getNet]
  $iterm disconnect
  for {set index 0} {$index < $count} {incr index} {
    set cell [odb::dbInst_create $::block $::delay_master "planted_delay_$index"]
    set output [odb::dbNet_create $::block "planted_net_$index"]
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $output
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set net $output
  }
  $iterm connect $net
}

# LATE CAPTURE
# Four delay cells before the rising-edge capture flop of lane_data[0], about
# 4.7 ns at ss and 1.5 ns at ff of extra data delay on one bit of lane 0.
set ::traced_nets {}
set plant $::env(CLOCK_REPORT_PLANT)
if {$plant ni {late-capture late-sram-clock}} {
  fail "no fault named $plant"
}
if {$plant eq "late-capture"} {
  set target ""
  foreach pin [lindex [capture_pins "lane_data\[0\]"] 0] {
    if {[active_edge [data_pin_clock $pin]] eq "rise"} {
      set target $pin
    }
  }
  if {$target eq ""} {
    fail "no rising-edge capture flop on lane_data\[0\]"
  }
  set target_name [get_full_name $target]
  delay_chain [sta::sta_to_db_pin $target] 4
}

# LATE SRAM CLOCK
# Three delay cells before clk0 of the first macro by name, about 4.5 ns at ss.
if {$plant eq "late-sram-clock"} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [$inst getName] $inst
    }
  }
  if {[dict size $macros] == 0} {
    fail "no macro in the database"
  }
  set macro [dict get $macros [lindex [lsort [dict keys $macros]] 0]]
  set iterm [$macro findITerm clk0]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$macro getName] has no connected clk0"
  }
  set target_name [string map {\\ {}} [$macro getName]]/clk0
  delay_chain $iterm 3
}

set notes [open $::env(CLOCK_REPORT_OUT) w]
puts $notes $target_name
close $notes
write_db $::env(CLOCK_REPORT_WRITE)
