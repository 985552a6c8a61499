read_db $::env(VIEWS_ODB)

# VIA RESISTANCE
# The tech LEF gives no cut resistance, so OpenRCX would count every via as a
# short. These are the kit's nominal values per cut in ohms (sky130A magic tech).
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
define_process_corner -ext_model_index 0 $::env(VIEWS_CORNER)
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF).part
file rename -force $::env(VIEWS_SPEF).part $::env(VIEWS_SPEF)
