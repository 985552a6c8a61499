source [file join [file dirname [info script]] padding.tcl]

# Capacity held back per layer for pin access and vias, most on the lower layers
# where the cell pins and the rails are. The placer never sees these values.
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_routing_layers -signal met1-met4 -clock met3-met4
