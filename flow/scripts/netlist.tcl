proc is_buffer_master {name} {
  return [regexp {__(clk)?buf_|__dlygate|__clkdlybuf|__dlymetal} $name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port behind a clock pin, through buffers, inverters and clock gates,
# with the number of inversions on the way.
proc clock_root {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list [[lindex $bterms 0] getName] $inverted]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?inv_} $master]} {
      set inverted [expr {1 - $inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[is_buffer_master $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {__s?dlclkp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return [list "" $inverted]
}
