# SRAM EDGE REPORT
# Every SRAM signal pin with a net and every output port must have its edge cell
# within 20 um of the pin: the buffer or tie cell that drives an SRAM input,
# the one buffer that an SRAM output drives, the buffer that drives a port. Slew and
# load are printed at ss with placement parasitics; they are figures, not checks.

set limit 20.0
set odb_file $::env(EDGE_ODB)
set sdc_file [file rootname $odb_file].sdc
set views [file join [file dirname [info script]] ../../build/feedback_controller/platform]
foreach file [list $odb_file $sdc_file $views/sky130_sram_2kbyte_1rw1r_32x512_8.lib] {
  if {![file exists $file]} {
    puts "FAIL: cannot run, $file is missing"
    exit 1
  }
}

# DESIGN
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_liberty $views/sky130_sram_1kbyte_1rw1r_32x256_8.lib
read_db $odb_file
read_sdc $sdc_file
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

source [file join [file dirname [info script]] ../../flow/scripts/netlist.tcl]
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set scene [sta::cmd_scene]

proc microns {value} {
  return [expr {$value / $::micron}]
}

# Distance from a point to the nearest row, whether its sites are free or not.
proc row_distance {x y} {
  set best 1e18
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    set best [expr {min($best, $dx + $dy)}]
  }
  return $best
}

proc net_hpwl {net} {
  set box [$net getTermBBox]
  return [microns [expr {[$box dx] + [$box dy]}]]
}

# FIGURES BY KIND
set figures [dict create]
set misses {}
proc record {kind pin cell_pin x y hpwl slew cap} {
  global figures misses limit
  dict lappend figures $kind [list hpwl $hpwl slew $slew cap $cap row [microns [row_distance $x $y]]]
  if {$cell_pin eq ""} {
    lappend misses "$kind $pin: no edge cell"
    return
  }
  set inst [$cell_pin getInst]
  lassign [$cell_pin getAvgXY] found cell_x cell_y
  set distance [microns [expr {abs($cell_x - $x) + abs($cell_y - $y)}]]
  set master [[$inst getMaster] getName]
  dict lappend figures "$kind cells" [list distance $distance master [regsub {sky130_fd_sc_hd__} $master ""] \
    status [$inst getPlacementStatus]]
  if {![is_buffer_master $master] && ![regexp {__conb_} $master]} {
    lappend misses "$kind $pin: [$inst getName] is a $master"
  } elseif {$distance > $limit} {
    lappend misses "$kind $pin: [$inst getName] [format %.1f $distance] um away"
  }
}

# SRAM PINS
set macros 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  incr macros
  set pins [dict create]
  foreach pin [get_pins -of_objects [get_cells [$macro getName]]] {
    dict set pins [get_full_name $pin] $pin
  }
  foreach iterm [$macro getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {[$mterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
      continue
    }
    set name "[$macro getName]/[$mterm getName]"
    set pin [dict get $pins $name]
    lassign [$iterm getAvgXY] found x y
    set slew [get_property $pin slew_max]
    if {[$mterm getIoType] eq "INPUT"} {
      set driver [driver_of $net]
      record input $name $driver $x $y [net_hpwl $net] $slew ""
      continue
    }
    set loads [lsearch -all -inline -not [$net getITerms] $iterm]
    if {[llength $loads] == 0 && [llength [$net getBTerms]] == 0} {
      continue
    }
    set cap [expr {[sta::Net_capacitance [get_nets -of_objects $pin] $scene max] * 1e15}]
    record output $name [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}] $x $y [net_hpwl $net] $slew $cap
  }
}
if {$macros != 7} {
  puts "FAIL: cannot run, $macros macros found, 7 expected"
  exit 1
}

# OUTPUT PORTS
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set driver [driver_of $net]
  if {[llength [$net getITerms]] > 1} {
    set driver ""
  }
  set slew [get_property [get_ports [$bterm getName]] slew_max]
  record port [$bterm getName] $driver [$box xCenter] [$box yCenter] [net_hpwl $net] $slew ""
}

# REPORT
proc column {entries key} {
  return [lmap entry $entries {dict get $entry $key}]
}
proc span {values} {
  set values [lsort -real $values]
  return [format "%.1f to %.1f" [lindex $values 0] [lindex $values end]]
}
puts "SRAM edge report on $odb_file (ss, placement parasitics, limit $limit um)"
puts [format "%-7s %5s  %-32s %-14s %-12s %-10s %-10s %s" kind pins cells "cell distance" "nearest row" "max HPWL" "max slew" "max load"]
foreach kind {input output port} {
  set nets [dict get $figures $kind]
  set cells [expr {[dict exists $figures "$kind cells"] ? [dict get $figures "$kind cells"] : {}}]
  set masters [dict create]
  foreach cell $cells {
    dict incr masters "[dict get $cell master] [dict get $cell status]"
  }
  set caps [lsearch -all -inline -not [column $nets cap] ""]
  puts [format "%-7s %5d  %-32s %-14s %-12s %-10.1f %-10.3f %s" $kind [llength $nets] \
    [join [lmap {master count} $masters {string cat $count " " $master}] ", "] \
    [expr {[llength $cells] ? [span [column $cells distance]] : "-"}] [span [column $nets row]] \
    [tcl::mathfunc::max {*}[column $nets hpwl]] [tcl::mathfunc::max {*}[column $nets slew]] \
    [expr {[llength $caps] ? [format "%.2f fF" [tcl::mathfunc::max {*}$caps]] : "-"}]]
}
puts ""
foreach miss [lrange $misses 0 19] {
  puts "missed: $miss"
}
if {[llength $misses] > 0} {
  puts "FAIL: [llength $misses] pins without an edge cell within $limit um"
  exit 1
}
puts "PASS: every SRAM signal pin and output port has its edge cell within $limit um"
