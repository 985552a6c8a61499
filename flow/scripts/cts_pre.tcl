source [file join [file dirname [info script]] padding.tcl]

# SRAM CLOCKS
# The tree builder would give the SRAMs a macro tree of their own and clock them
# well before the registers, so their clock pins leave the net here and join the
# register tree's nearest leaf afterwards.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    lappend ::sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# CORE CLOCK ROOT
# The pin drives a clock buffer right beside it, so that the tree starts at the west
# edge with a strong driver instead of a long port net (1.2 ns at ss on the first trial).
set block [ord::get_db_block]
set port [$block findBTerm clk_core]
set port_net [$port getNet]
set root_net [odb::dbNet_create $block clk_core_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
set root [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clk_core_root_buffer]
[$root findITerm A] connect $port_net
[$root findITerm X] connect $root_net
set pin_box [[lindex [$port getBPins] 0] getBBox]
$root setLocation [expr {[[$block getCoreArea] xMin] + 2000}] [$pin_box yMin]
$root setPlacementStatus PLACED
