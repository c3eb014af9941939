# ----------------------------------------------------------------------
# tiv_func.sdc: top level, functional mode
# ----------------------------------------------------------------------

# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk      -period 888  [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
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

# Functional mode holds scan off, so the clock gates follow their enables
# and the scan enable, which is static here, is timed in shift mode only.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Loads and drivers
# ----------------------------------------------------------------------

set_load 5 [all_outputs]
if {![info exists ::sdc_without_drivers]} {
  source constraints/drivers.sdc
}

source /opt/signoff/sdc.tcl
set main       [at_mean_arrival clk]
set main_early $main
set ring [at_mean_arrival ring_clk]

# With both corners in one session, the flow names the register nearest
# the slow mean for setup and the fast mean for hold, as sign-off does at
# each corner alone. A reference shared by both corners was 8 to 15 ps off.
if {[info commands corner_reference] ne ""} {
  set main       [corner_reference clk slow]
  set main_early [corner_reference clk fast]
}

# ----------------------------------------------------------------------
# Main clock ports
# ----------------------------------------------------------------------

# Header lanes
set_input_delay  {*}$main -max 356 [get_ports {hdr*}]
set_input_delay  {*}$main_early -add_delay -min 0   [get_ports {hdr*}]

# Verdict lanes
set_output_delay {*}$main -max 356 [get_ports {vdt*}]
set_output_delay {*}$main_early -add_delay -min 0   [get_ports {vdt*}]

# Reset and scan, 40% of the period
set_input_delay  {*}$main -max 355.2 [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay  {*}$main_early -add_delay -min 0     [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$main -max 355.2 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$main_early -add_delay -min 0     [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

# ----------------------------------------------------------------------
# Ring clock ports
# ----------------------------------------------------------------------

# Ring flits
set_input_delay  {*}$ring -max 2000 [get_ports {ring_in_*}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_in_*}]
set_output_delay {*}$ring -max 2000 [get_ports {ring_out_*}]
set_output_delay {*}$ring -min 0    [get_ports {ring_out_*}]

# Ring reset and the ring scan chain, 40% of the period. The scan enable
# is timed against clk alone, and reaches the ring domain under the
# crossing bound below.
set_input_delay  {*}$ring -max 2000 [get_ports {ring_rst_n scan_in[4]}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_rst_n scan_in[4]}]
set_output_delay {*}$ring -max 2000 [get_ports {scan_out[4]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[4]}]

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

# The ring node crosses between the asynchronous clocks only through
# two-register synchronizers, or with data held stable while the
# handshake is open. Each crossing is bounded to one main period and has
# no hold check.

# Main to ring: bounded to one main period, the synchronizer settles it
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# Ring to main: bounded to one main period, the synchronizer settles it
set_max_delay 888 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Main to ring: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Ring to main: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
