# ----------------------------------------------------------------------
# tiv_pipe.toml: sign-off configuration of the pipe partition
# ----------------------------------------------------------------------

# The supply sources are the top grid's via landings on the M5 straps,
# written by make partition-sources.
include = ["signoff/tiv_pipe.limits.toml", "signoff/tiv_pipe_sources.toml", "signoff/tiv_pipe_common.toml"]
design  = "designs/tiv_pipe.json"

[files]
synth = "build/tiv_pipe/1_synth.v"
def   = "build/tiv_pipe/6_final.def"
gds   = "build/tiv_pipe/6_final.gds"
