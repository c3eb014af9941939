# ----------------------------------------------------------------------
# tiv_common.toml: top-level settings shared by its configurations
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# ----------------------------------------------------------------------
# Crossings of the ring node
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.requesting", "u_ring_target.acknowledge"]
reason = "request and acknowledge of the four-phase handshake, each through a two-register synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_ring_target.reset_local"]
modes  = ["func"]
reason = "the main domain's reset, which the ring side sees through its own two-register synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_address", "u_ring_node.request_data", "u_ring_node.request_write"]
reason = "held by the ring side while the request is high, and taken only when the synchronized request starts an access"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_target.response_data", "u_ring_target.response_status"]
reason = "held by the main side from its acknowledge until the request falls, and taken only while the synchronized acknowledge is high"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
