# ----------------------------------------------------------------------
# scan_stitch.tcl: scan chains by location, one set a clock domain
# ----------------------------------------------------------------------

source flow/common.tcl
load_stage 3_1_global_place

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_buffer [$db findMaster $scan_port_buffer]

# ----------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------

# Walks back from a clock pin through clock gates, buffers and inverters
# to the clock port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} continue
      if {[[$input getMTerm] getName] eq "CLK" || $next eq ""} { set next $input }
    }
    if {$next eq ""} { return "" }
    set net [$next getNet]
  }
  return ""
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $scan_domains $port]} {
    error "scan stitch: [$inst getName] is clocked from '$port', which has no chains"
  }
  dict lappend flops $port $inst
}

# ----------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------

# Along y: horizontal bands, west to east in even bands and back in odd
# ones, cut into equal runs, one for each chain. Along x: the flops are
# first parted into equal horizontal slices, one for each chain, and each
# slice runs in columns from east to west, so that chains which start at
# the partitions end near the west edge's scan outputs.
proc band_key {inst} {
  lassign [$inst getLocation] x y
  if {$::scan_band_axis eq "x"} {
    set right [[[ord::get_db_block] getDieArea] xMax]
    set band [expr {int(($right - $x) / [dbu $::scan_band_height])}]
    return [list $band [expr {$band % 2 ? -$y : $y}]]
  }
  set band [expr {int($y / [dbu $::scan_band_height])}]
  return [list $band [expr {$band % 2 ? -$x : $x}]]
}

proc compare_places {a b} {
  lassign [band_key $a] band_a along_a
  lassign [band_key $b] band_b along_b
  if {$band_a != $band_b} { return [expr {$band_a - $band_b}] }
  return [expr {$along_a < $along_b ? -1 : ($along_a > $along_b)}]
}

proc compare_heights {a b} {
  expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}

proc chain_runs {flops count} {
  set total [llength $flops]
  if {$::scan_band_axis eq "x"} {
    set flops [lsort -command compare_heights $flops]
  } else {
    set flops [lsort -command compare_places $flops]
  }
  set runs {}
  for {set index 0} {$index < $count} {incr index} {
    set run [lrange $flops [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    lappend runs [lsort -command compare_places $run]
  }
  return $runs
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# Removes buffers and tie cells that drive nothing any more.
proc sweep {net} {
  set block [ord::get_db_block]
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]]} continue
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads} continue
    foreach inst $drivers {
      if {![regexp {^(BUF|TIE|INV)} [[$inst getMaster] getName]]} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend pending [$input getNet] }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

# A port's buffer starts beside its pin, just inside the core.
proc port_buffer {name port} {
  set block [ord::get_db_block]
  set pin   [$port getBBox]
  set core  [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [dbu 2.0])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [dbu 2.0])}]
  set inst [odb::dbInst_create $block $::chain_buffer $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set partitions {}
if {[info exists partition_pattern]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $partition_pattern [$inst getName]]} {
      lappend partitions $inst
    }
  }
  set partitions [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $partitions]
}

set record [open $stage_dir/3_2_scan_chains.rpt w]
dict for {port chains} $scan_domains {
  foreach chain $chains run [chain_runs [dict get $flops $port] [llength $chains]] {

    # A chain never ends on the first register of a synchronizer.
    while {[string match $scan_end_avoid [[lindex $run end] getName]]} {
      set run [linsert [lrange $run 0 end-1] 0 [lindex $run end]]
    }

    # Scan input through a buffer to the first flop
    set input_port [$block findBTerm scan_in\[$chain\]]
    set input_net  [$input_port getNet]
    if {$input_net eq "NULL"} {
      set input_net [odb::dbNet_create $block scan_in_$chain]
      $input_port connect $input_net
    }
    set head [port_buffer scan_in_buffer_$chain $input_port]
    [$head findITerm A] connect $input_net
    set previous [odb::dbNet_create $block scan_chain_${chain}_head]
    [$head findITerm Y] connect $previous

    # Through the same chain of each partition, west to east
    if {$chain in $scan_partition_chains} {
      foreach partition $partitions {
        set scan_input [$partition findITerm scan_in\[$chain\]]
        set old_net [$scan_input getNet]
        $scan_input disconnect
        if {$old_net ne "NULL"} { sweep $old_net }
        $scan_input connect $previous
        set scan_output [$partition findITerm scan_out\[$chain\]]
        set old_net [$scan_output getNet]
        $scan_output disconnect
        if {$old_net ne "NULL"} { sweep $old_net }
        set previous [odb::dbNet_create $block "[$partition getName]_scan_out_$chain"]
        $scan_output connect $previous
      }
    }

    foreach flop $run {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [output_net [$flop findITerm QN]]
    }

    # Last flop through a buffer to the scan output
    set output_port [$block findBTerm scan_out\[$chain\]]
    set old_net [$output_port getNet]
    $output_port disconnect
    if {$old_net ne "NULL"} { sweep $old_net }
    set tail [port_buffer scan_out_buffer_$chain $output_port]
    [$tail findITerm A] connect $previous
    set output_net [odb::dbNet_create $block scan_out_$chain]
    [$tail findITerm Y] connect $output_net
    $output_port connect $output_net

    # Port buffers are held, since repair took the scan inputs' buffers out
    # and left the ports bare.
    $head setDoNotTouch 1
    $tail setDoNotTouch 1

    puts $record [format "chain %d  %-8s %d partitions  %6d flops  first %s  last %s" \
      $chain $port [expr {$chain in $scan_partition_chains ? [llength $partitions] : 0}] \
      [llength $run] [[lindex $run 0] getName] [[lindex $run end] getName]]
  }
}
close $record
global_connect

save_stage 3_2_scan_stitch
