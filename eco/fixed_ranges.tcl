# ----------------------------------------------------------------------
# fixed_ranges.tcl: revision-1 fixed ranges onto the partition's spares
# ----------------------------------------------------------------------

# Metal-only ECO of the routed partition. Each gate of the mapped patch
# takes a free spare of its type, nearest the cells it connects to; no
# cell is placed or moved, and only the touched nets are routed again.
set clock_tree_built 1

source flow/common.tcl
source $::env(PATCH_TABLE)
load_stage ../tiv_pipe/6_final both
foreach scene {slow fast} {
  read_spef -corner $scene $build_root/tiv_pipe/6_final.spef
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set_routing_layers -signal $routing_layers -clock $clock_layers
lassign [split $routing_layers -] bottom top

proc fail {text} {
  puts "eco1: $text"
  exit 1
}

# ----------------------------------------------------------------------
# Patch ports
# ----------------------------------------------------------------------

# Inputs come from the registers' QN pins, so the patch reads them
# complemented. The outputs drive the D pins of the three registers whose
# next state the change reaches; the nets that drove those pins before
# become the patch's inputs of the same names.
set header {u_aligner.header_r2[%d]$_DFF_P_}
set port_pins {}
foreach {port width first} {source4_n 24 392 destination4_n 24 360 source6_n 32 416 destination6_n 32 288} {
  for {set bit 0} {$bit < $width} {incr bit} {
    dict set port_pins $port\[$bit\] [list [format $header [expr {$first + $bit}]] QN]
  }
}
for {set bit 0} {$bit < 8} {incr bit} {
  dict set port_pins index_n\[$bit\] [list "u_maintenance.index\[$bit\]\$_DFFE_PP_" QN]
}
for {set bit 0} {$bit < 2} {incr bit} {
  dict set port_pins op_n\[$bit\] [list "u_maintenance.op\[$bit\]\$_DFFE_PP_" QN]
}
dict set port_pins ipv6_n  [list {u_aligner.ipv6_r2$_DFF_P_} QN]
dict set port_pins slot4_n [list {u_maintenance.slot[4]$_SDFF_PP0_} QN]

set patched_registers {
  source_hit      {u_martian.source_hits_r3[20]$_DFF_P_}
  destination_hit {u_martian.destination_hits_r3[20]$_DFF_P_}
  info_bit        {u_maintenance.data[16]$_DFF_P_}
}

proc iterm_of {instance pin} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL"} {
    fail "no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "no pin $instance/$pin"
  }
  return $iterm
}

# A register's QN often reaches its loads through a tree of buffers and
# inverter pairs. Each input is read from the copy of its own polarity in
# that tree nearest the gates that read it and with slack to spare, so
# that the new wire stays short and no path of the base is slowed.
proc buffer_copies {net {inverted 0}} {
  set copies [expr {$inverted ? {} : [list $net]}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $name] || [string match HB* $name]} {
      set flip 0
    } elseif {[string match INV* $name]} {
      set flip 1
    } else {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend copies {*}[buffer_copies [$output getNet] [expr {$inverted ^ $flip}]]
      }
    }
  }
  return $copies
}

set port_nets {}
dict for {port pin} $port_pins {
  if {[[iterm_of {*}$pin] getNet] eq "NULL"} {
    fail "$port: [join $pin /] drives no net"
  }
}

set output_pins {}
dict for {port instance} $patched_registers {
  set d [iterm_of $instance D]
  set net [$d getNet]
  if {$net eq "NULL"} {
    fail "$port: $instance/D is not connected"
  }
  dict set port_nets $port $net
  dict set output_pins ${port}_patched $d
}

# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------

# A spare is free while every input is on its cluster's tie net and its
# output drives nothing.
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] isSequential]} continue
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} continue
  set idle 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { set idle 0 }
    } elseif {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
      set idle 0
    }
  }
  if {$idle} {
    dict lappend free $master $inst
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------
# Gates onto spares
# ----------------------------------------------------------------------

# Each gate is first given a point by a small force-directed placement:
# every gate moves to the mean of the cells on its nets (the drivers of its
# inputs, the loads of its output), with the registers and the drivers of
# the old D inputs held. Gates then take the nearest free spare of their
# type, the last gates of each output first, because the old D input's
# path through them had only the base's slack.
proc centre_of {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

set gate_of_net {}
set gate_inputs {}
set gate_output {}
set net_loads {}
foreach gate $patch_gates {
  lassign $gate name cell pins
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    fail "no cell $cell"
  }
  foreach {pin net} $pins {
    if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
      dict set gate_of_net $net $name
      dict set gate_output $name $net
    } else {
      dict lappend gate_inputs $name $net
      dict lappend net_loads $net $name
    }
  }
}

