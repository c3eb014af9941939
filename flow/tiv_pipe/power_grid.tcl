# ----------------------------------------------------------------------
# power_grid.tcl: rails, straps and SRAM grids of the partition
# ----------------------------------------------------------------------

source flow/common.tcl
load_stage 2_1_floorplan

set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# M4 straps are of the narrowest width: on wider ones the via stacks from
# the M2 rails to M5 beside them break the wide-metal spacing. Each net
# has an M4 strap every 10.8 um, on track. The M5 straps are the
# partition's supply pins. They end at the core edge, because the lane
# pins on M5 at the north and south edges share their tracks and shorted
# to straps drawn out to the die edge.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M4 -width $m4_strap_width -pitch $m4_strap_pitch \
  -offset $m4_strap_offset -spacing $m4_strap_spacing
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch \
  -offset $m5_strap_offset

# ----------------------------------------------------------------------
# Extra straps over the SRAMs
# ----------------------------------------------------------------------

# A set of M5 straps between the main ones over each SRAM. They run the
# full height of the core, since only the SRAM's own M4 stripes could join
# straps that stop at the macro, and a macro grid of its own would cut the
# main straps away over it. The gaps between the SRAMs keep their M5 tracks for the
# SRAM pins.
set core_left [microns [[$block getCoreArea] xMin]]
set first     [expr {$m5_strap_offset + $sram_strap_shift}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set left   [expr {[microns [[$inst getBBox] xMin]] - $core_left}]
  set right  [expr {[microns [[$inst getBBox] xMax]] - $core_left}]
  set offset [expr {$first + ceil(($left - $first) / $m5_strap_pitch) * $m5_strap_pitch}]
  set count  [expr {int(floor(($right - $m5_strap_width - $offset) / $m5_strap_pitch)) + 1}]
  add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch \
    -offset $offset -number_of_straps $count
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}

# ----------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------

# The straps pass over the SRAMs and meet their M4 supply stripes.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

save_stage 2_2_power_grid
