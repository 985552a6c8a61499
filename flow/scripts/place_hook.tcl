# The placed but unstitched design is kept, so that this hook can be rerun alone.
write_db $::env(OBJECTS_DIR)/3_3_place_gp_unstitched.odb
source [file join [file dirname [info script]] lane_fences.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] plan.tcl]
global_connect
estimate_parasitics -placement

set block [ord::get_db_block]
set failures {}

# CONSTRAINTS MATCH THE NETLIST
tee -quiet -variable sdc_log "read_sdc $::env(FLOW_SDC_FILE)"
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|No such|ERROR} $line]} {
    lappend failures "SDC: $line"
  }
}

# EVERY ENDPOINT CONSTRAINED
tee -quiet -variable setup_log "check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks"
foreach line [split [string trim $setup_log] "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "check_setup: $line"
  }
}

# MACROS LEGAL
lassign [plan_boxes] die core keepout
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  lassign [plan_rect [$inst getBBox]] x0 y0 x1 y1
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name in [$inst getOrient]"
  }
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {$x0 < [lindex $core 0] || $y0 < [lindex $core 1] || $x1 > [lindex $core 2] || $y1 > [lindex $core 3]} {
    lappend failures "macro $name outside the core"
  }
  foreach other [concat $macros [list [list keep-out {*}$keepout]]] {
    lassign $other other_name ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      lappend failures "macro $name overlaps $other_name"
    }
  }
  lappend macros [list $name $x0 $y0 $x1 $y1]
}
if {[llength $macros] != 7} {
  lappend failures "[llength $macros] macros, 7 expected"
}

# SUPPLIES CONNECTED
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid $net: $message"
  }
}
# The core grid keeps its met4 out of the macros, so a met4-met5 via inside a
# macro's outline lands on the macro's own ring.
foreach net {VDD VSS} {
  set vias [dict create]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[[$via getTopLayer] getName] ne "met5"} {
        continue
      }
      foreach macro $macros {
        lassign $macro name x0 y0 x1 y1
        set x [plan_microns [$box xMin]]
        set y [plan_microns [$box yMin]]
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          dict incr vias $name
        }
      }
    }
  }
  foreach macro $macros {
    set name [lindex $macro 0]
    if {![dict exists $vias $name]} {
      lappend failures "macro $name has no $net via from met5"
    }
  }
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  lappend failures "$floating supply pins on no net"
}

foreach failure $failures {
  puts "CHECK FAILED: $failure"
}
if {[llength $failures] > 0} {
  utl::error FLW 951 "[llength $failures] placement checks failed."
}
utl::info FLW 952 "Placement checks passed: constraints, endpoints, macros and supplies."
