# ------------------------------------------------------------------------------
# detail_route.tcl   Detailed routing and antenna repair
# ------------------------------------------------------------------------------

source flow/openroad/load.tcl

read_db $build/10_global_route.odb
read_constraints func

set block  [ord::get_db_block]
set report [open_report 11_detail_route]
set start  [clock seconds]

if {![grt::have_routes]} {
    error "10_global_route.odb holds no global routes"
}

# Detailed route
set violations [route_detail $report 11_detail_route]

# Checks
check_routed $report $violations
foreach net_name {VDD VSS} {
    if {![check_power_grid -net $net_name]} {
        error "$net_name does not reach every placed cell"
    }
}
write_db $build/11_detail_route.odb
report_line $report "stage checkpoint [expr {[clock seconds] - $start}] s"

# Report
# The scaled parasitics written here also serve the repair stage.
report_utilization $report
load_parasitics 11_detail_route
foreach corner $corners {
    report_slack $report "after detailed route" max $corner
}
foreach corner $corners {
    report_slack $report "after detailed route" min $corner
}
report_failing $report max 20 slow
report_failing $report min 20 [lindex $corners end]
report_line $report "stage time [expr {[clock seconds] - $start}] s"
close $report
