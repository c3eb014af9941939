# ----------------------------------------------------------------------
# tiv_pipe_func.sdc: pipe partition, functional mode
# ----------------------------------------------------------------------

# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

create_clock -name clk -period 888 [get_ports clk]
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
set outside       [at_mean_arrival clk]
set outside_early $outside

# With both corners in one session, the flow names the register nearest
# the slow mean for setup and the fast mean for hold, as sign-off does at
# each corner alone. A reference shared by both corners was 8 to 15 ps off.
if {[info commands corner_reference] ne ""} {
  set outside       [corner_reference clk slow]
  set outside_early [corner_reference clk fast]
}

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# The budgets are those of revision B, so that it needs no change here.
# Header lane: 445 ps outside the top, plus 40 ps for the top's port
# buffer and 5 um of wire, gives 485 ps. Verdict lane: of 888 ps less
# 27 ps of uncertainty the partition keeps 120 ps, which leaves 741 ps.
# Capture and maintenance buses are one-cycle transfers across the top
# with repeaters in the channels, at 700 ps each.

# The minimum delays are the top's earliest arrivals at FF less 15 ps.
# Header and scan bits can change before the reference register's clock,
# so their minimum delays are negative.

# Header lane
set_input_delay  {*}$outside -max 485 [get_ports {hdr_valid hdr_window[*] hdr_meta[*]}]
set_input_delay  {*}$outside_early -add_delay -min -25 [get_ports {hdr_valid hdr_window[*] hdr_meta[*]}]

# Verdict lane
set_output_delay {*}$outside -max 741 [get_ports {vdt_valid vdt_verdict[*] vdt_reason[*] vdt_key[*]}]
set_output_delay {*}$outside_early -add_delay -min 0   [get_ports {vdt_valid vdt_verdict[*] vdt_reason[*] vdt_key[*]}]

# Capture bus
set_output_delay {*}$outside -max 700 [get_ports {cap_*}]
set_output_delay {*}$outside_early -add_delay -min 0   [get_ports {cap_*}]

# Maintenance bus and reset
set_input_delay  {*}$outside -max 700 [get_ports {mnt_* rst_n}]
set_input_delay  {*}$outside_early -add_delay -min 15  [get_ports {mnt_*}]
set_input_delay  {*}$outside_early -add_delay -min 30  [get_ports {rst_n}]

# Scan, 40% of the period
set_input_delay  {*}$outside -max 355.2 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside_early -add_delay -min -25   [get_ports {scan_in[*]}]
set_input_delay  {*}$outside_early -add_delay -min 0     [get_ports {scan_en}]
set_output_delay {*}$outside -max 355.2 [get_ports {scan_out[*]}]
set_output_delay {*}$outside_early -add_delay -min 0     [get_ports {scan_out[*]}]
