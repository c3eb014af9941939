# ----------------------------------------------------------------------
# shift_report.tcl: scan shift timing of the routed level
# ----------------------------------------------------------------------

# Repair runs under the functional constraints, in which every scan
# input's setup and hold checks are timed as well, on the same clocks
# and hold uncertainty as in shift. This session reads the shift
# constraints alone to show what that left in shift.
set clock_tree_built 1
set flow_mode        shift

source flow/common.tcl
load_stage 6_final both

foreach scene {slow fast} {
  read_spef -corner $scene $stage_dir/6_final.spef
}

set report [open $stage_dir/6_final_shift.rpt w]
puts $report [format "%-8s %-6s %10s %12s  %s" corner check "WNS (ps)" "TNS (ps)" "worst scan input"]

# ----------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------

set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SI"]
foreach scene [sta::scenes] {
  foreach {side check} {max setup min hold} {
    set worst_input [lindex [find_timing_paths -scenes [$scene name] -path_delay $side -to $scan_inputs \
      -group_path_count 1 -sort_by_slack] 0]
    puts $report [format "%-8s %-6s %10.1f %12.1f  %7.1f ps at %s" [$scene name] $check \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]] \
      [get_property $worst_input slack] [get_full_name [get_property $worst_input endpoint]]]
  }
}

# ----------------------------------------------------------------------
# Hold buffers by the inputs that they delay
# ----------------------------------------------------------------------

# Each repair buffer is followed through further repair buffers to the
# register inputs that it reaches.
proc reached_inputs {inst} {
  set pins {}
  set pending [list $inst]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set output [get_pins -of_objects $current -filter "direction == output"]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set next [$load instance]
      if {[string match hold* [get_full_name $next]]} {
        lappend pending $next
      } else {
        lappend pins [get_property $load lib_pin_name]
      }
    }
  }
  return $pins
}

set counts [dict create scan 0 functional 0 both 0]
set areas  [dict create scan 0 functional 0 both 0]
foreach inst [get_cells hold*] {
  set reached [lsort -unique [reached_inputs $inst]]
  set kind [expr {$reached eq "SI" ? "scan" : ("SI" in $reached ? "both" : "functional")}]
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + [get_property [get_lib_cells -of_objects $inst] area]}]
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
puts $report ""
puts $report [format "%-34s %6s %10s %10s" "hold buffers" cells "area (um2)" "of core"]
foreach {kind text} {scan "on scan inputs only" functional "on functional inputs only" both "on both"} {
  puts $report [format "%-34s %6d %10.2f %9.2f%%" $text [dict get $counts $kind] [dict get $areas $kind] \
    [expr {100.0 * [dict get $areas $kind] / $core_area}]]
}
close $report

report_checks -path_delay min -to $scan_inputs -group_path_count 3 -format full_clock_expanded
report_checks -path_delay max -to $scan_inputs -group_path_count 3 -format full_clock_expanded
