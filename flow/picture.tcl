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

# An area in um crops the picture
set area {}
if {[info exists ::env(PICTURE_AREA)] && [llength $::env(PICTURE_AREA)]} {
  set area [list -area $::env(PICTURE_AREA)]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$area $::env(PICTURE_PNG)
