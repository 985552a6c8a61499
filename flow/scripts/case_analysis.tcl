# INPUTS
# The sign-off session's own settings (libraries, database, SPEF, SDC and its
# variables) are taken from the session script that it wrote, and its slacks
# from the facts file beside it.
if {![info exists ::env(STA_SCRIPT)] || ![file isfile $::env(STA_SCRIPT)]} {
  puts "Error: STA_SCRIPT must name the sta.tcl of a sign-off timing folder"
  exit 1
}
if {![info exists ::env(OUT)]} {
  puts "Error: OUT must name the file for the lists of pins"
  exit 1
}
set facts [file join [file dirname $::env(STA_SCRIPT)] sta.tsv]
if {![file isfile $facts]} {
  puts "Error: no $facts beside $::env(STA_SCRIPT)"
  exit 1
}
namespace eval ::so {}
set script [open $::env(STA_SCRIPT)]
foreach line [split [read $script] \n] {
  if {[regexp {^set ::so::(odb|libs|spef|sdc|vars|root|helper) } $line]} {
    eval $line
  }
}
close $script
foreach setting {odb libs spef sdc vars root helper} {
  if {![info exists ::so::$setting]} {
    puts "Error: $::env(STA_SCRIPT) does not set ::so::$setting"
    exit 1
  }
}
set out [open $::env(OUT) w]

# LOADING
# The same order as the sign-off session: SPEF before and after the SDC, since
# the SDC asks for arrivals.
suppress_message STA 1212
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
proc read_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
  read_spef $::so::spef
  sta::set_path_divider /
}
read_parasitics
source $::so::helper
set ::clock_tree_built 1
foreach {name value} $::so::vars {
  set ::$name $value
  set ::env($name) $value
}
cd $::so::root
foreach file $::so::sdc {
  source $file
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics

# ENDPOINTS
# The worst slack of each endpoint and check, over every path group.
proc endpoints {} {
  set found {}
  foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
      set key [list $side [$end check_role] [sta::get_full_name [$end pin]]]
      set slack [expr {[$end slack] * 1e9}]
      if {![dict exists $found $key] || $slack < [dict get $found $key]} {
        dict set found $key $slack
      }
    }
  }
  return $found
}

# Register data pins and macro inputs held at a constant.
proc held_pins {} {
  set pins [all_registers -data_pins]
  foreach instance [sta::network_leaf_instances] {
    if {![[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
      continue
    }
    set iterator [$instance pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {[sta::pin_direction $pin] eq "input"} {
        lappend pins $pin
      }
    }
    $iterator finish
  }
  set found {}
  foreach pin $pins {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      dict set found [sta::get_full_name $pin] 1
    }
  }
  return $found
}

# Pins by their last name, without bus indices (SCE, RESET_B, csb0).
proc kinds {names} {
  set counts {}
  foreach name $names {
    regsub -all {\[[0-9]+\]} [lindex [split $name /] end] {} kind
    dict incr counts $kind
  }
  return [lsort -stride 2 -index 1 -integer -decreasing $counts]
}

proc compare {state} {
  set free [endpoints]
  set free_held [held_pins]
  set held [lmap pin [dict keys $::held_pins] { if {[dict exists $free_held $pin]} continue; set pin }]
  set changed {}
  dict for {key slack} $::timed {
    if {![dict exists $free $key] || abs([dict get $free $key] - $slack) > 0.0005} {
      lappend changed $key
    }
  }
  set gone [lmap key [dict keys $free] { if {[dict exists $::timed $key]} continue; set key }]
  puts "$state: [llength $held] endpoints held constant: [kinds $held]"
  set names [lmap key $changed { lindex $key 2 }]
  puts "$state: [llength $changed] checks that change or exist only with it: [kinds $names]"
  puts "$state: [llength $gone] checks cut: [kinds [lmap key $gone { lindex $key 2 }]]"
  foreach pin $held { puts $::out "held\t$state\t$pin" }
  foreach key $changed { puts $::out "changed\t$state\t[join $key \t]" }
  foreach key $gone { puts $::out "cut\t$state\t[join $key \t]" }
}

# CASE ANALYSIS
set ports {}
set iterator [[sta::top_instance] pin_iterator]
while {[$iterator has_next]} {
  set pin [$iterator next]
  set name [sta::get_full_name $pin]
  if {$name in {scan_en test_mode} && [sta::pin_sim_logic_value $pin] in {0 1}} {
    lappend ports $name [sta::pin_sim_logic_value $pin]
  }
}
$iterator finish
if {[llength $ports] != 4} {
  puts "Error: expected case analysis on scan_en and test_mode, found '$ports'"
  exit 1
}

# SAME AS SIGN-OFF
# Every check must have the worst slack that the sign-off session wrote, within
# the rounding of its six decimals.
set timed [endpoints]
set signoff {}
set file [open $facts]
foreach line [split [read $file] \n] {
  lassign [split $line \t] record side role port slack pin
  if {$record ne "slack"} {
    continue
  }
  set key [list $side $role $pin]
  if {![dict exists $signoff $key] || $slack < [dict get $signoff $key]} {
    dict set signoff $key $slack
  }
}
close $file
set differ 0
dict for {key slack} $timed {
  if {![dict exists $signoff $key] || abs([dict get $signoff $key] - $slack) > 0.000002} {
    incr differ
  }
}
if {[dict size $timed] == 0 || $differ || [dict size $signoff] != [dict size $timed]} {
  puts "Error: $differ of [dict size $timed] checks differ from the [dict size $signoff] of the sign-off session"
  exit 1
}

# STATES
# Each set_case_analysis is taken away alone, then both together, and put back.
# A check that the case analysis cuts is one that is timed only without it.
set held_pins [held_pins]
set worst {max {} min {}}
dict for {key slack} $timed {
  lassign $key side
  if {[dict get $worst $side] eq "" || $slack < [dict get $worst $side]} {
    dict set worst $side $slack
  }
  puts $out "timed\twith\t[join $key \t]\t[format %.6f $slack]"
}
puts "with case analysis: [dict size $timed] checks as in the sign-off session,\
  [dict size $held_pins] endpoints held constant, worst setup [format %.6f [dict get $worst max]] ns,\
  worst hold [format %.6f [dict get $worst min]] ns"
foreach {port value} $ports {
  unset_case_analysis [get_ports $port]
  compare free_$port
  set_case_analysis $value [get_ports $port]
}
foreach {port value} $ports {
  unset_case_analysis [get_ports $port]
}
compare free_both
close $out
puts "SCRIPT FINISHED"
