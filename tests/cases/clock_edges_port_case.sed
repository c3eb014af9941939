# Bad case for the clock edge check: the shift constraints of release 1.1,
# which hold the scan enable at 1 at its port, so that the clock gates'
# test enable is held too and the stock timer passes no rising edge
# through them.
# expect: ^FAIL +SS +shift +rising clock edge
/^set scan_flops /,/^}/c\
set_case_analysis 1 [get_ports scan_en]
