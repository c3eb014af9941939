# Bad case for flat timing: the hold uncertainty of clk is raised to
# 300 ps, far above the delay of the shortest register-to-register paths,
# so hold must fail in functional mode at both corners.
# expect: ^FAIL +(SS|FF) +func +hold
source constraints/tiv_func.sdc
set_clock_uncertainty -hold 300 [get_clocks clk]
