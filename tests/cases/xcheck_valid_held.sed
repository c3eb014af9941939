# Bad case for the four-state check: the verdict valid of each pipe holds
# its value through reset instead of clearing, so it keeps its unknown
# start state until the main reset is released.
# source: rtl/tiv_pipe_output.sv
# expect: BENCH FAIL \([0-9]+ unknown outputs\)
s/vdt_valid   <= verdict_next;/vdt_valid   <= reset ? vdt_valid : verdict_next;/
