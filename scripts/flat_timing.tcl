# ----------------------------------------------------------------------
# flat_timing.tcl: setup and hold across the hierarchy
# ----------------------------------------------------------------------

source scripts/flat_design.tcl

set mode   $::env(MODE)
set report [open $::env(REPORT) w]
puts $report "flat timing of $top, corner $corner, mode $mode"
puts $report "netlists: $::env(NETLISTS)"
puts $report "note: $parasitics_note"
puts $report "note: $clocks_note"

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------

foreach {check side} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  if {abs($worst) > 1e9} {
    error "flat timing: no $check check was timed"
  }
  set verdict [expr {$worst < 0 ? "FAIL" : "ok  "}]
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  puts $report [format "%s  %-4s %-5s %-5s  WNS %9.1f ps  TNS %11.1f ps  at %s  from %s" \
    $verdict $corner $mode $check $worst $total [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]]]
}
close $report

# Worst paths for the log
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -digits 1
