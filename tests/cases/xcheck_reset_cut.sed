# Bad case for the four-state check: in a copy of the top's netlist the
# input buffer of rst_n is tied high, so the main reset never reaches the
# logic and the outputs stay unknown.
# source: netlist
# expect: BENCH FAIL \([0-9]+ unknown outputs\)
s/(\.A(rst_n),/(.A(1'b1),/
