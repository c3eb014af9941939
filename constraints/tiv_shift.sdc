# ----------------------------------------------------------------------
# tiv_shift.sdc: top level, scan shift mode
# ----------------------------------------------------------------------

# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memory has a typical view only, so it gets the wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Shift holds every scan flop's enable at 1, so each loads its neighbour.
# The value is set on the flops' pins, not on the port, because a clock
# gate whose test enable is held at 1 has its falling arc's condition
# true, and a timer that then drops the gate's unconditional rising arc
# leaves the registers behind the gate without a rising clock. The gates'
# test enable stays free and is timed from the port. A netlist from
# before the scan swap has no scan flops and gets no case.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
if {[llength $scan_flops]} {
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

# ----------------------------------------------------------------------
# Loads and drivers
# ----------------------------------------------------------------------

set_load 5 [all_outputs]
if {![info exists ::sdc_without_drivers]} {
  source constraints/drivers.sdc
}

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------
# Ports, 40% of the period
# ----------------------------------------------------------------------

set main_inputs  [get_ports {rst_n hdr* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set main_outputs [get_ports {vdt* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set ring_inputs  [get_ports {ring_rst_n ring_in_* scan_in[4]}]
set ring_outputs [get_ports {ring_out_* scan_out[4]}]

set_input_delay  {*}$main -max 4000 $main_inputs
set_input_delay  {*}$main -min 0    $main_inputs
set_output_delay {*}$main -max 4000 $main_outputs
set_output_delay {*}$main -min 0    $main_outputs
set_input_delay  {*}$ring -max 4000 $ring_inputs
set_input_delay  {*}$ring -min 0    $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

# The shift clocks enter apart, and only the ring node's handshake
# crosses, through synchronizers, so the crossings keep the bounds of the
# functional mode.

# Main to ring: bounded to one main period, the synchronizer settles it
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# Ring to main: bounded to one main period, the synchronizer settles it
set_max_delay 888 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Main to ring: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Ring to main: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