# Held points: the old D input's driver, and each register's D pin
set held {}
dict for {port instance} $patched_registers {
  set driver [[[dict get $port_nets $port] getFirstOutput] getInst]
  dict set held $port [centre $driver]
  dict set held ${port}_patched [centre [[iterm_of $instance D] getInst]]
}

# An input's point is the driver of the copy that the patch reads; the
# copy is chosen again once the gates that read it have their points.
# The branch loads the copy's driver, and so every path through it. Each
# copy is known by the slack of the paths through its driver at SS, its
# arrival after the register's own output, and the delay that a fF of
# load adds at its driver (6 ps for an x1 cell or a register, 3 ps else).
proc copy_figures {driver} {
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set path [find_timing_paths -through $pin -path_delay max -corner slow]
  set slack 1000.0
  if {[llength $path]} {
    set slack [get_property $path slack]
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    fail "no arrival at [get_full_name $pin]"
  }
  set master [[$driver getInst] getMaster]
  set per_ff [expr {[string match *x1_* [$master getName]] || [$master isSequential] ? 6.0 : 3.0}]
  list $slack [expr {max(0.0, $arrival - $::register_arrival)}] $per_ff
}

# Cost of reading a copy at a point, in ps: the wire (1 ps a um), the
# copy's lateness, 30 for a weak driver and 200 for a copy whose paths
# keep less than copy_slack at SS
set copy_slack 80.0
set penalties {}
proc copy_cost_at {copy target_x target_y} {
  global penalties copy_slack
  set driver [$copy getFirstOutput]
  set key [$copy getName]
  if {![dict exists $penalties $key]} {
    dict set penalties $key [copy_figures $driver]
  }
  lassign [dict get $penalties $key] slack lateness per_ff
  lassign [centre [$driver getInst]] x y
  set cost [expr {[microns [expr {abs($x - $target_x) + abs($y - $target_y)}]] + $lateness}]
  if {$per_ff > 3.0} {
    set cost [expr {$cost + 30.0}]
  }
  if {$slack < $copy_slack} {
    set cost [expr {$cost + 200.0}]
  }
  return $cost
}

proc choose_copies {} {
  global port_pins port_nets held gate_point net_loads block
  dict for {port pin} $port_pins {
    if {![dict exists $net_loads $port]} {
      dict set port_nets $port [[iterm_of {*}$pin] getNet]
      continue
    }
    set readers {}
    foreach name [dict get $net_loads $port] {
      lappend readers [dict get $gate_point $name]
    }
    lassign [centre_of $readers] target_x target_y
    set register_pin [iterm_of {*}$pin]
    set register_net [$register_pin getNet]
    set ::register_arrival [get_property [get_pins [[$register_pin getInst] getName]/QN] arrival_max_rise]
    set best {}
    set best_cost {}
    foreach copy [buffer_copies $register_net] {
      set cost [copy_cost_at $copy $target_x $target_y]
      if {$best_cost eq {} || $cost < $best_cost} {
        set best $copy
        set best_cost $cost
      }
    }
    dict set port_nets $port $best
    dict set held $port [centre [[$best getFirstOutput] getInst]]
  }
}

proc net_point {net} {
  global held gate_of_net gate_point
  if {[dict exists $held $net]} {
    return [dict get $held $net]
  }
  return [dict get $gate_point [dict get $gate_of_net $net]]
}

proc place_gates {rounds} {
  global patch_gates gate_inputs gate_output net_loads gate_point held
  for {set round 0} {$round < $rounds} {incr round} {
    set moved {}
    foreach gate $patch_gates {
      set name [lindex $gate 0]
      set points {}
      foreach net [dict get $gate_inputs $name] {
        lappend points [net_point $net]
      }
      set output [dict get $gate_output $name]
      if {[dict exists $held $output]} {
        lappend points [dict get $held $output]
      }
      if {[dict exists $net_loads $output]} {
        foreach load [dict get $net_loads $output] {
          lappend points [dict get $gate_point $load]
        }
      }
      dict set moved $name [centre_of $points]
    }
    set gate_point $moved
  }
}

set gate_point {}
foreach gate $patch_gates {
  dict set gate_point [lindex $gate 0] [centre_of [dict values $held]]
}
dict for {port pin} $port_pins {
  dict set held $port [centre [[iterm_of {*}$pin] getInst]]
}
place_gates 30
choose_copies
place_gates 30


