# ----------------------------------------------------------------------
# patch_synth.tcl: gatesyn mapping of an ECO patch onto spare types
# ----------------------------------------------------------------------

# Only the spare cell types are free, so every gate of the patch has a
# spare of its type in the base layout.
set platform $::env(PLATFORM_DIR)
set nldm     $platform/lib/NLDM

set_thread_count $::env(THREADS)

foreach group {AO INVBUF OA SIMPLE} {
  set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
  read_liberty $nldm/asap7sc7p5t_${group}_LVT_SS_nldm_${stamp}.lib.gz
}
read_liberty $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

set_dont_use *
unset_dont_use $::env(SPARE_TYPES)

read_rtl -top $::env(PATCH_TOP) $::env(PATCH_RTL)
link_design

synthesize -period $::env(PATCH_PERIOD)
write_netlist $::env(PATCH_NETLIST)
report_cell_usage > $::env(PATCH_NETLIST).cells
