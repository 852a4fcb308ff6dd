# ------------------------------------------------------------------------------
# skew_loss.tcl   Setup lost to skew between top registers, flat
# ------------------------------------------------------------------------------

# Usage: [CORNER=slow MODE=func TOP_NETLIST= PART_NETLIST= TOP_PARASITICS=
# PART_PARASITICS= TOP_SPEF= PART_SPEF= SDC_FILE= OUT_DIR= LIMIT=] sta
# -no_init -no_splash -exit scripts/skew_loss.tcl

proc fail {text} {
    puts "skew_loss: FAIL, $text"
    exit 1
}

if {[catch {source scripts/flat_session.tcl} message]} {
    fail $message
}
if {[catch {source flow/openroad/skew_loss.tcl} message]} {
    fail $message
}
set label   "skew_loss $mode $corner"
set out_dir [setting OUT_DIR build/checks/skew_loss/${mode}_$corner]
file mkdir $out_dir

# Release 1.3's limit in ns
set limit [setting LIMIT 0.1]

proc report_line {channel args} {
    puts $channel [join $args]
    puts [join $args]
}

set report [open $out_dir/skew_loss.rpt w]
if {[catch {report_skew_loss $report $out_dir/pairs.tsv $limit} figures]} {
    close $report
    fail $figures
}
close $report

set misses {}
if {[dict get $figures over] > 0} {
    lappend misses [format "%d of %d pairs lose more than %.3f ns" [dict get $figures over] [dict get $figures pairs] $limit]
}
if {[dict get $figures unclocked] > 0} {
    lappend misses "[dict get $figures unclocked] register clock pins without a clock"
}
foreach miss $misses {
    puts "  MISS $miss"
}
puts [format "%s: %d pairs, worst loss %.3f ns from %s to %s, %d over %.3f ns: %s" \
    $label [dict get $figures pairs] [dict get $figures worst] [dict get $figures launch] \
    [dict get $figures capture] [dict get $figures over] $limit [expr {[llength $misses] == 0 ? "PASS" : "FAIL"}]]
exit [expr {[llength $misses] == 0 ? 0 : 1}]
