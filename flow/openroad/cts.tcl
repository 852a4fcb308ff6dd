# ------------------------------------------------------------------------------
# cts.tcl   Clock trees, then setup and hold repair in functional mode
# ------------------------------------------------------------------------------

source flow/openroad/load.tcl

read_db $build/7_repair.odb
read_constraints func

set block  [ord::get_db_block]
set report [open_report 8_cts]
set start  [clock seconds]

# Clock trees
# The kit's fanout limit of 8 binds the tree as well, so a leaf cluster takes
# at most eight sinks and the trunk is buffered every cts_buffer_distance.
# The trees get no non-default rule, since timing repair on a tree built with
# one can stop at ODB-0445. Dummy loads are left out: those of the channels'
# leaves, inverters outside the channel groups, were legalized into the logic
# column, up to 590 um from their leaf buffer.
# A level's settings choose the tool's builder or the project's own
# (cts_builder fanout), may add options to the tool's builder, widen the
# legalizer's reach, allow more hold buffers, and define the procedures
# before_clock_tree and after_clock_tree.
foreach {name default} {
    cts_builder          tritoncts
    cts_options          {}
    cts_displacement     {2000 400}
    hold_buffer_percent  20
    cts_balance_clocks   clk
} {
    if {![info exists $name]} {
        set $name $default
    }
}
if {[llength [info procs before_clock_tree]] > 0} {
    before_clock_tree $report
}
estimate_parasitics -placement
if {$cts_builder eq "fanout"} {
    source flow/openroad/fanout_tree.tcl
    build_fanout_trees $report
    foreach clock $cts_balance_clocks {
        balance_fanout_trees $report $clock
    }
    if {[info exists cts_pair_target]} {
        source flow/openroad/skew_loss.tcl
        repair_skew_pairs $report
    }
} else {
    clock_tree_synthesis {*}$cts_options \
        -root_buf                     $cts_root_buffer \
        -tree_buf                     $cts_tree_buffer \
        -buf_list                     $cts_buffers \
        -sink_clustering_enable \
        -sink_clustering_buffer       $cts_leaf_buffer \
        -sink_clustering_size         $cts_cluster_size \
        -sink_clustering_max_diameter $cts_cluster_diameter \
        -distance_between_buffers     $cts_buffer_distance \
        -apply_ndr                    none \
        -dont_use_dummy_load
    repair_clock_nets
}
if {[llength [info procs after_clock_tree]] > 0} {
    after_clock_tree $report
}

# Tree buffers that landed in a pin channel serve its capture registers.
join_channels $report
detailed_placement -max_displacement $cts_displacement

# Constraints
# The SDC is read again with the tree marked as built: clocks become
# propagated and the port budgets count from the registers' mean arrival.
odb::dbBoolProperty_create $block clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_clock_tree $report
report_slack $report "after the tree" max slow
report_slack $report "after the tree" min fast
report_slack $report "after the tree" min slow
report_failing $report max 20 slow

# Setup and hold repair
# Hold is repaired at both corners; the SRAM inputs need the most, about a
# nanosecond at the slow corner. The margin covers the estimate's error
# against extracted parasitics.
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_tns_percent
if {[remove_rebuffer_chains $report] > 0} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_tns_percent
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
report_slack $report "after repair" max slow
report_slack $report "after repair" min fast
report_slack $report "after repair" min slow

# Legal placement
join_channels $report
detailed_placement -max_displacement $cts_displacement
optimize_mirroring
check_placement

# Checks
global_connect
foreach net_name {VDD VSS} {
    if {![check_power_grid -net $net_name]} {
        error "$net_name does not reach every placed cell"
    }
}
write_db $build/8_cts.odb
report_line $report "tree, repair and legal placement [expr {[clock seconds] - $start}] s"

# Report
report_utilization $report
estimate_parasitics -placement
report_clock_tree $report

# Setup lost to skew between the top's own registers, every pair
if {[llength $partitions] > 0} {
    source flow/openroad/skew_loss.tcl
    report_skew_loss $report $build/reports/8_cts_skew_loss.tsv
}
foreach corner $corners {
    report_slack $report "after legal placement" max $corner
}
foreach corner $corners {
    report_slack $report "after legal placement" min $corner
}
report_failing $report max 20 slow
report_failing $report min 20 [lindex $corners end]
sta::redirect_string_begin
report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded -digits 3
report_checks -path_delay min -corner [lindex $corners end] -group_path_count 1 -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
set timing [sta::redirect_string_end]
report_line $report $timing
report_congestion $report 8
report_line $report "stage time [expr {[clock seconds] - $start}] s"
close $report