# Depth of each gate from the outputs: within a cluster, the last gates
# of a cone choose first
set depth {}
set frontier {}
dict for {output d} $output_pins {
  lappend frontier [list [dict get $gate_of_net $output] 0]
}
while {[llength $frontier]} {
  set frontier [lassign $frontier item]
  lassign $item name level
  if {[dict exists $depth $name] && [dict get $depth $name] <= $level} continue
  dict set depth $name $level
  foreach net [dict get $gate_inputs $name] {
    if {[dict exists $gate_of_net $net]} {
      lappend frontier [list [dict get $gate_of_net $net] [expr {$level + 1}]]
    }
  }
}
foreach gate $patch_gates {
  if {![dict exists $depth [lindex $gate 0]]} {
    fail "gate [lindex $gate 0] reaches no output"
  }
}

# The rest of each output's cone goes into the cone cluster nearest its
# gates' mean point, and what that cluster lacks into the next nearest,
# so that mostly the cone's inputs and output leave the cluster.
proc cluster_of {inst} {
  lindex [split [$inst getName] _] 1
}

set cones {}
dict for {output d} $output_pins {
  set members {}
  set stack [list [dict get $gate_of_net $output]]
  while {[llength $stack]} {
    set stack [lassign $stack name]
    if {$name in $members} continue
    lappend members $name
    foreach net [dict get $gate_inputs $name] {
      if {[dict exists $gate_of_net $net]} {
        lappend stack [dict get $gate_of_net $net]
      }
    }
  }
  dict set cones $output $members
}

set cell_of {}
foreach gate $patch_gates {
  dict set cell_of [lindex $gate 0] [lindex $gate 1]
}

