# ----------------------------------------------------------------------
# floorplan.tcl: outline, SRAM band, taps and pins of the partition
# ----------------------------------------------------------------------

source flow/common.tcl

read_physical
read_libraries
read_verilog $stage_dir/1_synth.v
link_design $level
read_sdc constraints/${level}_func.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

foreach lib [$db getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_width  [microns [$found getWidth]]
    set site_height [microns [$found getHeight]]
  }
}

# ----------------------------------------------------------------------
# Area from the netlist
# ----------------------------------------------------------------------

# Flops count as the scan flops that replace them after this stage.
set cell_area  0.0
set macro_area 0.0
set srams      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[string match $sram_pattern [$inst getName]]} {
      lappend srams $inst
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Taps: two a row piece at each end plus one every tap distance.
set tap_master [$db findMaster $tap_cell]
set tap_area   [expr {[microns [$tap_master getWidth]] * [microns [$tap_master getHeight]]}]

set needed [expr {($cell_area + $macro_area) / $target_utilization}]
set width  [expr {sqrt($needed / $core_aspect)}]
set rows   [expr {$width * $core_aspect / $site_height}]
set taps   [expr {$rows * ($width / $tap_distance + 4)}]
set needed [expr {($cell_area + $macro_area + $taps * $tap_area) / $target_utilization}]

set core_width  [snap_up [expr {sqrt($needed / $core_aspect)}] $core_width_grid]
set core_height [snap_up [expr {$needed / $core_width}] $core_height_grid]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_top    [expr {$core_margin + $core_height}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site      $site
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# SRAM band
# ----------------------------------------------------------------------

# The band sits under the capture pins, which sit under the revision-B
# band, so that no east-edge pin faces an SRAM.
set sram_master [[lindex $srams 0] getMaster]
set sram_width  [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

set capture_top    [expr {$core_top - $revision_b_depth}]
set capture_bottom [expr {$capture_top - $capture_pin_span}]
set band_top       [expr {$capture_bottom - $capture_pin_margin}]
set band_bottom    [snap_down [expr {$band_top - $sram_height}] $sram_grid]
set band_top       [expr {$band_bottom + $sram_height}]
if {$band_bottom < $core_bottom + $maintenance_floor} {
  error "the SRAM band leaves [expr {$band_bottom - $core_bottom}] um below it for the maintenance pins"
}

# West pair in MY, east pair in R0: the inner ones face their pins to the
# centre, the outer ones face the back of the inner ones across the gap.
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set west_outer $core_left
set west_inner [expr {$west_outer + $sram_width + $sram_gap}]
set east_outer [expr {$core_right - $sram_width}]
set east_inner [expr {$east_outer - $sram_gap - $sram_width}]
set places [list \
  $west_outer MY \
  $west_inner MY \
  $east_inner R0 \
  $east_outer R0]

foreach inst $srams {x orientation} $places {
  place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] $band_bottom] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# The gap of each pair takes only buffers. With logic packed into them by
# the placer, about 640 nets crossed the ends of the east gap, where its
# 8 um give about 720 tracks, and global routing overflowed there.
foreach {left right} [list \
    [expr {$west_outer + $sram_width}] $west_inner \
    [expr {$east_inner + $sram_width}] $east_outer] {
  set blockage [odb::dbBlockage_create $block [dbu [snap $left $site_width]] [dbu $band_bottom] \
    [dbu [snap $right $site_width]] [dbu $band_top]]
  $blockage setSoft
}

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $macro_row_halo \
  -halo_width_y   $macro_row_halo

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# The header lane enters below the centre column, between the inner
# SRAMs, so that no lane bit runs along the corridor under the band.
set centre [expr {$die_width / 2}]
set spans [dict create \
  column      [list [expr {$west_inner + $sram_width + $macro_row_halo}] [expr {$east_inner - $macro_row_halo}]] \
  centre      [list [expr {$centre - $clock_pin_span / 2}] [expr {$centre + $clock_pin_span / 2}]] \
  capture     [list $capture_bottom $capture_top] \
  maintenance [list [expr {$core_bottom + 1.0}] [expr {$band_bottom - 1.0}]]]

foreach {group patterns edge span} $pin_groups {
  set names [ports_matching $patterns]
  if {[dict exists $spans $span]} {
    lassign [dict get $spans $span] from to
    set region $edge:$from-$to
  } else {
    set region $edge:*
  }
  set_io_pin_constraint -pin_names $names -region $region
}

place_pins \
  -hor_layers $pin_layers_horizontal \
  -ver_layers $pin_layers_vertical \
  -corner_avoidance 2.0

# ----------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------

set utilization [expr {($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]
set record [open $stage_dir/2_1_floorplan.rpt w]
puts $record [format "%-22s %10.1f um2" "cells as scan flops" $cell_area]
puts $record [format "%-22s %10.1f um2" "macros" $macro_area]
puts $record [format "%-22s %10.3f x %.3f um" "core" $core_width $core_height]
puts $record [format "%-22s %10.3f x %.3f um" "die" $die_width $die_height]
puts $record [format "%-22s %10.3f" "utilization estimate" $utilization]
puts $record [format "%-22s %10.3f to %.3f um" "SRAM band" $band_bottom $band_top]
puts $record [format "%-22s %10.3f to %.3f um" "capture pins" $capture_bottom $capture_top]
close $record

save_stage 2_1_floorplan
