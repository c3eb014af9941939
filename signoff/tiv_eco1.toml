# ----------------------------------------------------------------------
# tiv_eco1.toml: sign-off of the base top with the ECO'd partition
# ----------------------------------------------------------------------

# The top itself is not changed: its netlist, layout and constraints are
# the base's, and the partition's views, GDS and report are the ECO's.
include = ["signoff/tiv.limits.toml", "signoff/tiv_common.toml"]
design  = "designs/tiv_eco1.json"

[files]
synth = "build/tiv/1_synth.v"
def   = "build/tiv/6_final.def"
gds   = "build/tiv_eco1/6_final.gds"

[[macro]]
name   = "tiv_pipe"
lef    = "build/tiv_pipe_eco1/views/tiv_pipe.lef"
gds    = "build/tiv_pipe_eco1/6_final.gds"
report = "build/signoff/tiv_pipe_eco1/report.json"
lib    = { slow = "build/tiv_pipe_eco1/views/tiv_pipe_slow.lib", typical = "build/tiv_pipe_eco1/views/tiv_pipe_typical.lib", fast = "build/tiv_pipe_eco1/views/tiv_pipe_fast.lib" }

[[mode]]
name = "func"
sdc  = ["constraints/tiv_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tiv_shift.sdc"]
