# ----------------------------------------------------------------------
# kit_views.tcl: the kit's LEFs and one corner's Liberty
# ----------------------------------------------------------------------

# Reads the technology and cell LEFs of every Vt and the memory, and the
# Liberty of $corner for the stock timer.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
