# ----------------------------------------------------------------------
# tiv_revb.toml: sign-off configuration of the top in revision B
# ----------------------------------------------------------------------

# The revision-B budgets come first, so that they bind the lanes ahead of
# the locked limits of the base revision.
include = ["signoff/tiv_revb.limits.toml", "signoff/tiv.limits.toml", "signoff/tiv_common.toml"]
design  = "designs/tiv.json"

# Revision B changes no logic and is not synthesized again, so the
# netlist of the base revision's synthesis is the reference.
[files]
synth = "build/tiv/1_synth.v"
def   = "build/tiv_revb/6_final.def"
gds   = "build/tiv_revb/6_final.gds"

[[macro]]
name   = "tiv_pipe"
lef    = "build/tiv_pipe/views/tiv_pipe.lef"
gds    = "build/tiv_pipe/6_final.gds"
report = "build/signoff/tiv_pipe_revb/report.json"
lib    = { slow = "build/tiv_pipe/views/tiv_pipe_slow.lib", typical = "build/tiv_pipe/views/tiv_pipe_typical.lib", fast = "build/tiv_pipe/views/tiv_pipe_fast.lib" }

[[mode]]
name = "func"
sdc  = ["constraints/tiv_revb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tiv_shift.sdc"]

# ----------------------------------------------------------------------
# Revision B against the routed base
# ----------------------------------------------------------------------

# The layout tool's database cannot be read by sign-off, so the base
# revision is given by the DEF written beside it.
[frozen]
start  = "build/tiv/6_final.def"
keep   = ["clock_tree", "logic", "outline", "ports", "pins"]
except = ["vdt3_*"]
reason = "revision B moves pipe 3's verdict lane from the north edge to the east edge"
