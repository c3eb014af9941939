# ----------------------------------------------------------------------
# eco.tcl: repair on extracted parasitics, then an incremental route
# ----------------------------------------------------------------------

set clock_tree_built 1

source flow/common.tcl
load_stage 5_2_route both

set_routing_layers -signal $routing_layers -clock $clock_layers
lassign [split $routing_layers -] bottom top
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/5_3_eco_before.spef
foreach scene {slow fast} {
  read_spef -corner $scene $stage_dir/5_3_eco_before.spef
}
report_stage 5_3_eco_before

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Each net's pins and their places before the repair, so that the wires
# of every net that the repair touched can be taken up and routed again.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Setup aims a little past zero for what the new wires add. Hold is mended
# only where it misses the margin, so that the change stays small, since
# padding every end that met it narrowly took 725 buffers. The margin is
# 8 ps here against 5 ps before the route, because sign-off's extraction
# read the maintenance inputs' hold up to 6 ps under this stage's. Swaps
# to a lower Vt may spend it down to 6.5 ps: those inputs missed setup at
# sign-off with 8 ps and hold with 5 ps.
set before [net_pins]
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin
swap_hold_buffers $eco_setup_margin $swap_hold_margin
detailed_placement

# Decap in the free sites ahead of the route below, of each gap's Vt. The
# decap cells are four sites wide and more, so one-site fillers close the
# gaps that they leave.
filler_placement [concat $decap_cells FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL]
global_connect

set touched 0
dict for {name terms} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "eco: $touched nets to route again"
global_route -end_incremental -guide_file $stage_dir/5_3_eco.guide

detailed_route \
  -output_drc           $stage_dir/5_3_eco_drc.rpt \
  -bottom_routing_layer $bottom \
  -top_routing_layer    $top \
  -verbose              1

save_stage 5_3_eco
