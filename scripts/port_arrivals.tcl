# ----------------------------------------------------------------------
# port_arrivals.tcl: earliest arrivals at the partition's input pins
# ----------------------------------------------------------------------

set platform  $::env(PLATFORM_DIR)
set corner    $::env(CORNER)
set mode      $::env(MODE)
set level     $::env(LEVEL)
set partition $::env(PARTITION)
set_thread_count $::env(THREADS)

foreach name [list $::env(NETLIST) $::env(SPEF) $::env(SDC_FILE)] {
  if {![file isfile $name]} {
    error "port arrivals: missing input $name"
  }
}

# ----------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------

source scripts/kit_views.tcl

# The top sees each copy of the partition through its view of the corner.
if {$level ne $partition} {
  foreach name [list $::env(PARTITION_LEF) $::env(PARTITION_VIEW)] {
    if {![file isfile $name]} {
      error "port arrivals: missing view $name"
    }
  }
  read_lef $::env(PARTITION_LEF)
  read_liberty $::env(PARTITION_VIEW)
}

# ----------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------

read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# Every loaded net must carry parasitics, or its arrival is a guess.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq "" && [get_ports -quiet $name] ne ""} { set driver [sta::get_port_pin [get_ports $name]] }
  if {$driver eq ""} {
    error "port arrivals: unread line of the parasitic annotation report: $name"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} { incr unannotated }
}
if {$unannotated && $::env(PARASITICS) ne "estimated"} {
  error "port arrivals: $unannotated loaded drivers have no parasitics"
}

# Arrivals mean nothing before the clock tree, which leaves no net with
# more register clock pins than a leaf cluster holds.
set clock_pin_counts [dict create]
foreach pin [all_registers -clock_pins] {
  dict incr clock_pin_counts [get_full_name [get_nets -of_objects $pin]]
}
set widest [tcl::mathfunc::max 0 {*}[dict values $clock_pin_counts]]
if {$widest > 100} {
  error "port arrivals: no clock tree in $level, one net drives $widest register clock pins"
}

# The port budgets stand at the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Arrivals everywhere
sta::worst_slack_cmd min

set report [open $::env(REPORT) w]
puts $report "port arrivals of $level, corner $corner, mode $mode"
puts $report "netlist: $::env(NETLIST)"
puts $report "parasitics: $::env(SPEF) ($::env(PARASITICS), $unannotated loaded drivers unannotated)"
puts $report "constraints: $::env(SDC_FILE)"

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Earliest or latest arrival at a pin over the given edges, or nothing
# for a constant pin and for one that no clock reaches
proc arrival {pin side {edges {rise fall}}} {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} { return "" }
  set times {}
  foreach edge $edges {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $side]
    if {$path eq "NULL" || $path eq ""} continue
    set time [$path arrival]
    if {abs($time) < 1e-6} { lappend times $time }
  }
  if {![llength $times]} { return "" }
  tcl::mathfunc::$side {*}$times
}

# ----------------------------------------------------------------------
# Partition: arrivals that its own constraints assume
# ----------------------------------------------------------------------

# Times count from the clock edge at the clk port. Both the clock and the
# data are taken at their ports, ahead of the driving cells, which stand
# for the outside that the top's own figures replace. The input delays
# count from the clock pin of the register nearest the mean arrival.
if {$level eq $partition} {
  set clock_port [sta::get_port_pin [get_ports clk]]
  set clock_edge [arrival $clock_port max rise]
  puts $report [format "clock edge at clk: %s ps" [ps $clock_edge]]
  foreach name {outside_early outside} {
    if {![info exists ::$name]} continue
    set words [set ::$name]
    set at [lsearch $words -reference_pin]
    if {$at < 0} continue
    set reference [lindex $words $at+1]
    puts $report [format "reference register: %s at %s ps (early)" [get_full_name $reference] \
      [ps [expr {[arrival $reference min rise] - $clock_edge}]]]
    break
  }
  foreach port [lsort -dictionary [lmap input [all_inputs -no_clocks] { get_full_name $input }]] {
    set time [arrival [sta::get_port_pin [get_ports $port]] min]
    if {$time eq ""} {
      puts $report [format "assumed  %-20s constant" $port]
    } else {
      puts $report [format "assumed  %-20s %8s ps" $port [ps [expr {$time - $clock_edge}]]]
    }
  }
  close $report
  exit 0
}

# ----------------------------------------------------------------------
# Top: arrivals at each copy's pins
# ----------------------------------------------------------------------

set copies [get_cells -quiet -filter "ref_name == $partition" *]
if {![llength $copies] || ![llength [get_lib_cells -quiet */$partition]]} {
  error "port arrivals: no copy of $partition linked to its view in $level"
}

foreach copy $copies {
  set name [get_full_name $copy]
  set clock_pin [get_pins $name/clk]
  puts $report [format "clock pin %s/clk: %s to %s ps" $name [ps [arrival $clock_pin min rise]] \
    [ps [arrival $clock_pin max rise]]]
}

