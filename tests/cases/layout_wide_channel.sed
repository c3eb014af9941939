# Bad case for the layout check: pipe 3 of the top's final DEF stands at
# x = 420 um, so the channel between pipes 2 and 3 is about 22 um wide,
# over the 12 um of the plan.
# level: tiv
# expect: ^FAIL +channel u_pipe2 to u_pipe3
s/\(- u_pipe3 tiv_pipe + FIXED ( \)[0-9]*/\1420000/
