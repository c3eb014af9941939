# ----------------------------------------------------------------------
# final.tcl: fill, parasitics, timing and changes of revision B
# ----------------------------------------------------------------------

set clock_tree_built 1

source flow/common.tcl
source eco/settings.tcl
source eco/lanes.tcl
set level tiv_revb
load_stage 2_route both

set block  [ord::get_db_block]
set faults {}

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Every other row is still full, so the new fill lands in the strip alone,
# which the change count below confirms.
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and the DEF are written ahead of the extraction, which
# drops the router's patches.
save_stage 6_final
write_verilog -remove_cells [concat $fill_cells $decap_cells] $stage_dir/6_final.v

# Nets held from the base
set channel [open $stage_dir/1_eco_base_dont_touch_nets.txt]
set held_nets [lsort [split [string trim [read $channel]] \n]]
close $channel
set now_held {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend now_held [$net getName]
  }
}
if {[lsort $now_held] ne $held_nets} {
  lappend faults "the nets marked dont_touch differ from the base's"
}

# Clock wires against their prints from the base
set channel [open $stage_dir/1_eco_clock_nets.txt]
while {[gets $channel line] >= 0} {
  lassign $line name print
  if {[wire_print [$block findNet $name]] ne $print} {
    lappend faults "clock net $name rewired"
  }
}
close $channel

# ----------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/6_final.spef
foreach scene {slow fast} {
  read_spef -corner $scene $stage_dir/6_final.spef
}

report_stage 6_final
report_lanes $stage_dir/6_final_lanes.rpt
report_cell_usage -verbose > $stage_dir/6_final_cells.rpt
check_routed_rules $stage_dir/6_final_drc.rpt

foreach slack [worst_slacks] {
  lassign $slack scene check value
  if {$value < 0} {
    lappend faults [format "%s %s slack %.1f ps" $scene $check $value]
  }
}

# ----------------------------------------------------------------------
# Changes against the base
# ----------------------------------------------------------------------

proc kind {master} {
  set type [$master getType]
  if {[$master isBlock]} {
    return block
  } elseif {$type eq "CORE_SPACER"} {
    return fill
  } elseif {$type eq "CORE_WELLTAP" || [$master getName] eq $::tap_cell} {
    return tap
  }
  return standard
}

proc in_strip {x y} {
  lassign [lmap value $::fill_strip {dbu $value}] x0 y0 x1 y1
  expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

set masters {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    dict set masters [$cell getName] [kind $cell]
  }
}

# Fill is compared by master and place, since new fill takes new names.
set base {}
set base_fill {}
set channel [open $stage_dir/1_eco_base_cells.tsv]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name master x y orient dont_touch
  if {[dict get $masters $master] eq "fill"} {
    dict set base_fill "$master $x $y" 1
  } else {
    dict set base $name [list $master $x $y $orient $dont_touch]
  }
}
close $channel

set channel [open $stage_dir/1_eco_clock_cells.txt]
set clock_cells [split [string trim [read $channel]] \n]
close $channel

set count [dict create standard 0 tap 0 block 0 fill 0 added 0 resized 0 moved 0 removed 0 \
  fill_added 0 fill_removed 0]
set changed {}
set final_fill {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set kind [dict get $masters $master]
  lassign [$inst getLocation] x y
  dict incr count $kind
  if {$kind eq "fill"} {
    dict set final_fill "$master $x $y" 1
    if {![dict exists $base_fill "$master $x $y"]} {
      dict incr count fill_added
      if {![in_strip $x $y]} {
        lappend faults "fill [$inst getName] added outside the strip"
      }
    }
    continue
  }
  set name [$inst getName]
  if {![dict exists $base $name]} {
    set change added
  } else {
    lassign [dict get $base $name] base_master base_x base_y base_orient base_dont_touch
    if {$base_dont_touch != [$inst isDoNotTouch]} {
      lappend faults "$name has lost or gained its dont_touch mark"
    }
    set change {}
    if {$base_master ne $master} {
      set change resized
    } elseif {$base_x != $x || $base_y != $y || $base_orient ne [$inst getOrient]} {
      set change moved
    }
    dict unset base $name
  }
  if {$change eq ""} continue
  if {$kind ne "standard"} {
    lappend faults "$kind $name $change"
  }
  if {$name in $clock_cells} {
    lappend faults "clock cell $name $change"
  }
  dict incr count $change
  lappend changed [list $name $change $master]
}
dict for {name cell} $base {
  dict incr count removed
  lappend faults "[dict get $masters [lindex $cell 0]] $name removed"
}
dict for {key present} $base_fill {
  if {[dict exists $final_fill $key]} continue
  dict incr count fill_removed
  lassign $key master x y
  if {![in_strip $x $y]} {
    lappend faults "fill $master at $x $y removed outside the strip"
  }
}

set changed_cells [llength $changed]
set standard [dict get $count standard]
set share [expr {100.0 * $changed_cells / $standard}]
if {$changed_cells > $changed_cell_limit * $standard} {
  lappend faults [format "%d cells changed, %.2f%% of %d" $changed_cells $share $standard]
}

set report [open $stage_dir/6_final_changes.rpt w]
puts $report [format "%-28s %8s" "Standard cells" $standard]
puts $report [format "%-28s %8s" "Taps" [dict get $count tap]]
puts $report [format "%-28s %8s" "Fill" [dict get $count fill]]
puts $report [format "%-28s %8s" "Macros and partitions" [dict get $count block]]
foreach change {added resized moved removed} {
  puts $report [format "%-28s %8s" "Cells $change" [dict get $count $change]]
}
puts $report [format "%-28s %8d (%.2f%%, limit %.0f%%)" "Cells changed" $changed_cells $share \
  [expr {100 * $changed_cell_limit}]]
puts $report [format "%-28s %8s" "Fill removed in the strip" [dict get $count fill_removed]]
puts $report [format "%-28s %8s" "Fill added in the strip" [dict get $count fill_added]]
puts $report "Faults: [llength $faults]"
foreach fault $faults {
  puts $report "  $fault"
}
puts $report ""
foreach cell [lsort -index 0 $changed] {
  puts $report [format "%-28s %-8s %s" {*}$cell]
}
close $report

if {[llength $faults]} {
  foreach fault $faults {
    puts "final: $fault"
  }
  exit 1
}
puts "final: $changed_cells cells changed, no faults"
