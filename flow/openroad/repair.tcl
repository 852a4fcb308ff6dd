# ------------------------------------------------------------------------------
# repair.tcl   Setup repair in functional mode and legal placement
# ------------------------------------------------------------------------------

source flow/openroad/load.tcl

read_db $build/6_detail_place.odb

# Constraints
# Functional mode: test_mode and scan_en are held low by the SDC's case
# analysis, so the scan enable and reset-bypass paths, which are static in
# this mode and run at 40 ns in shift, take no repair here. The electrical
# repair of their nets happened at detailed placement with both ports free.
read_constraints func

set block  [ord::get_db_block]
set report [open_report 7_repair]
set start  [clock seconds]

estimate_parasitics -placement
report_setup $report "before repair"

# Electrical repair
# Sizing and buffers from the setup repair must keep the slew, load and
# fanout limits, which the first pass of the detailed placement stage met.
repair_design

# Setup repair
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_tns_percent
if {[remove_rebuffer_chains $report] > 0} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_tns_percent
}
report_setup $report "after setup repair"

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
write_db $build/7_repair.odb
report_line $report "repair and legal placement [expr {[clock seconds] - $start}] s"

# Utilization
report_utilization $report

# Timing
estimate_parasitics -placement
report_setup $report "after legal placement"
report_failing $report max 20
sta::redirect_string_begin
report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
set timing [sta::redirect_string_end]
report_line $report $timing

# Congestion
report_congestion $report 7
report_line $report "stage time [expr {[clock seconds] - $start}] s"
close $report
