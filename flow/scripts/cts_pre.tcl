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
