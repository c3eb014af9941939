# Bad case for the clock edge check: a copy of the partition's netlist in
# which one clock gate's test enable is tied low, so that the gate would
# stop its registers in shift while its enable is low.
# expect: ^FAIL +SS +shift +scan enable reaches
/\\u_output.u_key_gate.u_cell /,/;/s/\.SE([^)]*)/.SE(1'b0)/
