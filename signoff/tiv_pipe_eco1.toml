# ----------------------------------------------------------------------
# tiv_pipe_eco1.toml: sign-off of the partition after the fixed-range ECO
# ----------------------------------------------------------------------

include = ["signoff/tiv_pipe.limits.toml", "signoff/tiv_pipe_sources.toml", "signoff/tiv_pipe_common.toml"]
design  = "designs/tiv_pipe_eco1.json"

# Equivalence holds the ECO's layout to the changed RTL's netlist.
[files]
synth = "build/tiv_pipe_eco1/1_synth.v"
def   = "build/tiv_pipe_eco1/6_final.def"
gds   = "build/tiv_pipe_eco1/6_final.gds"

# ----------------------------------------------------------------------
# Metal-only change against the routed base
# ----------------------------------------------------------------------

[frozen]
start  = "build/tiv_pipe/6_final.def"
keep   = ["placement", "base_layers", "clock_tree", "ports", "pins", "outline"]
reason = "revision 1 of the fixed martian ranges is wired onto spare cells of the base, on metal alone"
