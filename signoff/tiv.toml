# ----------------------------------------------------------------------
# tiv.toml: sign-off configuration of the top level
# ----------------------------------------------------------------------

include = ["signoff/tiv.limits.toml", "signoff/tiv_common.toml"]
design  = "designs/tiv.json"

[files]
synth = "build/tiv/1_synth.v"
def   = "build/tiv/6_final.def"
gds   = "build/tiv/6_final.gds"

[[macro]]
name   = "tiv_pipe"
lef    = "build/tiv_pipe/views/tiv_pipe.lef"
gds    = "build/tiv_pipe/6_final.gds"
lib    = { slow = "build/tiv_pipe/views/tiv_pipe_slow.lib", typical = "build/tiv_pipe/views/tiv_pipe_typical.lib", fast = "build/tiv_pipe/views/tiv_pipe_fast.lib" }

[[mode]]
name = "func"
sdc  = ["constraints/tiv_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tiv_shift.sdc"]