set assignment {}
proc take_spare {name cluster} {
  global free assignment cell_of gate_point
  set cell [dict get $cell_of $name]
  if {![dict exists $free $cell] || ![llength [dict get $free $cell]]} {
    fail "no free spare of $cell for $name"
  }
  lassign [dict get $gate_point $name] target_x target_y
  set best {}
  set best_distance {}
  foreach inst [dict get $free $cell] {
    if {$cluster ne {} && [cluster_of $inst] ne $cluster} continue
    lassign [centre $inst] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set free $cell [lsearch -all -inline -not -exact [dict get $free $cell] $best]
  dict set assignment $name $best
}

# The gates between an old D input and its register (the OR of the new
# term) go first, each to the free spare nearest the mean of the register
# and the old D input's driver, because that path had only the base's
# slack. The small clusters exist for this.
set joins {}
dict for {port instance} $patched_registers {
  set stack [dict get $net_loads $port]
  while {[llength $stack]} {
    set stack [lassign $stack name]
    if {$name in $joins} continue
    lappend joins $name
    set output [dict get $gate_output $name]
    if {[dict exists $net_loads $output]} {
      lappend stack {*}[dict get $net_loads $output]
    }
  }
  set target [centre_of [list [dict get $held $port] [dict get $held ${port}_patched]]]
  foreach name $joins {
    if {![dict exists $assignment $name]} {
      dict set gate_point $name $target
      take_spare $name {}
    }
  }
}
puts "eco1: [llength $joins] gates join the new terms to the old D inputs"

# The gates that read the registers go next, each to the spare nearest
# its own point beside the registers that it reads, so that the long wire
# to the cone's cluster is driven by a spare gate and the register's own
# net, on the base's paths, gains only a short branch.
set readers 0
dict for {port pin} $port_pins {
  if {![dict exists $net_loads $port]} continue
  foreach name [dict get $net_loads $port] {
    if {[dict exists $assignment $name]} continue
    set inputs [dict get $gate_inputs $name]
    if {[llength [lmap net $inputs {expr {[dict exists $gate_of_net $net] ? $net : [continue]}}]]} continue
    dict set gate_point $name [centre_of [lmap net $inputs {net_point $net}]]
    take_spare $name {}
    incr readers
  }
}
puts "eco1: $readers gates that read only registers placed beside them"

dict for {output members} $cones {
  set open {}
  foreach name $members {
    if {![dict exists $assignment $name]} {
      lappend open $name
    }
  }
  set members $open
  # The cone's mean point is that of the spares already taken by its
  # joins and its readers, which its inner gates connect.
  set points {}
  foreach name [dict get $cones $output] {
    if {[dict exists $assignment $name]} {
      lappend points [centre [dict get $assignment $name]]
    }
  }
  if {![llength $points]} {
    foreach name $members {
      lappend points [dict get $gate_point $name]
    }
  }
  lassign [centre_of $points] middle_x middle_y

  # Cone clusters by distance from the cone's mean point
  set clusters {}
  dict for {cell insts} $free {
    foreach inst $insts {
      set cluster [cluster_of $inst]
      if {![string match c* $cluster]} continue
      lassign [centre $inst] x y
      dict set clusters $cluster [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    }
  }
  set ranked [lmap pair [lsort -integer -index 1 [lmap {cluster distance} $clusters {list $cluster $distance}]] {
    lindex $pair 0
  }]
  set used_clusters {}
  foreach item [lsort -integer -index 0 [lmap name $members {list [dict get $depth $name] $name}]] {
    set name [lindex $item 1]
    set cell [dict get $cell_of $name]
    set home {}
    foreach cluster $ranked {
      foreach inst [expr {[dict exists $free $cell] ? [dict get $free $cell] : {}}] {
        if {[cluster_of $inst] eq $cluster} {
          set home $cluster
          break
        }
      }
      if {$home ne {}} break
    }
    take_spare $name $home
    if {$home ni $used_clusters} {
      lappend used_clusters $home
    }
  }
  puts "eco1: cone of $output, [llength $members] gates, in clusters [join $used_clusters {, }]"
}

# Each pin that reads a register takes, from that register's tree, the
# copy of its own polarity that costs least at its spare.
proc copy_cost {copy inst} {
  lassign [centre $inst] target_x target_y
  copy_cost_at $copy $target_x $target_y
}

set reader_nets {}
set copies_taken 0
foreach gate $patch_gates {
  lassign $gate name cell pins
  set inst [dict get $assignment $name]
  foreach {pin net} $pins {
    if {![dict exists $port_pins $net]} continue
    set register_pin [iterm_of {*}[dict get $port_pins $net]]
    set register_net [$register_pin getNet]
    set ::register_arrival [get_property [get_pins [[$register_pin getInst] getName]/QN] arrival_max_rise]
    set best {}
    set best_cost {}
    foreach copy [buffer_copies $register_net] {
      set cost [copy_cost $copy $inst]
      if {$best_cost eq {} || $cost < $best_cost} {
        set best $copy
        set best_cost $cost
      }
    }
    dict set reader_nets $name/$pin $best
    if {$best ne $register_net} {
      incr copies_taken
    }
  }
}
puts "eco1: [dict size $reader_nets] register reads, $copies_taken of them from a copy in the register's tree"

# ----------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------

# Each net's pins before the edit, so that the wires of every net that
# changed are taken up and routed again.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set before [net_pins]

# The clock tree's wires are fixed while the ECO routes, so that neither
# the global route's pass round congestion nor the detailed route's repair
# takes them up (runs E14 to E20 lost the latency bound that way), and get
# back their own wire type once the routes end.
set fixed_clocks {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    lappend fixed_clocks [list $net [$net getWireType]]
    $net setWireType FIXED
  }
}
puts "eco1: [llength $fixed_clocks] clock nets fixed for the routes"

# The clock tree's wires as the base has them, for the blocks of the
# detailed route below: {net layer via x1 y1 x2 y2} for each shape
set base_clock_shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  set itr [odb::dbWireShapeItr]
  $itr begin [$net getWire]
  set shape [odb::dbShape]
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getBlockVia]
      }
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        lappend base_clock_shapes [list [$net getName] [$layer getName] 1 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    } else {
      lappend base_clock_shapes [list [$net getName] [[$shape getTechLayer] getName] 0 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}

# The incremental window opens ahead of every edit, so that the router
# records each net that the edits touch.
global_route -start_incremental

# Spares are dont_touch in the base, which also bars a change of their
# connections; the hold is lifted for the edit and set again after it.
set new_nets {}
proc patch_net {net} {
  global port_nets new_nets block
  if {[dict exists $port_nets $net]} {
    return [dict get $port_nets $net]
  }
  if {![dict exists $new_nets $net]} {
    set name eco1_[string trim $net _]
    dict set new_nets $net [odb::dbNet_create $block $name]
  }
  return [dict get $new_nets $net]
}

foreach {pin d} $output_pins {
  $d disconnect
}
foreach gate $patch_gates {
  lassign $gate name cell pins
  set inst [dict get $assignment $name]
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
      $tie setDoNotTouch 0
      $iterm disconnect
    }
    if {[dict exists $output_pins $net]} {
      set target [patch_net $net]
      $iterm connect $target
      [dict get $output_pins $net] connect $target
    } elseif {[dict exists $reader_nets $name/$pin]} {
      $iterm connect [dict get $reader_nets $name/$pin]
    } else {
      $iterm connect [patch_net $net]
    }
  }
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------
# Isolated reads and long nets
# ----------------------------------------------------------------------

