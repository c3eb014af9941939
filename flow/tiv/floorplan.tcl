# ----------------------------------------------------------------------
# floorplan.tcl: outline, partitions, capture SRAMs and pins of the top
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
# Outline from the partition
# ----------------------------------------------------------------------

set partitions {}
set srams      {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[string match $partition_pattern [$inst getName]]} {
    lappend partitions $inst
  } elseif {[string match $sram_pattern [$inst getName]]} {
    lappend srams $inst
  }
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set partitions [lsort -command $by_name $partitions]
set srams      [lsort -command $by_name $srams]
if {[llength $partitions] != $partition_count} {
  error "found [llength $partitions] partitions, $partition_count expected"
}

set partition_master [[lindex $partitions 0] getMaster]
set partition_width  [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]

# Strips and channels snap to the partition grid; channels round down to
# stay within their limit.
set strip   [snap_up $port_strip $partition_grid_y]
set west    [snap_up $west_strip $partition_grid_x]
set channel [snap_down $channel_width $partition_grid_x]
set east    [snap_up $east_region_width $site_width]

set die_width  [expr {$west + $partition_count * $partition_width + ($partition_count - 1) * $channel + $east}]
set die_height [expr {$partition_height + 2 * $strip}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site      $site
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# Partitions and capture SRAMs
# ----------------------------------------------------------------------

set x $west
set spans {}
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -location [list $x $strip] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  lappend spans [list $x [expr {$x + $partition_width}]]
  set x [expr {$x + $partition_width + $channel}]
}
set east_left [expr {$x - $channel}]

# Capture SRAMs stand upright against the east edge with their pins to
# the west, each facing the back of its western neighbour.
set sram_master [[lindex $srams 0] getMaster]
set sram_width  [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set sram_bottom [snap_down [expr {($die_height - $sram_height) / 2}] $sram_grid]
set x [expr {$die_width - $core_margin - $sram_width}]
foreach inst [lreverse $srams] {
  place_macro -macro_name [$inst getName] -location [list [snap_down $x $site_width] $sram_bottom] \
    -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x - $sram_gap - $sram_width}]
}

# ----------------------------------------------------------------------
# Channel stages
# ----------------------------------------------------------------------

# The register bus is registered once more in the channel between pipes 1
# and 2 in each direction; a box at mid-height of the channel holds it.
foreach {pattern index height} $channel_stages {
  set left   [lindex $spans $index 1]
  set bottom [snap_down [expr {($die_height - $height) / 2}] $site_height]
  set region [odb::dbRegion_create $block channel_$index]
  odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu [expr {$left + $channel}]] \
    [dbu [expr {$bottom + $height}]]
  set group [odb::dbGroup_create $region channel_$index]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "no instance matches the channel stage $pattern"
  }
  puts "channel $index holds $members cells of $pattern"
}

# ----------------------------------------------------------------------
# Capture registers
# ----------------------------------------------------------------------

# The capture registers of the four pipes are held in a box on the west
# side of the east region, as tall as the bands that the capture buses
# keep to, so that each bus bit meets its register near its own height.
# Left free, the placer put those of pipes 0 to 2 over pipe 3, where the
# north strip alone carries horizontal wires, and global routing
# overflowed; a short box level with the pins drew every bus into its
# lower corner.
foreach {pattern width low high} $capture_stages {
  set left   [snap_up [expr {$east_left + $macro_row_halo}] $site_width]
  set bottom [snap_down $low $site_height]
  set height [expr {[snap_up $high $site_height] - $bottom}]
  set region [odb::dbRegion_create $block capture]
  odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu [expr {$left + $width}]] \
    [dbu [expr {$bottom + $height}]]
  set group [odb::dbGroup_create $region capture]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "no instance matches the capture registers $pattern"
  }
  puts "the capture box holds $members cells of $pattern"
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
# Capture bus repeaters
# ----------------------------------------------------------------------

# The capture bus of each pipe west of pipe 3 gets one repeater in every
# channel on its way east, so that it crosses each partition as one M6
# wire. Each pipe's bus keeps to a band of heights of its own, bit by bit
# in the order of its pins. The repeaters and the wires between them are
# held; the last wire, into the capture registers, is left to repair.
# Left to repair alone, the buses were buffered in the port strips and ran
# east along the north strip over pipe 3, which overflowed.
set repeater       [$db findMaster $bus_repeater]
set repeater_width [microns [$repeater getWidth]]
set tap_width      [microns [[$db findMaster $tap_cell] getWidth]]

