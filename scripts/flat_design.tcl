# ----------------------------------------------------------------------
# flat_design.tcl: a level linked flat with its partitions
# ----------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set nldm     $platform/lib/NLDM
set corner   $::env(CORNER)
set top      $::env(LEVEL)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------

# The memory has a typical view only, which serves both corners under the
# wider derate of the constraints.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
  }
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x128.lib

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

# The level's netlist first, then each partition's. Cells without a
# Liberty view link as empty boxes, so every such cell is checked below.
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $top

# Only physical cells may lack a view; a partition must hold cells.
set physical_cells {TAPCELL_* FILLER* DECAP*}
set references [dict create]
foreach cell [get_cells -hierarchical *] {
  dict incr references [get_property $cell ref_name]
}
dict for {reference count} $references {
  if {[llength [get_lib_cells -quiet */$reference]]} continue
  set physical 0
  foreach pattern $physical_cells {
    if {[string match $pattern $reference]} { set physical 1 }
  }
  if {$physical} continue
  set instance [lindex [get_cells -hierarchical -filter "ref_name == $reference" *] 0]
  if {[llength [get_cells -quiet [get_full_name $instance]/*]]} continue
  error "flat design: $count cells of $reference have no netlist or Liberty view"
}

set partition_instances {}
foreach {module spef} $::env(PARTITION_SPEF) {
  foreach instance [get_cells -quiet -filter "ref_name == $module" *] {
    if {[llength [get_cells -quiet [get_full_name $instance]/*]] == 0} {
      error "flat design: [get_full_name $instance] holds no cells"
    }
    lappend partition_instances [get_full_name $instance] $spef
  }
}
if {[llength $::env(PARTITION_SPEF)] && ![llength $partition_instances]} {
  error "flat design: no instance of [lindex $::env(PARTITION_SPEF) 0] in $top"
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

read_spef $::env(LEVEL_SPEF)
foreach {instance spef} $partition_instances {
  read_spef -path $instance $spef
}

# A SPEF whose names do not match the netlist is read with warnings only,
# so every driver that has loads must have its parasitics. Drivers with no
# load (spare outputs, the dangling port buffers) have none in the SPEF,
# and a bad case may name the nets that it changed in a copy of a netlist.
# The estimate from the placement leaves out the tie cells' nets, so there
# the count is only noted.
set allowed_unannotated {}
if {[info exists ::env(UNANNOTATED_NETS)]} {
  set allowed_unannotated $::env(UNANNOTATED_NETS)
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} { set driver [get_ports -quiet $name] }
  if {$driver eq ""} {
    error "flat design: unread line of the parasitic annotation report: $name"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  set allowed 0
  foreach pattern $allowed_unannotated {
    if {[string match $pattern [get_full_name $net]]} { set allowed 1 }
  }
  if {[llength $loads] && !$allowed} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] && $::env(PARASITICS) ne "estimated"} {
  error "flat design: [llength $unannotated] loaded drivers have no parasitics,\
    [lrange $unannotated 0 4] among them"
}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# A built tree leaves no net with more register clock pins than a leaf
# cluster holds. Before the tree, the clock port's net drives them all.
set tree_fanout_limit 100
set clock_pin_counts [dict create]
foreach pin [all_registers -clock_pins] {
  dict incr clock_pin_counts [get_full_name [get_nets -of_objects $pin]]
}
set widest_clock_net ""
set widest_clock_fanout 0
dict for {net count} $clock_pin_counts {
  if {$count > $widest_clock_fanout} {
    set widest_clock_net $net
    set widest_clock_fanout $count
  }
}
set clock_tree_built [expr {$widest_clock_fanout > 0 && $widest_clock_fanout <= $tree_fanout_limit}]

# The constraints place the port budgets at the mean clock arrival once
# the tree stands, measured on the parasitics read above.
set ::clock_tree_built $clock_tree_built
read_sdc $::env(SDC_FILE)
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set parasitics_note "parasitics $::env(PARASITICS)"
if {$::env(PARASITICS) eq "estimated"} {
  set parasitics_note "parasitics estimated from placement, not extracted,\
    none for [llength $unannotated] loaded drivers"
}
set clocks_note "clocks propagated through the built tree"
if {!$clock_tree_built} {
  set clocks_note "clocks ideal, no tree: $widest_clock_net drives $widest_clock_fanout register clock pins"
}
