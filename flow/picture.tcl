# ----------------------------------------------------------------------
# picture.tcl: PNG of a level from its DEF
# ----------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach abstract $::env(PICTURE_LEFS) {
  read_lef $abstract
}
read_def $::env(PICTURE_DEF)

# The supply wires would hide the cells; this session saves nothing else.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
# Marked cells: pairs of an instance pattern and a layer, on which each
# matching cell gets a routing obstruction 1 um wider than itself, drawn
# in that layer's colour
set marks {}
if {[info exists ::env(PICTURE_MARKS)]} {
  set marks $::env(PICTURE_MARKS)
}
if {[info exists ::env(PICTURE_MARK_FILE)]} {
  set channel [open $::env(PICTURE_MARK_FILE)]
  lappend marks {*}[read $channel]
  close $channel
}
if {[llength $marks]} {
  set block [ord::get_db_block]
  set grow [expr {[$block getDbUnitsPerMicron]}]
  foreach {pattern layer_name} $marks {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} continue
      set box [$inst getBBox]
      odb::dbObstruction_create $block $layer [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
    }
  }
}

# Highlighted nets, in yellow: the net of each port that matches a
# pattern of PICTURE_PORTS, and the nets that drive it through buffers
# and inverters
proc buffer_input {inst} {
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  if {[llength $inputs] == 1 && $outputs == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

set block [ord::get_db_block]
set highlights {}
if {[info exists ::env(PICTURE_PORTS)] && [llength $::env(PICTURE_PORTS)]} {
  set highlight_nets {}
  foreach pattern $::env(PICTURE_PORTS) {
    set found 0
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      incr found
      set net [$bterm getNet]
      while {$net ne "NULL" && ![dict exists $highlight_nets [$net getName]]} {
        dict set highlight_nets [$net getName] 1
        set driver_input ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver_input [buffer_input [$iterm getInst]]
          }
        }
        set net [expr {$driver_input eq "" ? "NULL" : [$driver_input getNet]}]
      }
    }
    if {$found == 0} {
      error "picture: no port matches $pattern"
    }
  }
  foreach name [dict keys $highlight_nets] {
    lappend highlights [list net $name 1]
  }
}

# Highlighted cells, in red: one instance name a line
if {[info exists ::env(PICTURE_CELL_FILE)] && $::env(PICTURE_CELL_FILE) ne ""} {
  set channel [open $::env(PICTURE_CELL_FILE)]
  set names [read $channel]
  close $channel
  if {[llength $names] == 0} {
    error "picture: no cell in $::env(PICTURE_CELL_FILE)"
  }
  foreach name $names {
    if {[$block findInst $name] eq "NULL"} {
      error "picture: no instance $name"
    }
    lappend highlights [list inst $name 4]
  }
}

# Display controls turned off, such as Nets/Power
set options {}
if {[info exists ::env(PICTURE_HIDE)]} {
  foreach control $::env(PICTURE_HIDE) {
    lappend options -display_option [list $control false]
  }
}

# An area in um crops the picture
if {[info exists ::env(PICTURE_AREA)] && [llength $::env(PICTURE_AREA)]} {
  lappend options -area $::env(PICTURE_AREA)
}

# Highlights are drawn only by the layout viewer, so a picture with any
# is saved from a hidden viewer, which needs QT_QPA_PLATFORM=offscreen
# on a machine without a display. save_image only warns when it cannot
# write the file, so the file is removed first and looked for after.
file delete $::env(PICTURE_PNG)
if {[llength $highlights]} {
  gui::show {
    foreach highlight $highlights {
      lassign $highlight kind name group
      gui::highlight_$kind $name $group
    }
    save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
  } false
} else {
  save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
}
if {![file exists $::env(PICTURE_PNG)]} {
  error "picture: $::env(PICTURE_PNG) was not written"
}
