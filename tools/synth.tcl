# ----------------------------------------------------------------------
# synth.tcl: gatesyn synthesis of one level at the slow corner
# ----------------------------------------------------------------------

# The make include passes every input through the environment.
set level    $::env(LEVEL)
set out      $::env(STAGE_DIR)
set platform $::env(PLATFORM_DIR)
set nldm     $platform/lib/NLDM

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# RVT first, since the first library names the units and is preferred.
# LVT and SLVT follow, and the memory comes last.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_${stamp}.lib.gz
  }
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x128.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef

# The layout's barred cells (among them every flop or latch without a
# scan twin), and the scan flops, which are swapped in after the floorplan.
source flow/$level/settings.tcl
set_dont_use [concat $dont_use_cells SDF*]

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set top $::env(TOP)
foreach module $::env(BLACKBOXES) {
  read_rtl -blackbox $module
}
set defines {}
foreach define $::env(RTL_DEFINES) {
  lappend defines -define $define
}
read_rtl -top $top {*}$defines {*}$::env(RTL_FILES)
link_design

read_sdc -read_dir /opt/signoff $::env(SDC)

# ----------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------

synthesize -stages $out/1_synth_stages

write_netlist $out/1_synth.v
report_cell_usage > $out/1_synth_cells.rpt
report_design_area > $out/1_synth_area.rpt
report_checks -group_path_count 20 -format end > $out/1_synth_paths.rpt
report_checks -path_count 5 > $out/1_synth_worst.rpt
report_results > $out/1_synth_results.rpt
