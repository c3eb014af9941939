# Bad case for the port budget check: one line of the partition's report
# loses its unit, so the top's session cannot read it and must stop.
# expect: unparsed line of .*tiv_pipe_func.rpt
/^assumed  mnt_data\[94\] /s/ ps$//
