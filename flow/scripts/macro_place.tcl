source [file join [file dirname [info script]] plan.tcl]

set slots [plan_slots]
set macros [plan_macros]

foreach role [dict keys $slots] {
  if {![dict exists $macros $role]} {
    utl::error FLW 901 "No macro found for $role."
  }
  lassign [dict get $slots $role] x y orientation
  set inst [dict get $macros $role]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 902 "$role: [$inst getName] at $x $y $orientation"
}

set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { incr count }
}
if {$count != [dict size $slots]} {
  utl::error FLW 903 "$count macros in the netlist, [dict size $slots] slots in the plan."
}
