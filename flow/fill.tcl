# ----------------------------------------------------------------------
# fill.tcl: filler cells in every free site of the rows
# ----------------------------------------------------------------------

source flow/common.tcl
load_stage 5_3_eco

# Plain fillers only: decap cells added after routing can break the
# spacing to wires that already stand.
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 5_4_fill
