# ----------------------------------------------------------------------
# global_place.tcl: port buffers and the first global placement
# ----------------------------------------------------------------------

source flow/common.tcl
load_stage 2_3_scan_swap

set_routing_layers -signal $routing_layers -clock $clock_layers

# One buffer at every port, so that each lane bit meets exactly one cell
# at the edge before its register.
buffer_ports -inputs -outputs

global_placement -timing_driven -density $place_density

save_stage 3_1_global_place
