# ----------------------------------------------------------------------
# tiv_revb_eco1.toml: sign-off of revision B with the ECO'd partition
# ----------------------------------------------------------------------

# Revision B itself is not changed: its layout and constraints are its
# own, and the partition's views, GDS and report are the ECO's.
include = ["signoff/tiv_revb.limits.toml", "signoff/tiv.limits.toml", "signoff/tiv_common.toml"]
design  = "designs/tiv_eco1.json"

[files]
synth = "build/tiv/1_synth.v"
def   = "build/tiv_revb/6_final.def"
gds   = "build/tiv_revb_eco1/6_final.gds"

[[macro]]
name   = "tiv_pipe"
lef    = "build/tiv_pipe_eco1/views/tiv_pipe.lef"
gds    = "build/tiv_pipe_eco1/6_final.gds"
report = "build/signoff/tiv_pipe_eco1/report.json"
lib    = { slow = "build/tiv_pipe_eco1/views/tiv_pipe_slow.lib", typical = "build/tiv_pipe_eco1/views/tiv_pipe_typical.lib", fast = "build/tiv_pipe_eco1/views/tiv_pipe_fast.lib" }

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