# A branch to the patch loads the copy that it reads, and so every base
# path through the copy's driver: about 11 ps a fF at SS on an x1 cell or
# a register and 5 ps on others, at 0.17 fF a um of wire and 0.6 fF a pin
# (run E6: 58 um from an x1 register's output slowed its path by 112 ps).
# Where the patch's readers of one copy would take more than the copy's
# slack less read_margin, a pair of spare inverters nearest the copy's
# driver reads it instead, and the pair drives those readers. (A second
# inverter at the midpoint towards the readers, so that each drives half
# of the wire, left the changed paths at -254 ps at global route.)
set read_margin    35.0
set wire_ff_per_um 0.173
set pin_ff         0.6

proc free_nearest {cell x y} {
  global free
  set best {}
  set best_distance {}
  foreach inst [expr {[dict exists $free $cell] ? [dict get $free $cell] : {}}] {
    lassign [centre $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    fail "no free spare of $cell left"
  }
  dict set free $cell [lsearch -all -inline -not -exact [dict get $free $cell] $best]
  return $best
}

# Half the perimeter of the box around a driver and some pins, in um
proc span_um {driver iterms} {
  lassign [centre [$driver getInst]] x0 y0
  set x1 $x0
  set y1 $y0
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] x y
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
  }
  microns [expr {$x1 - $x0 + $y1 - $y0}]
}

# A spare taken for a new role loses its ties and its hold for the edit.
proc free_pins {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
      $tie setDoNotTouch 0
      $iterm disconnect
    }
  }
}

proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set hold [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $hold
}

proc pin_of {inst type} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {$type eq "output" && [$iterm isOutputSignal]} { return $iterm }
    if {$type eq "input" && [$iterm isInputSignal]} { return $iterm }
  }
  fail "[$inst getName] has no $type pin"
}

set spare_insts {}
dict for {name inst} $assignment {
  dict set spare_insts [$inst getName] 1
}

