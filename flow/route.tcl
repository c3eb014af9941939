# ----------------------------------------------------------------------
# route.tcl: detailed route on the global routes
# ----------------------------------------------------------------------

set clock_tree_built 1

source flow/common.tcl
load_stage 5_1_global_route both

set_routing_layers -signal $routing_layers -clock $clock_layers
lassign [split $routing_layers -] bottom top

detailed_route \
  -output_drc           $stage_dir/5_2_route_drc.rpt \
  -bottom_routing_layer $bottom \
  -top_routing_layer    $top \
  -verbose              1

save_stage 5_2_route
