# scan_en and test_mode are constants in the functional SDC, so repair_design would
# leave scan_en as one net to every scan flop. Freed here, both get buffer trees.
unset_case_analysis [get_ports {scan_en test_mode}]
