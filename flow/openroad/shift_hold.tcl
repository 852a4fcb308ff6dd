# ------------------------------------------------------------------------------
# shift_hold.tcl   Hold repair in scan shift mode after the clock tree
# ------------------------------------------------------------------------------

source flow/openroad/load.tcl

read_db $build/8_cts.odb

# Constraints
# Shift mode alone: its scan paths, Q to the next flip-flop's SCD, are
# untimed in functional mode, where the clock stage repaired hold. The
# functional paths have the same delays here, so they need nothing more.
read_constraints shift

set block  [ord::get_db_block]
set report [open_report 9_shift_hold]
set start  [clock seconds]

estimate_parasitics -placement
foreach corner $corners {
    report_slack $report "before repair" min $corner
}

# Hold repair
repair_timing -hold -hold_margin $hold_margin

# Legal placement
join_channels $report
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement

# Checks
global_connect
foreach net_name {VDD VSS} {
    if {![check_power_grid -net $net_name]} {
        error "$net_name does not reach every placed cell"
    }
}
write_db $build/9_shift_hold.odb
report_line $report "repair and legal placement [expr {[clock seconds] - $start}] s"

# Report
report_utilization $report
estimate_parasitics -placement
foreach corner $corners {
    report_slack $report "after legal placement" max $corner
}
foreach corner $corners {
    report_slack $report "after legal placement" min $corner
}
report_failing $report min 20 [lindex $corners end]
report_line $report "stage time [expr {[clock seconds] - $start}] s"
close $report
