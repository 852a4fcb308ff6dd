# ------------------------------------------------------------------------------
# handoff_timing.tcl   Top's hand-off views timed against sign-off
# ------------------------------------------------------------------------------

# Usage: VIEWS=DIR REPORT=report.json MODE=func|shift CORNER=slow|typ|fast
# [BOUNDARY=FILE] sta -no_init -no_splash -exit scripts/handoff_timing.tcl
#
# Reads only delivered files: the top's netlist and SPEF, the partition's
# Liberty and the hand-off SDC, with the kit's cell and SRAM views.

proc fail {text} {
    puts "handoff_timing: FAIL, $text"
    exit 1
}

proc require_file {path} {
    if {![file isfile $path]} {
        fail "missing file $path"
    }
    return $path
}

set views  $::env(VIEWS)
set report [require_file $::env(REPORT)]
set mode   $::env(MODE)
set corner $::env(CORNER)

# Corners
# The sign-off report names its figures by the cell views' suffix.
set corner_suffixes {
    slow  {cells slow_1p08V_125C  sram slow_1p08V_125C}
    typ   {cells typ_1p20V_25C    sram typ_1p20V_25C}
    fast  {cells fast_1p32V_m40C  sram fast_1p32V_m55C}
}
if {![dict exists $corner_suffixes $corner]} {
    fail "unknown corner $corner"
}
set suffix [dict get $corner_suffixes $corner]

# Sign-off figures
# The sign-off report gives the worst slack of each mode and corner over
# register and output endpoints, recovery and removal aside.
set channel [open $report]
set text [read $channel]
close $channel
set figures {}
foreach name [list period setup_slack_${mode}_[dict get $suffix cells] hold_slack_${mode}_[dict get $suffix cells]] {
    if {![regexp "\"${name}_ns\":\\s*(\[-+0-9.eE\]+)" $text -> value]} {
        fail "$report has no figure ${name}_ns"
    }
    lappend figures $value
}
lassign $figures period signoff_setup signoff_hold
set tolerance [expr {0.02 * $period}]

# Views
set cell_views $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty [require_file $cell_views/sg13g2_stdcell_[dict get $suffix cells].lib]
read_liberty [require_file $sram_views/RM_IHPSG13_2P_256x32_c2_bm_bist_[dict get $suffix sram].lib]
read_liberty [require_file $views/rpd_part_$corner.lib]
read_verilog [require_file $views/parana_rpd.v]
link_design parana_rpd

set spef [require_file $views/parana_rpd_$corner.spef]
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
read_sdc [require_file $views/parana_rpd.$mode.$corner.sdc]

# The parasitics are read again, because a net's reduced model kept from
# an earlier query does not see the SDC's loads.
read_spef $spef
sta::set_path_divider /

# Slack
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {abs($setup) > 1e20 || abs($hold) > 1e20} {
    fail "no timed path in $mode mode at the $corner corner"
}
set passed [expr {abs($setup - $signoff_setup) <= $tolerance && abs($hold - $signoff_hold) <= $tolerance}]

# Boundary
# With BOUNDARY set, the worst slack of the paths from the inputs and to
# the outputs is written there for each clock and side, and that at each
# output, one list "clock max|min ?port? slack" a line, for the Liberty's
# read-back to compare.
if {[info exists ::env(BOUNDARY)]} {
    source scripts/boundary_slack.tcl
    set channel [open $::env(BOUNDARY) w]
    dict for {key slack} [boundary_slack] {
        puts $channel [list {*}$key $slack]
    }
    close $channel
}
puts [format "handoff_timing %s %s: setup %+.3f ns (sign-off %+.3f), hold %+.3f ns (sign-off %+.3f), allowed difference %.3f ns: %s" \
    $mode $corner $setup $signoff_setup $hold $signoff_hold $tolerance [expr {$passed ? "PASS" : "FAIL"}]]
exit [expr {$passed ? 0 : 1}]
