# ----------------------------------------------------------------------
# final.tcl: final database, netlist, parasitics and reports
# ----------------------------------------------------------------------

set clock_tree_built 1

source flow/common.tcl
load_stage 5_4_fill both

# The database and the DEF are written ahead of the extraction, which
# drops the router's patches.
save_stage 6_final
write_verilog -remove_cells [concat $fill_cells $decap_cells] $stage_dir/6_final.v

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/6_final.spef

# Each corner reads the file on its own, so that hold at the fast corner
# is not timed on the slow corner's annotation.
foreach scene {slow fast} {
  read_spef -corner $scene $stage_dir/6_final.spef
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

report_stage 6_final
report_cell_usage -verbose > $stage_dir/6_final_cells.rpt
check_routed_rules $stage_dir/6_final_drc.rpt
