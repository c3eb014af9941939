# ----------------------------------------------------------------------
# clock_edges.tcl: rising clock edges and scan enables by mode
# ----------------------------------------------------------------------

# Verdict lines for the constraints loaded: every register clock pin must
# receive a rising clock edge, and every scan flop's enable must be held
# at the mode's value (0 in func, 1 in shift).
proc clock_edge_lines {corner mode} {
  set registers 0
  set missing {}
  set kinds [dict create scan 0 memory 0 spare 0 other 0]
  set others {}
  foreach pin [all_registers -clock_pins] {
    incr registers
    if {[get_property $pin arrival_max_rise] eq "-INF"} {
      lappend missing [get_full_name $pin]
    }
    set reference [get_property [$pin instance] ref_name]
    if {[string match SDFH* $reference]} {
      dict incr kinds scan
    } elseif {[string match fakeram* $reference]} {
      dict incr kinds memory
    } elseif {[string match spare* [lindex [split [get_full_name [$pin instance]] /] end]]} {
      dict incr kinds spare
    } else {
      dict incr kinds other
      lappend others [get_full_name $pin]
    }
  }
  if {$registers == 0} {
    error "clock edges: the design has no register clock pin"
  }
  set verdict [expr {[llength $missing] ? "FAIL" : "ok  "}]
  set line [format "%s  %-4s %-5s rising clock edge at %d of %d register clock pins" \
    $verdict $corner $mode [expr {$registers - [llength $missing]}] $registers]
  if {[llength $missing]} {
    append line ", none at [lindex $missing 0]"
  }
  lappend lines $line

  # Every register is a scan flop, a memory or an unused spare
  set line [format "%s  %-4s %-5s register clock pins: %d of scan flops, %d of memories, %d of spares, %d of other registers" \
    [expr {[llength $others] ? "FAIL" : "ok  "}] $corner $mode \
    [dict get $kinds scan] [dict get $kinds memory] [dict get $kinds spare] [dict get $kinds other]]
  if {[llength $others]} {
    append line ", such as [lindex $others 0]"
  }
  lappend lines $line

  # Scan enables
  set held [dict get {func 0 shift 1} $mode]
  set flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
  if {[llength $flops] == 0} {
    error "clock edges: the design has no scan flop"
  }
  set enables [get_pins -of_objects $flops -filter "lib_pin_name == SE"]
  set wrong {}
  foreach pin $enables {
    if {[sta::pin_sim_logic_value $pin] ne $held} {
      lappend wrong [get_full_name $pin]
    }
  }
  set verdict [expr {[llength $wrong] || [llength $enables] != [llength $flops] ? "FAIL" : "ok  "}]
  set line [format "%s  %-4s %-5s scan enable held at %s at %d of %d scan flops" \
    $verdict $corner $mode $held [expr {[llength $enables] - [llength $wrong]}] [llength $flops]]
  if {[llength $wrong]} {
    append line ", not at [lindex $wrong 0]"
  }
  lappend lines $line

  # Clock gates' test enables, each reached from the scan enable in shift
  if {$mode eq "shift"} {
    set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] \
      -filter "lib_pin_name == SE"]
    set unreached {}
    foreach pin $gate_enables {
      if {[llength [find_timing_paths -from [get_ports scan_en] -to $pin -path_delay max]] == 0} {
        lappend unreached [get_full_name $pin]
      }
    }
    set line [format "%s  %-4s %-5s scan enable reaches %d of %d clock gates' test enables" \
      [expr {[llength $unreached] || [llength $gate_enables] == 0 ? "FAIL" : "ok  "}] $corner $mode \
      [expr {[llength $gate_enables] - [llength $unreached]}] [llength $gate_enables]]
    if {[llength $unreached]} {
      append line ", not [lindex $unreached 0]"
    }
    lappend lines $line
  }

  # Scan inputs, setup and hold
  foreach {side check} {max setup min hold} {
    set untimed {}
    foreach pin [get_pins -of_objects $flops -filter "lib_pin_name == SI"] {
      if {[get_property $pin slack_$side] in {INF -INF}} {
        lappend untimed [get_full_name $pin]
      }
    }
    set verdict [expr {[llength $untimed] ? "FAIL" : "ok  "}]
    set line [format "%s  %-4s %-5s %s timed at %d of %d scan inputs" \
      $verdict $corner $mode $check [expr {[llength $flops] - [llength $untimed]}] [llength $flops]]
    if {[llength $untimed]} {
      append line ", not at [lindex $untimed 0]"
    }
    lappend lines $line
  }
  return $lines
}
