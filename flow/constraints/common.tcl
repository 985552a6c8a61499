# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DESIGN RULES
# The SRAM address and mask pins carry a 0.04 ns slew limit that no cell can meet.
# They are held to this design-wide limit instead, half the standard cells' 1.5 ns.
set_max_transition 0.75 [current_design]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical Liberty, so their delays take 10% each way.
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# CROSSINGS
# A bound from a bare clock also takes in every input port with a delay on that
# clock, such as rst_n in shift. Each mode sets crossing_from_registers: shift
# starts the bounds at the launch registers instead, func keeps the clocks.
set from_registers $crossing_from_registers
set core_period [get_property [get_clocks clk_core] period]
set apb_period [get_property [get_clocks pclk] period]
set core_launch [get_clocks clk_core]
set apb_launch [get_clocks pclk]
if {$from_registers} {
  set core_launch [all_registers -clock $core_launch]
  set apb_launch [all_registers -clock $apb_launch]
}

foreach lane {0 1 2 3} {
  set lane_clock [get_clocks lane_clk$lane]
  set lane_period [get_property $lane_clock period]
  set lane_launch $lane_clock
  if {$from_registers} {
    set lane_launch [all_registers -clock $lane_clock]
  }

  # The Gray write pointer and the FIFO words enter the core. A word is read two
  # core cycles after its pointer is first sampled, so one core period bounds both.
  set_max_delay -ignore_clock_latency $core_period -from $lane_launch -to [get_clocks clk_core]
  set_false_path -hold -from $lane_launch -to [get_clocks clk_core]

  # The Gray read pointer returns to the lane. Its bits must land within one core
  # period of each other, the shortest time between two pointer steps.
  set_max_delay -ignore_clock_latency [expr {min($core_period, $lane_period)}] -from $core_launch -to $lane_clock
  set_false_path -hold -from $core_launch -to $lane_clock
}

# The APB request level is synchronized into the core, and its payload is held
# from before the request rises until the acknowledge returns.
set_max_delay -ignore_clock_latency $core_period -from $apb_launch -to [get_clocks clk_core]
set_false_path -hold -from $apb_launch -to [get_clocks clk_core]

# Acknowledge and core state return to pclk through synchronizers, and the
# response registers are held until the request falls. The pclk period bounds them.
set_max_delay -ignore_clock_latency $apb_period -from $core_launch -to [get_clocks pclk]
set_false_path -hold -from $core_launch -to [get_clocks pclk]
