# Chains by clock: 0 to 3 the lane domains (falling-edge flops first), 4 pclk,
# 5 to 12 clk_core in equal lengths. Each chain is ordered along a serpentine
# through its flops' placed locations, and no chain ends on a synchronizer's
# first stage (the meta flop of sync_bit and reset_sync).

source [file join [file dirname [info script]] netlist.tcl]

set block [ord::get_db_block]
set ::stitch_strip 40.0
set core_chains 8

proc location {inst} {
  lassign [$inst getLocation] x y
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}

# Serpentine order: strips of equal height, west to east and back.
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set strip [expr {int(floor($y / $::stitch_strip))}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $along $inst]
  }
  set ordered [lsort -real -index 1 $keyed]
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap item $ordered {lindex $item 2}]
}

proc is_first_stage {inst} {
  return [regexp {/meta(\$|$)} [$inst getName]]
}

# Input net of a scan input port, after the port buffer where there is one.
proc scan_input_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer_master [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# Replace the tie that holds a scan output low by the chain's last Q.
proc connect_scan_output {name q_net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set driver [driver_of $net]
  if {$driver ne "" && [is_buffer_master [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $q_net
  } else {
    set tie_net $net
    $bterm disconnect
    $bterm connect $q_net
  }
  if {$tie_net ne "NULL"} {
    set tie [driver_of $tie_net]
    if {$tie ne "" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }
  }
}

# DOMAINS
set domains [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set falling 0
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
    set falling 1
  }
  lassign [clock_root $clock_pin] port inverted
  if {$port eq ""} {
    utl::error FLW 941 "[$inst getName] has no clock port behind its clock pin."
  }
  set falling [expr {$falling ^ $inverted}]
  dict lappend domains [list $port $falling] $inst
}

# CHAIN MEMBERS
set chains [dict create]
for {set lane 0} {$lane < 4} {incr lane} {
  set port "lane_clk\[$lane\]"
  set falling [expr {[dict exists $domains [list $port 1]] ? [dict get $domains [list $port 1]] : {}}]
  set rising [expr {[dict exists $domains [list $port 0]] ? [dict get $domains [list $port 0]] : {}}]
  dict set chains $lane [concat [serpentine $falling] [serpentine $rising]]
  dict unset domains [list $port 1]
  dict unset domains [list $port 0]
}
dict set chains 4 [serpentine [dict get $domains {pclk 0}]]
dict unset domains {pclk 0}

set core [dict get $domains {clk_core 0}]
dict unset domains {clk_core 0}
if {[dict size $domains] > 0} {
  utl::error FLW 942 "Flops outside the planned clock domains: [dict keys $domains]"
}
set core [lsort -real -index 1 [lmap inst $core {list $inst [lindex [location $inst] 1]}]]
set core [lmap item $core {lindex $item 0}]
set size [llength $core]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $size / $core_chains}]
  set last [expr {($chain + 1) * $size / $core_chains - 1}]
  dict set chains [expr {5 + $chain}] [serpentine [lrange $core $first $last]]
}

# STITCH
set scan_en_net [[$block findBTerm scan_en] getNet]
dict for {chain members} $chains {
  if {[is_first_stage [lindex $members end]]} {
    for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
      if {![is_first_stage [lindex $members $index]]} {
        set tail [lindex $members $index]
        set members [concat [lreplace $members $index $index] [list $tail]]
        break
      }
    }
  }
  set previous [scan_input_net "scan_in\[$chain\]"]
  foreach inst $members {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName].scan_q"]
      [$inst findITerm Q] connect $previous
    }
  }
  connect_scan_output "scan_out\[$chain\]" $previous
  utl::info FLW 943 "Scan chain $chain: [llength $members] flops, ends on [[lindex $members end] getName]"
}
