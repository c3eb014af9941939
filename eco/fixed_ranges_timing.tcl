# ----------------------------------------------------------------------
# fixed_ranges_timing.tcl: slack of the paths that the ECO changed
# ----------------------------------------------------------------------

# One corner a session, on the extracted parasitics. The changed paths
# end at the D pins of the three registers that the patch drives.
set clock_tree_built 1

source flow/common.tcl
load_stage $::env(TIMING_DATABASE)
read_spef $stage_dir/$::env(TIMING_DATABASE).spef

set endpoints {
  {u_martian.source_hits_r3[20]$_DFF_P_/D}
  {u_martian.destination_hits_r3[20]$_DFF_P_/D}
  {u_maintenance.data[16]$_DFF_P_/D}
}

set channel [open $::env(TIMING_REPORT) w]
foreach endpoint $endpoints {
  set pin [get_pins $endpoint]
  if {[llength $pin] != 1} {
    puts "timing: no pin $endpoint"
    exit 1
  }
  foreach {check delay} {setup max hold min} {
    set path [find_timing_paths -to $pin -path_delay $delay]
    if {![llength $path]} {
      puts "timing: no $check path to $endpoint"
      exit 1
    }
    set slack [get_property $path slack]
    puts $channel [format "%-6s %-7s %10.1f  %s" $corner $check $slack $endpoint]
  }
}
close $channel
