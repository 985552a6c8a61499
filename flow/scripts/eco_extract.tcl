source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ECO_STAGE)
load_design $stage.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# EXTRACTION
# The extraction rewrites the wires of the session's copy, and the detailed router
# refused them afterwards (DRT-1010), so this session never writes the database.
# Each corner takes the kit's deck for its corner, as sign-off does. With the
# platform's one deck for both, scan_out[5] read 0.62 ns of slew at ss where the max
# deck and sign-off read 0.82 ns.
define_process_corner -ext_model_index 0 X
set decks [dict create slow max fast min]
foreach corner $::env(CORNERS) {
  set spef $::env(RESULTS_DIR)/${stage}_$corner.spef
  extract_parasitics -ext_model_file \
    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $decks $corner].calibre
  write_spef $spef
  read_spef -corner $corner $spef
}

# DESIGN RULES AND TIMING
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/${stage}_checks.rpt
utl::info FLW 971 "$stage: [sta::max_slew_violation_count] pins over the slew limit,\
  [sta::max_capacitance_violation_count] over the load limit"
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  utl::info FLW 972 [format "%s, %s: setup %+.3f ns (TNS %.3f ns), hold %+.3f ns" $stage $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}
utl::info FLW 973 "$stage: [sta::endpoint_violation_count max] setup and\
  [sta::endpoint_violation_count min] hold endpoints violated"

# ANTENNAS
utl::info FLW 974 "$stage: [check_antennas -report_file $::env(REPORTS_DIR)/${stage}_antennas.log]\
  nets over an antenna rule"

# CORE CLOCK SKEW
set arrivals [lmap pin [all_registers -clock clk_core -clock_pins] {get_property $pin arrival_max_rise}]
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
utl::info FLW 998 [format "%s: clk_core registers from %.3f to %.3f ns, skew %.3f ns" $stage \
  $earliest $latest [expr {$latest - $earliest}]]
