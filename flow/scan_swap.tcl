# ----------------------------------------------------------------------
# scan_swap.tcl: plain flops to scan flops of the same drive and Vt
# ----------------------------------------------------------------------

source flow/common.tcl
load_stage 2_2_power_grid

set block [ord::get_db_block]
set db    [ord::get_db]

# The scan input stays open here. The chains are stitched by location
# after the first global placement. A flop keeps its floorplan group.
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name   [$inst getName]
  set group  [$inst getGroup]
  set nets   {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
global_connect

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan swap: $swapped flops swapped, $plain plain flops or latches left"
if {$plain > 0} {
  error "scan swap: $plain flops or latches have no scan twin"
}

save_stage 2_3_scan_swap
