# ----------------------------------------------------------------------
# views.tcl: abstract and timing views of a routed level
# ----------------------------------------------------------------------

# Each corner's timing view is written in a session of its own, since a
# session with several corners gives the fast view slow clock-to-output
# times. The views leave out the port drivers, which the model would
# otherwise count into every arc.
set sdc_without_drivers 1
set clock_tree_built    1

source flow/common.tcl
load_stage 6_final

# VIEW_DIR takes the views of a top that is timed with another build of
# its partition.
set view_dir $stage_dir/views
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
}

set names {SS slow TT typical FF fast}
file mkdir $view_dir
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}

read_spef $stage_dir/6_final.spef
set view ${level}_[dict get $names $corner]
write_timing_model -library_name $view $view_dir/$view.lib
