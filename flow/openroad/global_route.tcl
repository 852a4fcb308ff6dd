# ------------------------------------------------------------------------------
# global_route.tcl   Global routing, timing repair and antenna diodes
# ------------------------------------------------------------------------------

source flow/openroad/load.tcl

read_db $build/9_shift_hold.odb
read_constraints func

set block  [ord::get_db_block]
set report [open_report 10_global_route]
set start  [clock seconds]

# Pin channels
# Placement is complete, so the channels' exclusive regions are removed and
# their cells stay where they are. Repair on global routes legalizes each
# new buffer at once, within 500 sites and 100 rows, before it could join a
# channel. A hold buffer at an SRAM pin deep in a channel then found no site
# outside the region within reach, and the stage stopped (DPL-0036).
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Long wires
# A capture register in a channel drove a gate 1.1 mm away in the logic
# column directly, 0.24 pF in all, and the path missed setup by 0.2 ns once
# extracted. Such nets are buffered here on the placement's estimate: after
# global routing the repair could not build their trees (RSZ-0075).
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
detailed_placement -max_displacement {2000 400}
check_placement

# Hardened-block pins
# Every input pin of an SRAM or a partition, clock pins included, and every
# gate input that such a block's output drives gets a diode beside it
# (block_diodes.tcl), before timing repair so that the repair sees its load
# and fanout. check_antennas counts only this level's wiring against a
# block pin's gate area, not the block's own wiring behind the pin, and on
# OpenROAD 26Q2 it credits the top's tap driver's diffusion to the four
# partition clk pins, hence the query.
source flow/openroad/block_diodes.tcl
place_block_diodes $report "before repair"
detailed_placement -max_displacement {2000 400}
check_placement
global_connect
report_block_diodes $report "before repair"

# Layers
# The adjustments take capacity off the crowded lower layers, which shortens
# detailed routing. The placer has already run, so they shape only the
# routes here.
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
# Access points first, so that the guides start where the detailed router
# will enter each pin. Without -allow_congestion any overflow stops the stage.
pin_access
utl::teeStringBegin
global_route -verbose -congestion_report_file $build/reports/10_global_route_first_congestion.rpt
report_routing_table $report [utl::teeStringEnd]
report_line $report "global route [expr {[clock seconds] - $start}] s"

load_parasitics
foreach corner $corners {
    report_slack $report "after global route" max $corner
}
foreach corner $corners {
    report_slack $report "after global route" min $corner
}
report_failing $report max 20 slow

# Timing repair
# On the global routes' parasitics, then a second global route of the
# legalized block.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_tns_percent
if {[remove_rebuffer_chains $report] > 0} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_tns_percent
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement
utl::teeStringBegin
global_route -verbose -congestion_report_file $build/reports/10_global_route_congestion.rpt
report_routing_table $report [utl::teeStringEnd]
report_line $report "repair and second global route [expr {[clock seconds] - $start}] s"

# Final repair
# The second route moves the slack again. Slew, load and fanout, then setup
# and hold, are repaired once more, and only the nets of moved or added
# cells are routed again. At the top the FIFO's inputs lost up to 0.17 ns of
# hold in the second route.
load_parasitics
report_slack $report "after the second global route" max slow
report_slack $report "after the second global route" min [lindex $corners end]
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_tns_percent
repair_timing -hold -hold_margin $hold_margin

# A repair buffer at a block's pin leaves the diode on its own input net,
# so the pin gets another.
place_block_diodes $report "after repair"
detailed_placement -max_displacement {2000 400}
check_placement
report_block_diodes $report "after repair"
utl::teeStringBegin
global_route -end_incremental -verbose -congestion_report_file $build/reports/10_global_route_congestion.rpt
report_routing_table $report [utl::teeStringEnd]
report_line $report "final repair [expr {[clock seconds] - $start}] s"

# Antennas
# Diodes go beside each gate whose net breaks a ratio, with a margin against
# the detailed router's longer wires. The repair routes its nets again.
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement
global_connect
utl::teeStringBegin
check_antennas -report_file $build/reports/10_global_route_antennas.rpt
report_antennas $report [utl::teeStringEnd]

# Checks
foreach net_name {VDD VSS} {
    if {![check_power_grid -net $net_name]} {
        error "$net_name does not reach every placed cell"
    }
}
write_db $build/10_global_route.odb
report_line $report "stage checkpoint [expr {[clock seconds] - $start}] s"

# Report
report_utilization $report
load_parasitics
foreach corner $corners {
    report_slack $report "after repair" max $corner
}
foreach corner $corners {
    report_slack $report "after repair" min $corner
}
report_failing $report max 20 slow
report_failing $report min 20 [lindex $corners end]
sta::redirect_string_begin
report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
set timing [sta::redirect_string_end]
report_line $report $timing
report_line $report "stage time [expr {[clock seconds] - $start}] s"
close $report
