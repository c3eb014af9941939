# ----------------------------------------------------------------------
# common.tcl: libraries, settings and checkpoints of every stage
# ----------------------------------------------------------------------

set level     $::env(LEVEL)
set stage_dir $::env(STAGE_DIR)
set platform  $::env(PLATFORM_DIR)
set nldm      $platform/lib/NLDM

source flow/$level/settings.tcl
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

# Standard cells first, so that their ps and fF are the units. The flow
# works at the slow corner; a view of the partition may ask for another.
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

proc read_libraries {} {
  global nldm corner
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      read_liberty $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
    }
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty $nldm/fakeram_256x128.lib
  foreach view $::partition_views {
    read_liberty $view
  }
}

proc read_physical {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  foreach abstract $::partition_abstracts {
    read_lef $abstract
  }
}

# ----------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------

proc load_stage {name} {
  global stage_dir level platform
  read_libraries
  read_db $stage_dir/$name.odb
  read_sdc constraints/${level}_func.sdc
  source $platform/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc save_stage {name} {
  global stage_dir
  write_db $stage_dir/$name.odb
  write_def $stage_dir/$name.def
}

# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}
