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
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
