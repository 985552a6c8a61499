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

source [file join [file dirname [info script]] core_trunk.tcl]

# TREE NETS
# The builder makes trees only below the listed nets, so that the trunk stays as built.
set tree_nets $::core_trunk_nets
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
    if {[$net getName] ne "clk_core"} {
      lappend tree_nets [$net getName]
    }
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets]]]