set isolated {}
set count 0
foreach copy [lsort -unique [dict values $reader_nets]] {
  set readers {}
  foreach iterm [$copy getITerms] {
    if {[dict exists $spare_insts [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
      lappend readers $iterm
    }
  }
  set driver [$copy getFirstOutput]
  lassign [dict get $penalties [$copy getName]] slack lateness per_ff
  set ps_per_ff [expr {$per_ff > 3.0 ? 11.0 : 5.0}]
  set added [expr {$ps_per_ff * ($pin_ff * [llength $readers] + \
    $wire_ff_per_um * [span_um $driver $readers])}]
  if {$added <= $slack - $read_margin} continue

  lassign [centre [$driver getInst]] x y
  set first  [free_nearest INVx1_ASAP7_75t_L $x $y]
  set second [free_nearest INVx1_ASAP7_75t_L {*}[centre $first]]
  foreach inst [list $first $second] {
    free_pins $inst
    dict set spare_insts [$inst getName] 1
  }
  incr count
  set middle [odb::dbNet_create $block eco1_read${count}_n]
  set output [odb::dbNet_create $block eco1_read${count}]
  [pin_of $first input] connect $copy
  [pin_of $first output] connect $middle
  [pin_of $second input] connect $middle
  [pin_of $second output] connect $output
  foreach iterm $readers {
    move_pin $iterm $output
  }
  foreach inst [list $first $second] {
    $inst setDoNotTouch 1
  }
  dict set new_nets read${count}_n $middle
  dict set new_nets read${count} $output
  lappend isolated [list [$copy getName] [format %.1f $slack] [format %.1f $added] \
    [$first getName] [$second getName] [llength $readers]]
}
puts "eco1: [llength $isolated] copies read through a pair of spare inverters"

foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

set touched {}
dict for {name terms} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend touched $name
}
puts "eco1: [llength $touched] nets to route, [dict size $new_nets] of them new"
global_route -end_incremental -guide_file $stage_dir/1_eco.guide -verbose

# A new net whose loads see more than slew_target at SS on its global
# route gets a spare BUFx4 nearest its driver, so that an x1 gate does not
# drive the whole wire (slew limit 320 ps; run E6: 355 ps on a 134 um
# net). The target leaves room for the detours of the detailed route and
# for the 20 to 25 ps by which the flow's extraction reads slew above
# sign-off's. Lower targets (220 and 230 ps) took buffers far from later
# drivers once the 24 near the header registers were used, and left the
# changed paths short at global route (run E11).
set slew_target 250.0
estimate_parasitics -global_routing
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
set slow_nets {}
dict for {key net} $new_nets {
  set slew [worst_load_slew $net]
  if {$slew > $slew_target} {
    lappend slow_nets [list $key $net $slew]
  }
}
set buffered {}
set unbuffered {}
if {[llength $slow_nets]} {
  global_route -start_incremental
  foreach item $slow_nets {
    lassign $item key net slew
    set driver [$net getFirstOutput]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![dict exists $free BUFx4_ASAP7_75t_L] || ![llength [dict get $free BUFx4_ASAP7_75t_L]]} {
      puts "eco1: no spare BUFx4 left for [$net getName]"
      lappend unbuffered [list [$net getName] [format %.0f $slew]]
      continue
    }
    set buffer [free_nearest BUFx4_ASAP7_75t_L {*}[centre [$driver getInst]]]
    free_pins $buffer
    dict set spare_insts [$buffer getName] 1
    set far [odb::dbNet_create $block [$net getName]_far]
    [pin_of $buffer input] connect $net
    [pin_of $buffer output] connect $far
    foreach iterm $loads {
      move_pin $iterm $far
    }
    $buffer setDoNotTouch 1
    dict set new_nets ${key}_far $far
    lappend buffered [list [$net getName] [format %.0f $slew] [$buffer getName]]
  }
  foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  global_route -end_incremental -guide_file $stage_dir/1_eco.guide -verbose
  estimate_parasitics -global_routing
}
puts "eco1: [llength $buffered] new nets over $slew_target ps of slew at global route buffered by a spare"
set touched [lmap {name terms} [net_pins] {
  expr {[dict exists $before $name] && [dict get $before $name] eq $terms ? [continue] : $name}
}]
set worst_new 0.0
dict for {key net} $new_nets {
  set worst_new [expr {max($worst_new, [worst_load_slew $net])}]
}
puts [format "eco1: global route, worst slew on a new net at SS %.1f ps" $worst_new]
save_stage 1_eco

# Slack at global route, to judge the patch before the detailed route
foreach endpoint [dict values $patched_registers] {
  set path [find_timing_paths -to [get_pins $endpoint/D] -path_delay max -corner slow]
  puts [format "eco1: global route, setup at SS %8.1f ps to %s" [get_property $path slack] $endpoint]
}
set path [find_timing_paths -path_delay max -corner slow]
puts [format "eco1: global route, worst setup at SS %8.1f ps to %s" [get_property $path slack] \
  [get_full_name [get_property $path endpoint]]]

# ----------------------------------------------------------------------
# Clock neighbours
# ----------------------------------------------------------------------

# The partition's views carry its clock tree's latency, to which the tops
# were balanced, and the plan bounds its change (section 12.3). A wire
# that the detailed route lays beside a clock wire adds coupling to the
# tree: in run E12 new and moved nets lay on the tracks next to a stage-4
# root for some 30 um, which gained 2.9 fF and moved the latency by
# 2.36 ps at SS. For the detailed route, every free stretch of the tracks
# within neighbour_tracks of a wire of the tree's upper nets (all but the
# leaves) on M4 and M5 is blocked; wires that the base has there stay,
# and the tracks beside each line end stay clear. The blocks are taken
# out once the route ends, so that the database keeps the base's
# blockages (run E21: latency within 0.22 ps).
set neighbour_layers  {M4 M5}
set neighbour_tracks  2
set neighbour_end_um  0.1
set neighbour_min_um  0.1

proc track_grid {layer} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [$grid getGridPatternY 0]
  }
  return [$grid getGridPatternX 0]
}

