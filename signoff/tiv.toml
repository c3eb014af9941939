# ----------------------------------------------------------------------
# tiv.toml: sign-off configuration of the top level
# ----------------------------------------------------------------------

include = "signoff/tiv.limits.toml"
design  = "designs/tiv.json"

[files]
synth = "build/tiv/1_synth.v"
def   = "build/tiv/3_place.def"

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "tiv_pipe"
lef  = "build/tiv_pipe/views/tiv_pipe.lef"
gds  = "build/tiv_pipe/6_final.gds"
lib  = { slow = "build/tiv_pipe/views/tiv_pipe_slow.lib", typical = "build/tiv_pipe/views/tiv_pipe_typical.lib", fast = "build/tiv_pipe/views/tiv_pipe_fast.lib" }

[[mode]]
name = "func"
sdc  = ["constraints/tiv_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tiv_shift.sdc"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement"