# A hold check at a pin captures on the late clock at the copy's clk pin,
# less the reconvergence credit of the clock path that the launch shares.
# That is the partition's capture edge at its clk port, and the arrival
# counts from it. The hold uncertainty is taken off here, because the
# partition's own check adds it.
set_clock_uncertainty -hold 0 [all_clocks]
set inputs {}
foreach copy $copies {
  foreach pin [get_pins -of_objects $copy -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} { lappend inputs $pin }
  }
}
set earliest [dict create]
foreach end [find_timing_paths -path_delay min -to $inputs -group_path_count 10000000 -endpoint_path_count 8] {
  set pin  [get_full_name [get_property $end endpoint]]
  set edge [expr {[$end data_required_time] - [$end margin]}]
  set time [expr {([$end data_arrival_time] - $edge) * 1e12}]
  if {![dict exists $earliest $pin] || $time < [lindex [dict get $earliest $pin] 0]} {
    dict set earliest $pin [list $time [get_full_name [get_property $end startpoint]]]
  }
}

# ----------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------

# Each pin falls in the first group that matches its port. A pin that the
# top holds constant, or that reaches no register of the view, has no
# hold to keep.
set groups $::env(PORT_GROUPS)
set members [dict create]
foreach group $groups { dict set members $group {} }
foreach pin $inputs {
  set name [get_full_name $pin]
  set port [get_property $pin lib_pin_name]
  set copy [get_full_name [get_cells -of_objects $pin]]
  set found ""
  foreach group $groups {
    if {[string match $group $port]} { set found $group; break }
  }
  if {$found eq ""} {
    error "port arrivals: input $port of $partition is in no group of '$groups'"
  }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    dict lappend members $found [list $name $port constant]
  } elseif {![llength [get_timing_edges -from [get_pins $copy/clk] -to $pin]]} {
    dict lappend members $found [list $name $port unread]
  } elseif {![dict exists $earliest $name]} {
    error "port arrivals: $name has a hold check in the view but no clocked arrival"
  } else {
    dict lappend members $found [list $name $port timed]
  }
}

foreach group $groups {
  set first ""
  foreach copy $copies {
    set copy_first ""
    foreach member [dict get $members $group] {
      lassign $member name port state
      if {$state ne "timed" || ![string match [get_full_name $copy]/* $name]} continue
      lassign [dict get $earliest $name] time start
      if {$copy_first eq "" || $time < [lindex $copy_first 0]} { set copy_first [list $time $name $start] }
    }
    if {$copy_first eq ""} continue
    puts $report [format "copy     %-10s %8.1f ps  at %s" $group {*}[lrange $copy_first 0 1]]
    if {$first eq "" || [lindex $copy_first 0] < [lindex $first 0]} { set first $copy_first }
  }
  foreach state {constant unread} text {"held by case analysis" "reach no register of the view"} {
    set names [lmap member [dict get $members $group] { if {[lindex $member 2] ne $state} continue; lindex $member 0 }]
    if {[llength $names]} {
      puts $report [format "%-8s %-10s %d pins %s, %s among them" $state $group [llength $names] $text [lindex $names 0]]
    }
  }
  if {$first ne ""} {
    puts $report [format "earliest %-10s %8.1f ps  at %s  from %s" $group {*}$first]
  }
}

# ----------------------------------------------------------------------
# Assumptions of the partition
# ----------------------------------------------------------------------

# Each report of the partition, one for each of its modes, is read to the
# last line, and each timed pin must arrive no earlier than assumed.
set failures 0
foreach file $::env(ASSUMED) {
  if {![file isfile $file]} {
    error "port arrivals: missing report of the partition $file"
  }
  set channel [open $file]
  set header [gets $channel]
  if {![regexp "^port arrivals of $partition, corner $corner, mode (\\S+)\$" $header -> partition_mode]} {
    error "port arrivals: $file is no report of $partition at $corner: $header"
  }
  set assumed [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^assumed +(\S+) +(-?[0-9]+\.[0-9]+) ps$} $line -> port time]} {
      dict set assumed $port $time
    } elseif {[regexp {^assumed +(\S+) +constant$} $line -> port]} {
      dict set assumed $port constant
    } elseif {![regexp {^(netlist|parasitics|constraints|clock edge at clk|reference register): } $line]} {
      error "port arrivals: unparsed line of $file: $line"
    }
  }
  close $channel
  puts $report "partition's assumptions, mode $partition_mode: $file"

  foreach group $groups {
    set least ""
    set compared 0
    foreach member [dict get $members $group] {
      lassign $member name port state
      if {![dict exists $assumed $port]} {
        error "port arrivals: $file has no line for $port"
      }
      if {$state ne "timed" || [dict get $assumed $port] eq "constant"} continue
      set time [lindex [dict get $earliest $name] 0]
      set margin [expr {$time - [dict get $assumed $port]}]
      puts [format "pin  %-5s %-28s %8.1f ps  assumed %8.1f ps  margin %8.1f ps  from %s" $partition_mode $name \
        $time [dict get $assumed $port] $margin [lindex [dict get $earliest $name] 1]]
      incr compared
      if {$margin < 0} { incr failures }
      if {$least eq "" || $margin < [lindex $least 0]} {
        set least [list $margin $name $time [dict get $assumed $port]]
      }
    }
    if {$least eq ""} {
      puts $report [format "ok    %-4s %-5s %-10s no pin timed at both levels" $corner $partition_mode $group]
      continue
    }
    lassign $least margin name time assumed_time
    puts $report [format "%s  %-4s %-5s %-10s least margin %6.1f ps at %s: arrives %.1f ps, assumed %.1f ps (%d pins)" \
      [expr {$margin < 0 ? "FAIL" : "ok  "}] $corner $partition_mode $group $margin $name $time $assumed_time $compared]
  }
}
puts $report "pins that arrive before the partition assumes: $failures"
close $report