# Occupied stretches of each track, as a dict of "layer track" to
# {low high} pairs along the track; a shape takes every track whose wire
# would come nearer to it than the layer's spacing.
set occupied {}
proc occupy {layer x1 y1 x2 y2} {
  global occupied grids neighbour_end_um
  set name [$layer getName]
  lassign [dict get $grids $name] origin count step
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set end [expr {int($neighbour_end_um * [[ord::get_db_block] getDefUnits])}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [list $y1 $y2 $x1 $x2] across_low across_high along_low along_high
  } else {
    lassign [list $x1 $x2 $y1 $y2] across_low across_high along_low along_high
  }
  set first [expr {int(ceil(double($across_low - $reach - $origin) / $step))}]
  set last  [expr {int(floor(double($across_high + $reach - $origin) / $step))}]
  for {set track $first} {$track <= $last} {incr track} {
    set centre [expr {$origin + $track * $step}]
    if {$centre <= $across_low - $reach || $centre >= $across_high + $reach} continue
    dict lappend occupied "$name $track" [list [expr {$along_low - $end}] [expr {$along_high + $end}]]
  }
  # A line end keeps the tracks beside it clear (the layers' end-of-line
  # keep-out), so that no block stands beside the end of a wire.
  foreach track [list [expr {$first - 1}] [expr {$last + 1}]] {
    foreach tip [list $along_low $along_high] {
      dict lappend occupied "$name $track" [list [expr {$tip - $end}] [expr {$tip + $end}]]
    }
  }
}

