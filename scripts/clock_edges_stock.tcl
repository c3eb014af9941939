# ----------------------------------------------------------------------
# clock_edges_stock.tcl: clock edge count in the stock timer
# ----------------------------------------------------------------------

# The stock timer drops a cell's unconditional arc once another arc's
# condition is true, as sign-off's and integration's timers may, so the
# count reads the constraints as they do. The netlists are linked
# through their hierarchy, with ideal clocks and no parasitics, since an
# edge reaches a pin or not whatever the delays.
set platform $::env(PLATFORM_DIR)
set corner   $::env(CORNER)
set mode     $::env(MODE)
source scripts/clock_edges.tcl

source scripts/kit_views.tcl

foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(LEVEL)

set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)

set report [open $::env(REPORT) w]
puts $report "clock edges of $::env(LEVEL), corner $corner, mode $mode, stock timer"
puts $report "netlists: $::env(NETLISTS)"
puts $report "constraints: $::env(SDC_FILE)"
foreach line [clock_edge_lines $corner $mode] {
  puts $report $line
}
close $report
