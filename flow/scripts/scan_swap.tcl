# Every flop becomes its scan twin by function (dfxtp -> sdfxtp, edfxtp -> sedfxtp and so on).
# Synthesis builds a falling-edge flop without reset from dfxtp behind a clock
# inverter; it becomes sdfrtn on the true clock with its reset tied off, so that
# the chains see a real falling-edge flop. SCE joins scan_en here, SCD waits for
# the stitch after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set prefix sky130_fd_sc_hd__
set scan_en [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster ${prefix}conb_1]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set swapped 0
set falling 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp "^${prefix}(e?df\\w+)$" $master -> cell]} {
    continue
  }
  set name [$inst getName]
  set connections [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }

  # FALLING EDGE THROUGH AN INVERTER
  set inverter ""
  set clock_driver [driver_of [dict get $connections CLK]]
  if {$clock_driver ne "" && [regexp {__(clk)?inv_} [[[$clock_driver getInst] getMaster] getName]]} {
    if {$cell ne "dfxtp_1"} {
      utl::error FLW 931 "$name ($master) is clocked through an inverter; only dfxtp_1 is converted."
    }
    set inverter [$clock_driver getInst]
    set twin ${prefix}sdfrtn_1
    dict set connections CLK_N [[$inverter findITerm A] getNet]
    dict unset connections CLK
  } else {
    set twin ${prefix}s$cell
  }
  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL"} {
    utl::error FLW 932 "No scan twin $twin for $name."
  }

  # REPLACE
  $inst rename "${name}.plain"
  set scan [odb::dbInst_create $block $twin_master $name]
  dict for {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_en
  if {$inverter ne ""} {
    set tie [odb::dbInst_create $block $tie_master "${name}.reset_tie"]
    set tie_net [odb::dbNet_create $block "${name}.reset_off"]
    [$tie findITerm HI] connect $tie_net
    [$scan findITerm RESET_B] connect $tie_net
    incr falling
  }
  odb::dbInst_destroy $inst
  incr swapped

  if {$inverter ne ""} {
    set output [[$inverter findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1} {
      odb::dbInst_destroy $inverter
      odb::dbNet_destroy $output
    }
  }
}
utl::info FLW 933 "Scan swap: $swapped flops, $falling of them falling-edge flops moved to sdfrtn_1."
