# Routing congestion picture of a global-routed database
source flow/setup.tcl
read_db $::env(CONGESTION_ODB)

# Route globally again with the flow's layers and adjustment, which fills the congestion map
set routing [dict get $settings routing]
set_routing_layers -signal [dict get $routing min_layer]-[dict get $routing max_layer] \
    -clock [dict get $routing clock_min_layer]-[dict get $routing max_layer]
set_global_routing_layer_adjustment [dict get $routing min_layer]-[dict get $routing max_layer] $::env(ROUTE_ADJUSTMENT)
global_route

# Draw the cells and the map, without wires
save_image -resolution $::env(CONGESTION_RESOLUTION) \
    -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Clock false} \
    -display_option {{Heat Maps/Routing Congestion} true} $::env(CONGESTION_PICTURE)
puts "congestion_map: wrote $::env(CONGESTION_PICTURE)"
