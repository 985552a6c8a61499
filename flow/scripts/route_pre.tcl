source [file join [file dirname [info script]] padding.tcl]

# Capacity held back per layer for pin access and vias, most on the lower layers
# where the cell pins and the rails are. The placer never sees these values.
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_routing_layers -signal met1-met4 -clock met3-met4

# DESIGN RULE MARGINS
# The stage's design rule repair runs on global-route estimates, before the antenna
# diodes load the nets, and route-trunk had 246 pins over the slew limit after them.
# A margin of 20% on slew and load leaves room for the diodes.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
