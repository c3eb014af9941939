# ----------------------------------------------------------------------
# estimate_spef.tcl: placement parasitics of a level as SPEF
# ----------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set nldm     $platform/lib/NLDM
set_thread_count $::env(THREADS)

# Wire values come from the platform's layer RC alone, which has no
# corner, so one file serves the slow and the fast corner.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_${stamp}.lib.gz
  }
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x128.lib
foreach view $::env(PARTITION_VIEWS) {
  read_liberty $view
}

read_db $::env(DATABASE)
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
