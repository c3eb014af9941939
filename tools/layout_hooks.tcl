# ----------------------------------------------------------------------
# layout_hooks.tcl: steps that use the layout tool's own options
# ----------------------------------------------------------------------

# Clock tree bounded in skew, since the builder otherwise spends skew on
# timing
proc skew_bound_options {max_skew} {
  return [list -max_skew $max_skew]
}

# Hold repair of the endpoints that miss the margin only
proc repair_hold_missed {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Settings of a loaded level. At a level that places hardened partitions
# (a non-empty partition list: the top) the repair stops buffering nets
# over and into them against crosstalk, which no sign-off limit asks for
# and which took 6,500 buffers on the top's global routes. A level
# without partitions keeps the crosstalk cures. The setting is kept in
# the database.
proc layout_tool_settings {} {
  if {[llength $::partition_names]} {
    set_signoff_parts -noise_cures 0
  }
}

# 1 if the loaded database keeps the router's crosstalk cures on
proc crosstalk_cures_on {} {
  return [expr {[string first "-noise_cures 0" [get_signoff_parts]] < 0}]
}

# Router's rule check of a routed database, without routing
proc check_routed_rules {report} {
  detailed_route -check_only -output_drc $report
}
