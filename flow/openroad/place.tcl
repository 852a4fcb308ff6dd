# ------------------------------------------------------------------------------
# place.tcl   Global placement
# ------------------------------------------------------------------------------

source flow/openroad/load.tcl

read_db $build/3_pdn.odb
read_constraints

set report [open_report 4_global_place]

# Global placement
# Timing-driven placement stays off. Until the electrical repair, the scan
# enable and reset nets of several thousand loads each are unbuffered, and
# their delays (near 200 ns) would hide every real path from the placer. The
# channel regions hold their groups in both directions.
global_placement -density $place_density

# Constraint coverage
check_constraints

# Report
estimate_parasitics -placement
set block [ord::get_db_block]
set length 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        set box [$net getTermBBox]
        set length [expr {$length + [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]}]
    }
}
report_line $report "half-perimeter wire length [format %.0f $length] um"
report_line $report "worst setup slack at slow [format %.3f [expr {1e9 * [sta::worst_slack_scene slow max]}]] ns, ideal clocks"
close $report

write_db $build/4_global_place.odb
