# ------------------------------------------------------------------------------
# parana_rpd_eco2.toml   Sign-off configuration of the top with ECO 2
# ------------------------------------------------------------------------------

include = "signoff/parana_rpd.limits.toml"

# Written by make eco2-design: the base's design file naming the patched
# RTL, testbench and model in build/eco2/src
design  = "build/eco2/design.json"

# The top's checks read four partitions' layouts flat; DRC and gate-level
# simulation take several times the default time-outs.
patience = 4

# The patched RTL's netlist, so that equivalence proves the metal change
# against the new function
[files]
synth = "build/parana_rpd_eco2/synth/1_synth.v"
odb   = "build/parana_rpd_eco2/final/parana_rpd.odb"
gds   = "build/parana_rpd_eco2/final/parana_rpd.gds"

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
names  = ["plane_data[17]"]
reason = "bit 17 of the result is zero in every result (interface specification, Result)"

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

# ECO 2's held bit is found by its output net, which keeps the name
# u_ring_node.u_status_handshake.hold_data[117] on the spare flip-flop.
[[crossing]]
scheme = "qualified"
from   = [
    "u_ring_node.u_config_handshake.hold_data",
    "u_ring_node.u_status_handshake.hold_data",
]
reason = "held words, loaded only while the handshake is idle and captured when the synchronized request rises"

# ------------------------------------------------------------------------------
# Frozen base layout
# ------------------------------------------------------------------------------

# ECO 2 is made in metal alone on the base's routed top, as the frozen flow
# rebuilds it: every cell stays where it is, and so do the clock trees, the
# ports, pins, outline, and the power grid and long routes on Metal5 and the
# top metals. Only the used spares' data pins, the data inputs that the
# change reaches and their wires on Metal1 to Metal4 change (design
# specification, section 8.3).
[frozen]
start  = "build/parana_rpd/final/parana_rpd.odb"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only ECO on spare cells: base layers, clock trees, ports, pins and outline as the base has them, Metal5 and above with the vias to them unchanged"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Power on the workload: four partitions at release 1.2's 30.60 mW and the
# top's own at most 11.1 mW, its clock trees at no more than half of release
# 1.2's 8.87 mW (design specification, section 3.5)
[[goal]]
figure = "power_mw"
max    = 133.5

# Worst setup slack of the top at least release 1.1's (design specification,
# section 3.6)
[[goal]]
figure = "setup_slack_ns"
min    = 0.173

# ECO 2 takes spares in place: no cell is added, removed, moved or resized.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
