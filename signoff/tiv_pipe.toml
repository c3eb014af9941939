# ----------------------------------------------------------------------
# tiv_pipe.toml: sign-off configuration of the pipe partition
# ----------------------------------------------------------------------

# The supply sources are the top grid's via landings on the M5 straps,
# written by make partition-sources.
include = ["signoff/tiv_pipe.limits.toml", "signoff/tiv_pipe_sources.toml"]
design  = "designs/tiv_pipe.json"

[files]
synth = "build/tiv_pipe/1_synth.v"
def   = "build/tiv_pipe/6_final.def"
gds   = "build/tiv_pipe/6_final.gds"

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc  = ["constraints/tiv_pipe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tiv_pipe_shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets, derived for revision B in the plan
# ----------------------------------------------------------------------

[[timing.port]]
name      = ["hdr_*"]                 # 445 ps outside plus the top's buffer and wire
modes     = ["func"]
input_ns  = [0.0, 0.485]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["vdt_*"]                 # the partition keeps 120 ps
modes     = ["func"]
output_ns = [0.0, 0.741]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["cap_*"]                 # one-cycle bus to the east end
modes     = ["func"]
output_ns = [0.0, 0.700]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["mnt_*", "rst_n"]        # one-cycle bus from the east end
modes     = ["func"]
input_ns  = [0.0, 0.700]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name       = ["*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["hdr_meta[75]", "hdr_meta[76]", "hdr_meta[77]", "hdr_meta[78]", "hdr_meta[79]", "hdr_meta[80]", "hdr_meta[81]", "hdr_meta[82]", "hdr_meta[83]", "hdr_meta[84]", "hdr_meta[85]", "hdr_meta[86]", "hdr_meta[87]", "hdr_meta[88]", "hdr_meta[89]", "hdr_meta[90]", "hdr_meta[91]", "hdr_meta[92]", "hdr_meta[93]", "hdr_meta[94]", "hdr_meta[95]"]
reason = "reserved metadata bits, which the specification says are ignored"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
