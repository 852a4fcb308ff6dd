# ------------------------------------------------------------------------------
# fill.tcl   Filler cells and the final database, DEF and netlist
# ------------------------------------------------------------------------------

source flow/openroad/load.tcl

read_db $build/12_route_repair.odb
read_constraints func

set block  [ord::get_db_block]
set report [open_report 13_fill]
set start  [clock seconds]

# Filler cells
report_utilization $report
filler_placement $fill_cells
check_placement
global_connect
foreach net_name {VDD VSS} {
    if {![check_power_grid -net $net_name]} {
        error "$net_name does not reach every placed cell"
    }
}

set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        incr fillers
    }
}
report_line $report "filler cells $fillers"

# Final views
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build/13_fill.odb
file mkdir $build/final
write_db      $build/final/$level.odb
write_def     $build/final/$level.def
write_verilog $build/final/$level.v
report_line $report "fill and final views [expr {[clock seconds] - $start}] s"

# Report
load_parasitics 13_fill
foreach corner $corners {
    report_slack $report "final" max $corner
}
foreach corner $corners {
    report_slack $report "final" min $corner
}
report_failing $report max 20 slow
report_failing $report min 20 [lindex $corners end]
sta::redirect_string_begin
report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded -digits 3
report_checks -path_delay min -corner [lindex $corners end] -group_path_count 1 -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
set timing [sta::redirect_string_end]
report_line $report $timing
report_line $report "stage time [expr {[clock seconds] - $start}] s"
close $report
