# ------------------------------------------------------------------------------
# parana_rpd.toml   Sign-off configuration of the top level
# ------------------------------------------------------------------------------

include = "signoff/parana_rpd.limits.toml"
design  = "design.json"

# The top's checks read four partitions' layouts flat; DRC and gate-level
# simulation take several times the default time-outs.
patience = 4

[files]
synth = "build/parana_rpd/synth/1_synth.v"
odb   = "build/parana_rpd/final/parana_rpd.odb"
gds   = "build/parana_rpd/final/parana_rpd.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/parana_rpd.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/parana_rpd.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros and inserted logic
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "rpd_part"
lef  = "build/rpd_part/views/antenna/rpd_part.lef"
gds  = "build/rpd_part/final/rpd_part.gds"
lib  = { slow = "build/rpd_part/views/rpd_part_slow.lib", typical = "build/rpd_part/views/rpd_part_typ.lib", fast = "build/rpd_part/views/rpd_part_fast.lib" }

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
names  = ["plane_data[16]", "plane_data[17]"]
reason = "bits 17:16 of the result are zero in every result (interface specification, Result)"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
to     = ["u_part0", "u_part1", "u_part2", "u_part3"]
modes  = ["func"]
reason = "each partition releases both resets through its own two-flop synchronizers, which the partition's sign-off run judges as a reset crossing"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously and released through a two-flop reset synchronizer in each level"

[[crossing]]
scheme = "synchroniser"
from   = [
    "u_ring_node.u_config_handshake.request",
    "u_ring_node.u_config_handshake.acknowledge",
    "u_ring_node.u_status_handshake.request",
    "u_ring_node.u_status_handshake.acknowledge",
    "u_ring_node.copy_request",
]
reason = "four-phase handshake levels and the copy request, each into an rpd_sync two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = [
    "u_ring_node.u_config_handshake.hold_data",
    "u_ring_node.u_status_handshake.hold_data",
]
reason = "held words, loaded only while the handshake is idle and captured when the synchronized request rises"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Power on the workload, four partitions at their goal of 30.9 mW and the
# top's own at most 9.9 mW (held by make power-breakdown), its clock trees at
# no more than half of release 1.2's 8.87 mW (design specification, section
# 3.5)
[[goal]]
figure = "power_mw"
max    = 133.5

# Worst setup slack of the top at least release 1.1's (design specification,
# section 3.6)
[[goal]]
figure = "setup_slack_ns"
min    = 0.173
