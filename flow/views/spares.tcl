source [file join [file dirname [info script]] ports.tcl]
source [file join [file dirname [info script]] .. scripts netlist.tcl]

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# SPARE GROUPS
# A group's clock domain is the clock port that reaches its flops through the tree.
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\w+?)_(\d+)_(\w+)$} [$inst getName] -> region index kind]} {
    continue
  }
  dict lappend groups "$region $index" $inst
}
if {![dict size $groups]} {
  fail "no spare cells in $::env(VIEWS_ODB)"
}

set out [open $::env(VIEWS_SPARES) w]
puts $out "instance\tcell\tdomain\tregion\tx_um\ty_um\torientation"
dict for {key insts} $groups {
  lassign $key region index
  set domain ""
  foreach inst $insts {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      lassign [clock_root $clock_pin] domain inverted
      break
    }
  }
  if {$domain eq ""} {
    fail "spare group $region $index has no clocked flop"
  }
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
      fail "spare [$inst getName] is not placed"
    }
    puts $out [join [list [$inst getName] [[$inst getMaster] getName] $domain $region \
      [format %.3f [expr {$x / double($units)}]] [format %.3f [expr {$y / double($units)}]] [$inst getOrient]] \t]
  }
}
close $out
puts "spares: [dict size $groups] groups written to $::env(VIEWS_SPARES)"