# Orientation of the rows by height
set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}

# Next free place in each row of each channel, from its west end
set next_free [dict create]
proc repeater_place {channel y} {
  global spans macro_row_halo tap_width site_width site_height next_free row_orients repeater_width
  set left  [expr {[lindex $spans $channel 1] + $macro_row_halo + $tap_width}]
  set right [expr {[lindex $spans [expr {$channel + 1}] 0] - $macro_row_halo - $tap_width}]
  set row   [expr {int($y / $site_height)}]
  set key   $channel,$row
  set x     [expr {[dict exists $next_free $key] ? [dict get $next_free $key] : [snap_up $left $site_width]}]
  if {$x + $repeater_width > $right} {
    error "channel $channel has no room for another repeater in row $row"
  }
  dict set next_free $key [snap_up [expr {$x + $repeater_width}] $site_width]
  set row_y [dbu [expr {$row * $site_height}]]
  return [list [dbu $x] $row_y [dict get $row_orients $row_y]]
}

set repeaters 0
foreach inst [lrange $partitions 0 end-1] index [lsearch -all [lrepeat [expr {$partition_count - 1}] x] x] {
  lassign [lrange $bus_bands [expr {2 * $index}] [expr {2 * $index + 1}]] low high
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[string match $bus_pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pins [list [lindex [$iterm getAvgXY] 2] $iterm]
    }
  }
  set pins  [lsort -integer -index 0 $pins]
  set count [llength $pins]
  foreach entry $pins bit [lsearch -all $pins *] {
    set iterm [lindex $entry 1]
    set net   [$iterm getNet]
    set y     [expr {$low + ($bit + 0.5) * ($high - $low) / $count}]
    set loads {}
    foreach load [$net getITerms] {
      if {$load ne $iterm} { lappend loads $load }
    }
    foreach load $loads { $load disconnect }

    set previous  $net
    set held_nets {}
    for {set crossing $index} {$crossing < $partition_count - 1} {incr crossing} {
      lappend held_nets $previous
      set name capture_repeater_${index}_${bit}_$crossing
      set buffer [odb::dbInst_create $block $repeater $name]
      lassign [repeater_place $crossing $y] x row_y orient
      $buffer setOrient $orient
      $buffer setLocation $x $row_y
      $buffer setPlacementStatus FIRM
      [$buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $block ${name}_out]
      [$buffer findITerm Y] connect $previous
      $buffer setDoNotTouch 1
      incr repeaters
    }
    foreach load $loads { $load connect $previous }
    foreach held $held_nets { $held setDoNotTouch 1 }
  }
}
puts "capture buses: $repeaters repeaters in the channels"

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

# Each pipe's lanes lie under and over its own partition.
foreach span $spans index [lsearch -all [lrepeat $partition_count x] x] {
  lassign $span left right
  set_io_pin_constraint -pin_names [ports_matching [list hdr${index}_*]] -region bottom:$left-$right
  set_io_pin_constraint -pin_names [ports_matching [list vdt${index}_*]] -region top:$left-$right
}
set_io_pin_constraint -pin_names {clk rst_n} -region bottom:0-$west_end_span
set_io_pin_constraint -pin_names [ports_matching {ring_* scan_*}] -region left:*

place_pins \
  -hor_layers $pin_layers_horizontal \
  -ver_layers $pin_layers_vertical \
  -corner_avoidance 1.0

# ----------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------

set record [open $stage_dir/2_1_floorplan.rpt w]
puts $record [format "%-22s %10.3f x %.3f um" "die" $die_width $die_height]
puts $record [format "%-22s %10.3f x %.3f um" "partition" $partition_width $partition_height]
puts $record [format "%-22s %10.3f um" "port strips" $strip]
puts $record [format "%-22s %10.3f um" "west strip" $west]
puts $record [format "%-22s %10.3f um" "channels" $channel]
puts $record [format "%-22s %10.3f um from x %.3f" "east region" [expr {$die_width - $east_left}] $east_left]
# The revision-B band is closed on M6 once the grid stands.
set band_top    [expr {$strip + $partition_height}]
set band_bottom [expr {$band_top - $partition_core_margin - $revision_b_depth}]
puts $record [format "%-22s %10.3f to %.3f um" "revision-B band" $band_bottom $band_top]
close $record

save_stage 2_1_floorplan
