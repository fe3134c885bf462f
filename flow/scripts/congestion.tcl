source $::env(FLOW_DIR)/scripts/load.tcl

# Global route for the map only. The heat map needs the GUI's data, so this
# runs under openroad -gui with an offscreen display.
load_stage $::env(IN_ODB)
set ::clock_tree_built 1
set_routing_layers -signal $route_layers -clock $route_layers
set_global_routing_layer_adjustment $route_layers $route_adjustment
global_route -use_cugr -allow_congestion -verbose
gui::dump_heatmap Routing $::env(MAP_CSV)
exit
