# CLOCKS
# Every clock port is driven at 25 MHz by the tester while the chains shift.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period 40.0 [get_ports "lane_clk\[$lane\]"]
}
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.400 [get_clocks clk_core]
set_clock_uncertainty -setup 0.800 [get_clocks {lane_clk0 lane_clk1 lane_clk2 lane_clk3 pclk}]
set_clock_uncertainty -hold 0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift. Every flop takes its scan input, the reset pins drive the flops
# directly and both SRAM ports stay deselected.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The flow reads this file only on the scan-swapped database and never writes it
# out, so the crossing bounds can name the launch registers here.
set crossing_from_registers 1
source [file join [file dirname [info script]] common.tcl]
source /opt/signoff/sdc.tcl

# LANES
# The lane window of func holds here too, at the 40 ns shift clock: valid 2.0 ns
# either side of every edge at the pins, so 18.0 ns is the maximum on both edges.
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports "lane_frame\[$lane\]"]
  for {set bit [expr {24 * $lane}]} {$bit < 24 * $lane + 24} {incr bit} {
    lappend lane_inputs [get_ports "lane_data\[$bit\]"]
  }
  set_input_delay -clock lane_clk$lane -max 18.0 $lane_inputs
  set_input_delay -clock lane_clk$lane -min 2.0 $lane_inputs
  set_input_delay -clock lane_clk$lane -clock_fall -add_delay -max 18.0 $lane_inputs
  set_input_delay -clock lane_clk$lane -clock_fall -add_delay -min 2.0 $lane_inputs
}

# APB
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}[at_mean_arrival pclk] -max 16.0 $apb_inputs
set_input_delay {*}[at_mean_arrival pclk] -min 0.0 $apb_inputs
set_output_delay {*}[at_mean_arrival pclk] -max 20.0 $apb_outputs
set_output_delay {*}[at_mean_arrival pclk] -min 0.0 $apb_outputs

# GAIN PORT
set gain_outputs [get_ports {gain_atten* gain_strobe*}]
set_output_delay {*}[at_mean_arrival clk_core] -max 20.0 $gain_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $gain_outputs

# SCAN
# A lane chain's head is a falling-edge flop about 2 mm from the north pins, so
# its input is timed against the falling edge and gets a whole cycle.
for {set chain 0} {$chain < 13} {incr chain} {
  if {$chain < 4} {
    set clock lane_clk$chain
    set input_edge -clock_fall
  } elseif {$chain == 4} {
    set clock pclk
    set input_edge {}
  } else {
    set clock clk_core
    set input_edge {}
  }
  set scan_input [get_ports "scan_in\[$chain\]"]
  set scan_output [get_ports "scan_out\[$chain\]"]
  set_input_delay {*}[at_mean_arrival $clock] {*}$input_edge -max 16.0 $scan_input
  set_input_delay {*}[at_mean_arrival $clock] {*}$input_edge -min 0.0 $scan_input
  set_output_delay {*}[at_mean_arrival $clock] -max 20.0 $scan_output
  set_output_delay {*}[at_mean_arrival $clock] -min 0.0 $scan_output
}

# RESETS
# test_mode takes the reset synchronizers out, so rst_n clears the core and lane
# flops directly and presetn the pclk flops. Both are timed like every other input.
set_input_delay {*}[at_mean_arrival clk_core] -max 16.0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports rst_n]
foreach lane {0 1 2 3} {
  set_input_delay {*}[at_mean_arrival lane_clk$lane] -add_delay -max 16.0 [get_ports rst_n]
  set_input_delay {*}[at_mean_arrival lane_clk$lane] -add_delay -min 0.0 [get_ports rst_n]
}
set_input_delay {*}[at_mean_arrival pclk] -max 16.0 [get_ports presetn]
set_input_delay {*}[at_mean_arrival pclk] -min 0.0 [get_ports presetn]

set reset_clocks {clk_core lane_clk0 lane_clk1 lane_clk2 lane_clk3}
foreach clock $reset_clocks {
  set other_clocks [lsearch -all -inline -not -exact $reset_clocks $clock]
  set other_resets [all_registers -clock [get_clocks $other_clocks] -async_pins]

  # The copy of rst_n that this clock launches into the other domains' flops counts
  # from a mean arrival that those flops do not share. It is bounded by the 40 ns
  # shift period and not held, and every flop keeps its checks on its own clock.
  set_max_delay -ignore_clock_latency 40.0 -from [get_clocks $clock] -to $other_resets
  set_false_path -hold -from [get_clocks $clock] -to $other_resets
}
