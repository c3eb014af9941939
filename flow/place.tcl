# ----------------------------------------------------------------------
# place.tcl: placement with the chains, repair and legal placement
# ----------------------------------------------------------------------

source flow/common.tcl
load_stage 3_2_scan_stitch

set_routing_layers -signal $routing_layers -clock $clock_layers

global_placement -timing_driven -incremental -density $place_density

# Spare cells, legalized beside their centres below: clusters that can
# hold a cone of logic, and small ones that put a gate near any register
source flow/spares.tcl
set channel [open $stage_dir/3_place_spares.rpt w]
puts $channel [format "%-8s %10s %10s  %s" cluster x_um y_um cells]
close $channel
insert_spares c $spare_radius $spare_cluster $spare_flops
insert_spares g $spare_glue_radius $spare_glue {}

# The fan-out bound gives the scan enable and the resets a buffer tree.
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_electrical
repair_timing -setup

detailed_placement
improve_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max > $stage_dir/3_place_slack.rpt
report_tns >> $stage_dir/3_place_slack.rpt
report_checks -path_delay max -group_path_count 20 -format end > $stage_dir/3_place_paths.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $stage_dir/3_place_worst.rpt

# Paths between registers, apart from the port budgets
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 20 \
  -format end > $stage_dir/3_place_internal.rpt
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 5 \
  -fields {slew cap fanout} -format full_clock_expanded > $stage_dir/3_place_internal_worst.rpt
report_design_area > $stage_dir/3_place_area.rpt

save_stage 3_place
write_verilog $stage_dir/3_place.v