set grids {}
foreach name $neighbour_layers {
  dict set grids $name [track_grid [$tech findLayer $name]]
}
proc via_layers {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getBlockVia]
  }
  return [list [$via getBottomLayer] [$via getTopLayer]]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layers [expr {[$box isVia] ? [via_layers $box] : [list [$box getTechLayer]]}]
        foreach layer $layers {
          if {[$layer getName] in $neighbour_layers} {
            occupy $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  set shape [odb::dbShape]
  while {[$itr next $shape]} {
    set layers [expr {[$shape isVia] ? [via_layers $shape] : [list [$shape getTechLayer]]}]
    foreach layer $layers {
      if {[$layer getName] in $neighbour_layers} {
        occupy $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}
# The base's clock wires stay free for their nets, should the router
# take them up.
foreach item $base_clock_shapes {
  lassign $item net_name name via x1 y1 x2 y2
  if {$name in $neighbour_layers} {
    occupy [$tech findLayer $name] $x1 $y1 $x2 $y2
  }
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Free stretches of the tracks beside each upper clock wire
proc free_pieces {key low high} {
  global occupied
  set pieces [list [list $low $high]]
  if {![dict exists $occupied $key]} {
    return $pieces
  }
  foreach taken [dict get $occupied $key] {
    lassign $taken taken_low taken_high
    set next {}
    foreach piece $pieces {
      lassign $piece piece_low piece_high
      if {$taken_high <= $piece_low || $taken_low >= $piece_high} {
        lappend next $piece
        continue
      }
      if {$taken_low > $piece_low} {
        lappend next [list $piece_low $taken_low]
      }
      if {$taken_high < $piece_high} {
        lappend next [list $taken_high $piece_high]
      }
    }
    set pieces $next
  }
  return $pieces
}

set dbu [$block getDefUnits]
set die [$block getDieArea]
set neighbour_blocks {}
set blocked 0
foreach item $base_clock_shapes {
  lassign $item net_name name via x1 y1 x2 y2
  if {$via || [string match clknet_leaf_* $net_name] || $name ni $neighbour_layers} continue
  set layer [$tech findLayer $name]
  lassign [dict get $grids $name] origin count step
  set half [expr {[$layer getWidth] / 2}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    if {$x2 - $x1 < $y2 - $y1} continue
    set centre [expr {($y1 + $y2) / 2}]
    set low [expr {max([$die xMin], $x1 - $half)}]
    set high [expr {min([$die xMax], $x2 + $half)}]
  } else {
    if {$y2 - $y1 < $x2 - $x1} continue
    set centre [expr {($x1 + $x2) / 2}]
    set low [expr {max([$die yMin], $y1 - $half)}]
    set high [expr {min([$die yMax], $y2 + $half)}]
  }
  set track [expr {int(round(double($centre - $origin) / $step))}]
  for {set offset -$neighbour_tracks} {$offset <= $neighbour_tracks} {incr offset} {
    if {$offset == 0} continue
    set beside [expr {$track + $offset}]
    set across [expr {$origin + $beside * $step}]
    foreach piece [free_pieces "$name $beside" $low $high] {
      lassign $piece piece_low piece_high
      if {$piece_high - $piece_low < $neighbour_min_um * $dbu} continue
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set rect [list $piece_low [expr {$across - $half}] $piece_high [expr {$across + $half}]]
      } else {
        set rect [list [expr {$across - $half}] $piece_low [expr {$across + $half}] $piece_high]
      }
      lassign $rect x1 y1 x2 y2
      set inside 0
      foreach box $macro_boxes {
        lassign $box mx1 my1 mx2 my2
        if {$x1 < $mx2 && $x2 > $mx1 && $y1 < $my2 && $y2 > $my1} {
          set inside 1
          break
        }
      }
      if {$inside} continue
      lappend neighbour_blocks [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
      # A stretch once blocked is taken, also for the next clock wire.
      dict lappend occupied "$name $beside" [list $piece_low $piece_high]
      incr blocked [expr {$piece_high - $piece_low}]
    }
  }
}
puts [format "eco1: clock neighbours, %d stretches blocked beside the upper clock wires, %.1f um" \
  [llength $neighbour_blocks] [expr {double($blocked) / $dbu}]]
set neighbour_figures [format "%d stretches, %.1f um" [llength $neighbour_blocks] [expr {double($blocked) / $dbu}]]

detailed_route \
  -output_drc           $stage_dir/1_eco_drc.rpt \
  -bottom_routing_layer $bottom \
  -top_routing_layer    $top \
  -verbose              1

foreach obstruction $neighbour_blocks {
  odb::dbObstruction_destroy $obstruction
}

foreach item $fixed_clocks {
  lassign $item net type
  $net setWireType $type
}

# The routed patch takes the place of the base's filled database, so
# that the base's final and view stages run on it unchanged.
save_stage 5_4_fill

# ----------------------------------------------------------------------
# Patch report
# ----------------------------------------------------------------------

set channel [open $stage_dir/1_eco_patch.rpt w]
puts $channel "Gates by type"
set types {}
foreach gate $patch_gates {
  dict incr types [lindex $gate 1]
}
dict for {cell count} $types {
  puts $channel [format "  %-24s %4d" $cell $count]
}
puts $channel [format "  %-24s %4d" total [llength $patch_gates]]

puts $channel "\nSpares used and left by cluster"
set used {}
foreach name [dict keys $spare_insts] {
  dict incr used [lindex [split $name _] 1]
}
set left {}
dict for {cell insts} $free {
  foreach inst $insts {
    dict incr left [lindex [split [$inst getName] _] 1]
  }
}
puts $channel [format "  %-8s %6s %6s" cluster used left]
foreach cluster [lsort -dictionary -unique [concat [dict keys $used] [dict keys $left]]] {
  set count_used [expr {[dict exists $used $cluster] ? [dict get $used $cluster] : 0}]
  set count_left [expr {[dict exists $left $cluster] ? [dict get $left $cluster] : 0}]
  puts $channel [format "  %-8s %6d %6d" $cluster $count_used $count_left]
}

puts $channel "\nReads through a pair of spare inverters"
puts $channel [format "  %-24s %8s %8s %-24s %-24s %s" copy slack added first second readers]
foreach item $isolated {
  puts $channel [format "  %-24s %8s %8s %-24s %-24s %s" {*}$item]
}
puts $channel "\nNew nets buffered by a spare (slew at SS on the global route)"
foreach item $buffered {
  puts $channel [format "  %-24s %8s ps  %s" {*}$item]
}
puts $channel "\nNew nets over the slew target left without a buffer"
foreach item $unbuffered {
  puts $channel [format "  %-24s %8s ps" {*}$item]
}

puts $channel "\nGate placement"
puts $channel [format "  %-8s %-28s %-22s" gate spare type]
foreach gate $patch_gates {
  lassign $gate name cell
  puts $channel [format "  %-8s %-28s %-22s" $name [[dict get $assignment $name] getName] $cell]
}

# Routed length of each new net
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  return [$wire getLength]
}
set longest {}
set longest_length -1
dict for {patch net} $new_nets {
  set length [wire_length $net]
  if {$length > $longest_length} {
    set longest [$net getName]
    set longest_length $length
  }
}
puts $channel "\nNets"
puts $channel "  rerouted                [llength $touched]"
puts $channel "  new                     [dict size $new_nets]"
puts $channel "  longest new wire        $longest, [format %.1f [microns $longest_length]] um"
puts $channel "  freed and tied off      none: the patch only adds terms"
puts $channel "  clock wires fixed       [llength $fixed_clocks] nets"
puts $channel "  blocked beside them     $neighbour_figures, within $neighbour_tracks tracks on [join $neighbour_layers { and }]"
close $channel
puts "eco1: [llength $patch_gates] gates on spares, longest new wire [format %.1f [microns $longest_length]] um"
