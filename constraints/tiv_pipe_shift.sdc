# ----------------------------------------------------------------------
# tiv_pipe_shift.sdc: pipe partition, scan shift mode
# ----------------------------------------------------------------------

# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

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
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------
# Port budgets, 40% of the period
# ----------------------------------------------------------------------

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay  {*}$outside -max 4000 $inputs

# The minimum delays are those of the functional mode, because shift
# changes neither the launch paths nor the clock delays at FF.
set_input_delay  {*}$outside -min -25  [get_ports {hdr_valid hdr_window[*] hdr_meta[*] scan_in[*]}]
set_input_delay  {*}$outside -min 15   [get_ports {mnt_*}]
set_input_delay  {*}$outside -min 30   [get_ports {rst_n}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_en}]
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0    $outputs
