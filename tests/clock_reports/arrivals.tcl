source [file join [file dirname [info script]] network.tcl]

# VIEWS AND CONSTRAINTS
foreach library $::env(CLOCK_REPORT_LIBS) {
  read_liberty $library
}
read_db $::env(CLOCK_REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)

# PARASITICS
# The estimates take the clock layer from the SDC's clocks, so they come after it.
set spef $::env(CLOCK_REPORT_SPEF)
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"
} else {
  source $::env(CLOCK_REPORT_RC)
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimate_parasitics -global_routing (no SPEF)"
  } else {
    estimate_parasitics -placement
    set parasitics "estimate_parasitics -placement (no SPEF)"
  }
}
sta::find_timing

set out [open $::env(CLOCK_REPORT_OUT) w]
puts $out "parasitics\t$parasitics"
set ::traced_nets {}
set lines 0

# LANES
# Each capture flop with its data delays from the pin (rise and fall, late and
# early) and its clock arrival on the active edge from the lane clock pin. The
# lane clock's network is walked only for the parasitics check below.
if {$::env(CLOCK_REPORT_WHAT) eq "lanes"} {
  for {set lane 0} {$lane < 4} {incr lane} {
    set names [list "lane_frame\[$lane\]"]
    for {set bit [expr {24 * $lane}]} {$bit < 24 * $lane + 24} {incr bit} {
      lappend names "lane_data\[$bit\]"
    }
    set clock_port "lane_clk\[$lane\]"
    clock_sinks $clock_port
    foreach name $names {
      lassign [capture_pins $name] captures others
      foreach pin $others {
        puts $out "other\t$lane\t$name\t[get_full_name $pin]"
        incr lines
      }
      foreach pin $captures {
        set clock_pin [data_pin_clock $pin]
        set edge [active_edge $clock_pin]
        set fields [list flop $lane $name [get_full_name $pin] [get_full_name $clock_pin] $edge]
        foreach side {max min} {
          foreach transition {rise fall} {
            lassign [delay_from_start $pin $transition $side] delay start
            if {$delay ne "" && $start ne $name} {
              fail "the $side $transition arrival at [get_full_name $pin] starts at $start, not at $name"
            }
            lappend fields [expr {$delay eq "" ? "none" : $delay}]
          }
        }
        set stages 0
        foreach side {max min} {
          lassign [delay_from_start $clock_pin $edge $side] delay start cells
          if {$delay ne "" && $start ne $clock_port} {
            fail "the clock at [get_full_name $clock_pin] starts at $start, not at $clock_port"
          }
          lappend fields [expr {$delay eq "" ? "none" : $delay}]
          set stages [expr {max($stages, $cells eq "" ? 0 : $cells)}]
        }
        lappend fields $stages

        # Worst setup and hold slack at the data pin against the lane window.
        foreach side {max min} {
          set slack [get_property $pin slack_$side]
          lappend fields [expr {$slack eq "" || abs($slack) > 1e20 ? "none" : $slack}]
        }
        puts $out [join $fields \t]
        incr lines
      }
    }
  }
}

# CLOCK TREES
# Every sink of clk_core and pclk with its late and early arrival on its active
# edge from the clock pin. Every register that the timer puts on the clock must
# be among the traced sinks.
if {$::env(CLOCK_REPORT_WHAT) eq "trees"} {
  foreach clock {clk_core pclk} {
    set traced {}
    foreach sink [clock_sinks $clock] {
      lassign $sink pin kind edge
      set fields [list sink $clock $kind [get_full_name $pin] $edge]
      set stages 0
      foreach side {max min} {
        lassign [delay_from_start $pin $edge $side] delay start cells
        if {$delay ne "" && $start ne $clock} {
          fail "the clock at [get_full_name $pin] starts at $start, not at $clock"
        }
        lappend fields [expr {$delay eq "" ? "none" : $delay}]
        set stages [expr {max($stages, $cells eq "" ? 0 : $cells)}]
      }
      lappend fields $stages
      puts $out [join $fields \t]
      dict set traced [get_full_name $pin] 1
      incr lines
    }
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![dict exists $traced [get_full_name $pin]]} {
        fail "[get_full_name $pin] is clocked by $clock but the trace from the clock pin missed it"
      }
    }
  }
}

# ANNOTATION
# Every net that the report walked must have parasitics, so that a SPEF of another
# database shows up here.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
  dict set unannotated [string trim $line] 1
}
foreach net $::traced_nets {
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver] && [dict exists $unannotated [get_full_name $pin]]} {
      fail "net [get_full_name $net] has no parasitics in $parasitics[expr {$spef ne "" ? ", which belongs to another database" : ""}]"
    }
  }
  $pins finish
}

puts $out "end\t$lines"
close $out
