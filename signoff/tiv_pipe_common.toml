# ----------------------------------------------------------------------
# tiv_pipe_common.toml: partition settings shared by its configurations
# ----------------------------------------------------------------------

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
input_ns  = [-0.025, 0.485]           # earliest at FF 9.9 ps before the reference, less 15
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
name      = ["mnt_*"]                 # one-cycle bus from the east end
modes     = ["func"]
input_ns  = [0.015, 0.700]            # earliest at FF 32.0 ps after the reference, less 15
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["rst_n"]                 # registered at the top
modes     = ["func"]
input_ns  = [0.030, 0.700]            # earliest at FF 46.5 ps after the reference, less 15
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["scan_in*"]              # 40% of the period
modes     = ["func"]
input_ns  = [-0.025, 0.3552]          # earliest at FF 8.1 ps before the reference, less 15
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Shift keeps the functional minimum delays and 40% of its period.
[[timing.port]]
name      = ["hdr_*", "scan_in*"]
modes     = ["shift"]
input_ns  = [-0.025, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["mnt_*"]
modes     = ["shift"]
input_ns  = [0.015, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["rst_n"]
modes     = ["shift"]
input_ns  = [0.030, 4.0]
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
