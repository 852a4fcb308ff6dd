# ------------------------------------------------------------------------------
# detail_place.tcl   Port buffers, electrical repair and legal placement
# ------------------------------------------------------------------------------

source flow/openroad/load.tcl

read_db $build/5_scan_stitch.odb
read_constraints

set block  [ord::get_db_block]
set report [open_report 6_detail_place]
set start  [clock seconds]

# Port buffers
# Every switching port gets its own buffer, so the level's views show one
# cell's pin at each port.
buffer_ports -inputs -outputs

# Channel intruders
# Global placement can leave a few cells of other logic inside a pin
# channel. Legalizing before the repair moves them out, which can take them
# further than the placer's default search reaches, so the repair then sees
# their real wires.
detailed_placement -max_displacement {2000 400}

# Electrical repair
estimate_parasitics -placement
repair_design

# Channel buffers
join_channels $report

# Legal placement
# Buffers that the repair put on a wire over a bank need the same search.
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement

# Checks
# Every legal cell sits on rails of both supplies, and every endpoint is
# constrained now that the scan outputs are driven.
global_connect
foreach net_name {VDD VSS} {
    if {![check_power_grid -net $net_name]} {
        error "$net_name does not reach every placed cell"
    }
}
check_constraints
write_db $build/6_detail_place.odb
report_line $report "repair and legal placement [expr {[clock seconds] - $start}] s"

# Utilization
report_utilization $report

# Timing
# In functional mode, with the SDC read again so that its case analysis holds
# test_mode and scan_en low, with ideal clocks and parasitics estimated from
# placement. Timing repair follows in the next stage.
read_constraints func
estimate_parasitics -placement
report_setup $report "after electrical repair"
sta::redirect_string_begin
report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
set timing [sta::redirect_string_end]
report_line $report $timing

# Congestion
report_congestion $report 6
report_line $report "stage time [expr {[clock seconds] - $start}] s"
close $report
