# ----------------------------------------------------------------------
# checks.tcl: constraints, placement and supplies of a placed level
# ----------------------------------------------------------------------

source flow/common.tcl

set stage  $::env(CHECK_STAGE)
set mode   $::env(CHECK_MODE)
set faults 0

# A test case may stand in for the level's constraints.
set constraints constraints/${level}_$mode.sdc
set suffix      $mode
if {[info exists ::env(CHECK_SDC)]} {
  set constraints $::env(CHECK_SDC)
  set suffix      case
}
set report [open $stage_dir/${stage}_checks_$suffix.rpt w]

proc fault {text} {
  incr ::faults
  puts $::report "FAIL  $text"
  puts "FAIL  $text"
}

proc finish {} {
  puts $::report "$::faults faults"
  close $::report
  if {$::faults} {
    puts "checks: $::faults faults in $::stage, $::mode"
    exit 1
  }
  puts "checks: $::stage, $::mode is clean"
  exit 0
}

# ----------------------------------------------------------------------
# Queries that match nothing
# ----------------------------------------------------------------------

# Every object query of the constraints is counted; an empty answer to
# one of them is a constraint that matches nothing.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list ::checked_QUERY {*}$args]]
    if {[llength $found] == 0} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}

read_libraries
read_db $stage_dir/$stage.odb
source $platform/setRC.tcl

# ----------------------------------------------------------------------
# Router settings
# ----------------------------------------------------------------------

# A level without partitions keeps the crosstalk cures, both in the
# database as the stage saved it and once the stages' settings are applied.
if {![llength $partition_names]} {
  if {![crosstalk_cures_on]} {
    fault "settings: $stage was saved with the crosstalk cures off"
  }
  layout_tool_settings
  if {![crosstalk_cures_on]} {
    fault "settings: the stages' settings turn the crosstalk cures off"
  }
}

if {[catch {read_sdc $constraints} message]} {
  fault "$mode: the constraints stop: $message"
}
foreach query $unmatched {
  fault "$mode: nothing matches $query"
}

# ----------------------------------------------------------------------
# Constraint gaps
# ----------------------------------------------------------------------

estimate_parasitics -placement
set gaps $stage_dir/${stage}_setup_$suffix.rpt
check_setup -verbose -no_input_delay -no_output_delay -no_clock \
  -unconstrained_endpoints -loops -generated_clocks > $gaps
set channel [open $gaps]
set text [string trim [read $channel]]
close $channel
if {$text ne ""} {
  fault "$mode: constraint gaps, see [file tail $gaps]"
}

# Placement and supplies do not depend on the mode.
if {$mode ne "func"} {
  finish
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

if {[catch {check_placement -verbose -report_file_name $stage_dir/${stage}_placement.rpt} message]} {
  fault "placement: $message"
}

set block [ord::get_db_block]
set die   [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fault "macro [$inst getName] lies outside the die"
  }
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $stage_dir/${stage}_grid_$net.rpt} message]} {
    fault "supply $net: $message"
  }
}

finish
