# ----------------------------------------------------------------------
# common.tcl: libraries, settings and checkpoints of every stage
# ----------------------------------------------------------------------

set level     $::env(LEVEL)
set stage_dir $::env(STAGE_DIR)
set platform  $::env(PLATFORM_DIR)
set nldm      $platform/lib/NLDM

source flow/$level/settings.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

# Standard cells first, so that their ps and fF are the units. The flow
# works at the slow corner; a view of the partition may ask for another.
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set build_root   [file dirname $stage_dir]
set corner_names {SS slow TT typical FF fast}

# A partition's views are those of its build beside the level's, unless
# PARTITION_VIEWS names another build's (the tops' views of the hand-off).
proc partition_views {name} {
  if {[info exists ::env(PARTITION_VIEWS)]} {
    return $::env(PARTITION_VIEWS)
  }
  return $::build_root/$name/views
}

proc library_files {corner} {
  global nldm build_root
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend files $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
    }
    lappend files $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend files $nldm/fakeram_256x128.lib
  foreach name $::partition_names {
    lappend files [partition_views $name]/${name}_[dict get $::corner_names $corner].lib
  }
  return $files
}

proc read_libraries {} {
  foreach file [library_files $::corner] {
    read_liberty $file
  }
}

# Slow and fast corners in one session, for repair once the tree stands.
# The memory has one view, which serves both.
proc read_corner_libraries {} {
  define_corners slow fast
  foreach {name corner} {slow SS fast FF} {
    foreach file [library_files $corner] {
      read_liberty -corner $name $file
    }
  }
}

proc read_physical {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  foreach name $::partition_names {
    read_lef [partition_views $name]/$name.lef
  }
}

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# The register whose clock arrival is nearest the mean at one corner, in
# the words of set_input_delay. The constraints use it for each corner of
# a two-corner session, where at_mean_arrival gives one register for both.
proc corner_reference {clock corner} {
  set found [::clock_arrival::sinks $clock]
  if {![dict exists $found $corner]} {
    return [at_mean_arrival $clock]
  }
  set pins [dict get $found $corner]
  set mean [::clock_arrival::mean $pins]
  set ranked {}
  dict for {pin time} $pins {
    lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin] $pin]
  }
  set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  return [list -clock $clock -reference_pin $nearest]
}

# ----------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------

proc load_stage {name {corners single}} {
  global stage_dir level platform
  if {$corners eq "both"} {
    read_corner_libraries
  } else {
    read_libraries
  }
  read_db $stage_dir/$name.odb
  source $platform/setRC.tcl
  if {[info exists ::clock_wire_layer]} {
    set_wire_rc -clock -layer $::clock_wire_layer
  }
  set_dont_use $::dont_use_cells
  layout_tool_settings

  # Once the tree stands, the port budgets follow the mean clock arrival,
  # which the constraints measure on the parasitics present when read.
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    estimate_parasitics -placement
  }
  read_sdc constraints/${level}_[expr {[info exists ::flow_mode] ? $::flow_mode : "func"}].sdc
}

proc save_stage {name} {
  global stage_dir
  write_db $stage_dir/$name.odb
  write_def $stage_dir/$name.def
}

# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Slew, capacitance and fan-out. The scan enable is held by case analysis
# in the functional mode, so its nets carry no transition and repair
# passes them by, while sign-off still holds their pins to the slew limit.
# The repair runs with that hold lifted.
proc repair_electrical {} {
  set enable [get_ports scan_en]
  unset_case_analysis $enable
  repair_design
  set_case_analysis 0 $enable
}

# The dont-use list bars the *xp* cells from every other step, but the
# delay cells among them (HB1xp67 to HB4xp67) give about twice the delay
# of a BUFx2 for the same area, so that a pin needs fewer hold buffers.
# Hold repair alone may take them, and mends only the ends that miss the
# margin, since padding the ends that met it narrowly as well took about
# a thousand buffers at each level.
proc repair_hold {margin} {
  set cells [get_lib_cells $::hold_buffers]
  unset_dont_use $cells
  repair_hold_missed $margin
  set_dont_use $cells
}

# Hold buffers on paths that miss setup at the slow corner go to LVT and
# then SLVT, whose delays change less between corners (1.4 times from fast
# to slow for SLVT, against 2.4 for RVT), so that the path keeps its hold
# at the fast corner and gains at the slow one. A swap that leaves hold
# under its margin is taken back. The cells share their footprint, so
# nothing moves.
proc swap_hold_buffers {setup_margin hold_margin} {
  set swapped 0
  set kept    0
  set ends [find_timing_paths -scenes slow -path_delay max -slack_max $setup_margin \
    -group_path_count 10000 -endpoint_path_count 1]
  foreach path_end $ends {
    set endpoint [get_pins [get_full_name [$path_end pin]]]
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} continue
      set inst [$pin instance]
      if {![string match hold* [get_full_name $inst]]} continue
      set cell [get_name [get_lib_cells -of_objects $inst]]
      if {![regexp {^((?:BUF|HB)\S+_ASAP7_75t_)(R|L)$} $cell -> stem vt]} continue
      foreach flavor [expr {$vt eq "R" ? {L SL} : {SL}}] {
        if {[get_property $endpoint slack_max] >= $setup_margin} break
        replace_cell $inst $stem$flavor
        if {[get_property $endpoint slack_min] < $hold_margin} {
          replace_cell $inst $cell
          incr kept
          break
        }
        set cell $stem$flavor
        incr swapped
      }
    }
  }
  puts "hold buffers to a lower Vt: $swapped swaps, $kept taken back for hold"
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# Setup and hold of each corner in the session, the worst paths of each,
# area and cell count, into STAGE_timing.rpt and STAGE_paths.rpt.
proc report_stage {name} {
  global stage_dir
  set summary [open $stage_dir/${name}_timing.rpt w]
  puts $summary [format "%-8s %-6s %10s %12s" corner check "WNS (ps)" "TNS (ps)"]
  foreach scene [sta::scenes] {
    foreach {side check} {max setup min hold} {
      puts $summary [format "%-8s %-6s %10.1f %12.1f" [$scene name] $check \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  set block [ord::get_db_block]
  set cells 0
  foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
      incr cells
    }
  }
  puts $summary [format "%-15s %d" "instances" $cells]
  close $summary
  report_design_area >> $stage_dir/${name}_timing.rpt

  set paths $stage_dir/${name}_paths.rpt
  report_checks -path_delay max -group_path_count 20 -format end > $paths
  report_checks -path_delay min -group_path_count 20 -format end >> $paths
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} \
    -format full_clock_expanded >> $paths
  report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} \
    -format full_clock_expanded >> $paths
  set enable [get_ports scan_en]
  unset_case_analysis $enable
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
  set_case_analysis 0 $enable

  # Latency and skew of each corner apart, since a report over several
  # corners pairs the fast corner's early arrivals with the slow's late.
  set clocks $stage_dir/${name}_clock.rpt
  close [open $clocks w]
  foreach scene [sta::scenes] {
    report_clock_latency -scenes [$scene name] -digits 1 >> $clocks
    report_clock_skew -scenes [$scene name] -digits 1 >> $clocks
  }
}
