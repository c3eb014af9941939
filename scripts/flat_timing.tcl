# ----------------------------------------------------------------------
# flat_timing.tcl: setup and hold across the hierarchy
# ----------------------------------------------------------------------

source scripts/flat_design.tcl
source scripts/clock_edges.tcl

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

# Clock edges, scan enables and scan inputs
foreach line [clock_edge_lines $corner $mode] {
  puts $report $line
}

# ----------------------------------------------------------------------
# Scan enable in shift
# ----------------------------------------------------------------------

# The clock gates' test enables are timed from the port in shift only.
# The scan flops' enables are held there, so their case is taken off
# last, to time the change between shift and capture at the shift clock.
# The ring clock's flops are left out of that, since their enable crosses
# from clk under the crossing bound.
proc enable_lines {pins what} {
  foreach {side check} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $side -to $pins -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      lappend lines [format "FAIL  %-4s %-5s %-5s no path from the scan enable to the %s" \
        $::corner $::mode $check $what]
      continue
    }
    set slack [get_property $path slack]
    lappend lines [format "%s  %-4s %-5s %-5s slack %7.1f ps at the %s, worst at %s" \
      [expr {$slack < 0 ? "FAIL" : "ok  "}] $::corner $::mode $check $slack $what \
      [get_full_name [get_property $path endpoint]]]
  }
  return $lines
}

if {$mode eq "shift"} {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
  set flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
  foreach line [enable_lines [get_pins -of_objects $gates -filter "lib_pin_name == SE"] "clock gates' test enables"] {
    puts $report $line
  }
  set flop_enables [get_pins -of_objects $flops -filter "lib_pin_name == SE"]
  set main_flops {}
  foreach flop [all_registers -cells -clock [get_clocks clk]] {
    if {[string match SDFH* [get_property $flop ref_name]]} {
      lappend main_flops $flop
    }
  }
  set main_enables [get_pins -of_objects $main_flops -filter "lib_pin_name == SE"]
  unset_case_analysis $flop_enables
  foreach line [enable_lines $main_enables "clk scan flops' enables, case off"] {
    puts $report $line
  }
}
close $report

# Worst paths for the log
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -digits 1
