# ------------------------------------------------------------------------------
# rpd_part.toml   Sign-off configuration of the vote partition
# ------------------------------------------------------------------------------

include = "signoff/rpd_part.limits.toml"
design  = "designs/rpd_part.json"

[files]
synth = "build/rpd_part/synth/1_synth.v"
odb   = "build/rpd_part/final/rpd_part.odb"
gds   = "build/rpd_part/final/rpd_part.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rpd_part.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rpd_part.shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The top level's registers take 60% of each period outside the partition,
# as its constraints derive.

[[timing.port]]
name      = ["ring_*", "scan_in[1]", "scan_out[1]"]
modes     = ["func"]
input_ns  = [0.0, 24.0]
output_ns = [0.0, 24.0]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 24.0]
output_ns = [0.0, 24.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# ------------------------------------------------------------------------------
# Macros and inserted logic
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The top's FIFO, in the top's bench that the power check runs
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flip-flops and stitches the chains after synthesis"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["rsp_data[30]", "rsp_data[31]"]
reason = "bits 31:30 of the response data are zero in every response kind (interface specification, Responses)"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously and released through a two-flop reset synchronizer"

[[crossing]]
scheme = "static"
from   = ["part_id"]
reason = "tied to a constant at the top level, and loaded into both domains' registers"

[[crossing]]
scheme = "synchroniser"
from   = [
    "u_ring_node.u_status_handshake.request",
    "u_ring_node.u_status_handshake.acknowledge",
]
reason = "four-phase handshake levels, each into an rpd_sync two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_status_handshake.hold_data"]
reason = "held status word, loaded only while the handshake is idle and captured when the synchronized request rises"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Power on the workload, release 1.3's 30.60 mW and 1% for the spare cells'
# clock pins and leakage. Four partitions at this goal and the top's own
# 9.9 mW make the block's 133.5 mW (design specification, section 3.5).
[[goal]]
figure = "power_mw"
max    = 30.9
