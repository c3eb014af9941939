# ----------------------------------------------------------------------
# spares.tcl: spare-cell clusters for later metal-only changes
# ----------------------------------------------------------------------

# Cluster centres cover the placeable core: a grid of candidate points
# outside the macros, taken farthest first until every point lies within
# spare_radius (Manhattan) of a centre. Each cluster holds spare_cluster
# gates and spare_flops flops beside one tie cell that holds every input
# low. Gates and ties are dont_touch; flops are clocked and stay free, so
# that the clock tree builder takes them as sinks.
proc spare_centres {spare_radius} {
  global spare_step spare_halo
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set step  [dbu $spare_step]
  set halo  [dbu $spare_halo]

  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }

  set points {}
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
      set free 1
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend points [list $x $y]
      }
    }
  }
  if {![llength $points]} {
    error "spares: no free point in the core"
  }

  # First centre nearest the middle of the free points
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  set middle_x [expr {$sum_x / [llength $points]}]
  set middle_y [expr {$sum_y / [llength $points]}]
  set best {}
  set best_distance {}
  foreach point $points {
    lassign $point x y
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }

  set centres [list $best]
  set nearest {}
  foreach point $points {
    lassign $point x y
    lassign $best cx cy
    lappend nearest [expr {abs($x - $cx) + abs($y - $cy)}]
  }
  set radius [dbu $spare_radius]
  while 1 {
    set far_index -1
    set far_distance -1
    set index 0
    foreach distance $nearest {
      if {$distance > $far_distance} {
        set far_distance $distance
        set far_index $index
      }
      incr index
    }
    if {$far_distance <= $radius} break
    set centre [lindex $points $far_index]
    lappend centres $centre
    lassign $centre cx cy
    set updated {}
    foreach point $points distance $nearest {
      lassign $point x y
      set new [expr {abs($x - $cx) + abs($y - $cy)}]
      lappend updated [expr {min($distance, $new)}]
    }
    set nearest $updated
  }
  puts "spares: [llength $centres] centres, every free point within [format %.1f [microns $far_distance]] um of one"
  return $centres
}

proc insert_spares {tier spare_radius spare_cluster spare_flops} {
  global spare_tie spare_clock
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set clock [$block findNet $spare_clock]
  if {$clock eq "NULL"} {
    error "spares: no clock net $spare_clock"
  }

  set report [open $::stage_dir/3_place_spares.rpt a]
  set cluster 0
  set total 0
  foreach centre [spare_centres $spare_radius] {
    lassign $centre x y

    set tie_master [$db findMaster $spare_tie]
    set tie [odb::dbInst_create $block $tie_master spare_$tier${cluster}_tie]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set low [odb::dbNet_create $block spare_$tier${cluster}_low]
    foreach mterm [$tie_master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
        [$tie findITerm [$mterm getName]] connect $low
      }
    }

    set held [list $tie]
    set count 1
    foreach {name number} [concat $spare_cluster $spare_flops] {
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        error "spares: no cell $name"
      }
      set short [lindex [split $name _] 0]
      for {set copy 0} {$copy < $number} {incr copy} {
        set inst [odb::dbInst_create $block $master spare_$tier${cluster}_${short}_$copy]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set flop [$master isSequential]
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
          set iterm [$inst findITerm [$mterm getName]]
          if {$flop && [$mterm getName] eq "CLK"} {
            $iterm connect $clock
          } else {
            $iterm connect $low
          }
        }
        if {!$flop} {
          lappend held $inst
        }
        incr count
      }
    }
    foreach inst $held {
      $inst setDoNotTouch 1
    }
    $low setDoNotTouch 1
    puts $report [format "%-8s %10s %10s  %d" $tier$cluster [format %.1f [microns $x]] [format %.1f [microns $y]] $count]
    incr total $count
    incr cluster
  }
  close $report
  global_connect
  puts "spares: $total cells in $cluster clusters of tier $tier"
}
