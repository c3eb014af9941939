# Bad case for flat timing: a 50 ps bound on the paths into the checks'
# registers of pipe 2, which lie inside the partition. Only timing that
# reads the partition's netlist sees them, and setup must fail there.
# expect: ^FAIL +(SS|FF) +func +setup .* at u_pipe2/u_checks
source constraints/tiv_func.sdc
set_max_delay 50 -to [get_pins {u_pipe2/u_checks*/D}]
