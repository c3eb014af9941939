# Bad case for flat timing: every clock gate's arc from its clock to its
# gated clock is disabled, so that the registers behind the gates get no
# clock edge in functional mode at either corner.
# expect: ^FAIL +(SS|FF) +func +rising clock edge
source constraints/tiv_func.sdc
set_disable_timing -from CLK -to GCLK [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
