# ----------------------------------------------------------------------
# clock_check.tcl: insertion and skew of the main clock, flat
# ----------------------------------------------------------------------

source scripts/flat_design.tcl

set clock_name $::env(CLOCK)
set report [open $::env(REPORT) w]
puts $report "clock insertion and skew of $clock_name in $top, corner $corner"
puts $report "netlists: $::env(NETLISTS)"
puts $report "note: $parasitics_note"

proc judge {value limit text} {
  set verdict [expr {$value > $limit ? "FAIL" : "ok  "}]
  puts $::report [format "%s  %-4s %-44s %7.1f ps  limit %5.1f ps" $verdict $::corner $text $value $limit]
}

# An ideal clock has no insertion or skew to measure.
if {!$clock_tree_built} {
  puts $report "FAIL  $corner no clock tree: $widest_clock_net drives $widest_clock_fanout register clock pins,\
    and ideal clocks give no insertion or skew"
  close $report
  exit 0
}

# ----------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------

# Every register and SRAM clock pin of the clock, clock gates aside. The
# arrivals are nominal: the OCV derates are taken off, so that skew is not
# counted twice with them.
unset_timing_derate
set sinks [dict create]
foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock_name]] {
  if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
  dict set sinks [get_full_name $pin] [expr {[$pin arrival rise max] * 1e12}]
}
if {[dict size $sinks] == 0} {
  error "clock check: $clock_name reaches no register"
}
puts $report "sinks: [dict size $sinks] register and SRAM clock pins"

proc spread {arrivals} {
  set values [lsort -real [dict values $arrivals]]
  list [lindex $values 0] [lindex $values end]
}

proc latest {arrivals} {
  set name ""
  set worst -1e30
  dict for {pin value} $arrivals {
    if {$value > $worst} { set worst $value; set name $pin }
  }
  return $name
}

# ----------------------------------------------------------------------
# Whole level
# ----------------------------------------------------------------------

lassign [spread $sinks] earliest last
puts $report "latest sink: [latest $sinks]"
judge $last            $::env(INSERTION_LIMIT) "insertion from the $clock_name port"
judge [expr {$last - $earliest}] $::env(SKEW_LIMIT) "skew over every sink"

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------

# The arrival at a partition's clock pin is taken at the cells on the
# clock net just inside it.
set pin_arrivals {}
foreach {instance spef} $partition_instances {
  set entry [dict create]
  foreach pin [get_pins -of_objects [get_nets $instance/$clock_name]] {
    if {[get_property $pin direction] ne "input"} continue
    dict set entry [get_full_name $pin] [expr {[$pin arrival rise max] * 1e12}]
  }
  if {[dict size $entry] == 0} {
    error "clock check: nothing inside $instance on its $clock_name pin"
  }
  lassign [spread $entry] entry_early entry_late
  lappend pin_arrivals $entry_late

  set inside [dict filter $sinks key $instance/*]
  if {[dict size $inside] == 0} {
    error "clock check: no sink inside $instance"
  }
  lassign [spread $inside] first last
  judge $entry_late $::env(TOP_INSERTION_LIMIT) "top to the $instance/$clock_name pin"
  judge [expr {$last - $entry_early}] $::env(PARTITION_INSERTION_LIMIT) "$instance insertion from its pin"
  judge [expr {$last - $first}] $::env(PARTITION_SKEW_LIMIT) "$instance skew inside"
}
if {[llength $pin_arrivals]} {
  set ordered [lsort -real $pin_arrivals]
  judge [expr {[lindex $ordered end] - [lindex $ordered 0]}] $::env(PIN_SPREAD_LIMIT) \
    "spread over the partitions' $clock_name pins"
}
close $report
