# ------------------------------------------------------------------------------
# mode_timing.tcl   Setup and hold of one checkpoint in one mode
# ------------------------------------------------------------------------------

# STAGE names the checkpoint and MODE the constraints (func or shift). The
# stage scripts repair functional mode only; this session reads a checkpoint
# alone in another mode, since a second SDC read into a session adds to the
# first rather than replacing it.
source flow/openroad/load.tcl

set stage $::env(STAGE)
set mode  $::env(MODE)
read_db $build/$stage.odb
read_constraints $mode

set report [open_report $stage.$mode]

# Slack
# Ideal clocks until the tree is built. Parasitics are estimated from
# placement or global routes, and extracted once the block is routed. Hold
# is repaired after the tree, so before it hold is only reported here.
load_parasitics $stage.$mode
foreach corner $corners {
    report_slack $report $stage max $corner
}
foreach corner $corners {
    report_slack $report $stage min $corner
}
report_failing $report max 20 slow
report_failing $report min 20 [lindex $corners end]

sta::redirect_string_begin
report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded -digits 3
report_checks -path_delay min -corner [lindex $corners end] -group_path_count 1 -format full_clock_expanded -digits 3
set timing [sta::redirect_string_end]
report_line $report $timing
close $report
