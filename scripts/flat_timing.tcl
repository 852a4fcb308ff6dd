# ------------------------------------------------------------------------------
# flat_timing.tcl   Setup and hold across both levels, flat
# ------------------------------------------------------------------------------

# Usage: CORNER=slow|fast MODE=func|shift [TOP_NETLIST= PART_NETLIST=
# TOP_PARASITICS= PART_PARASITICS= OUT_DIR=] sta -no_init -no_splash -exit
# scripts/flat_timing.tcl

proc fail {text} {
    puts "flat_timing: FAIL, $text"
    exit 1
}

if {[catch {source scripts/flat_session.tcl} message]} {
    fail $message
}
set label "flat_timing $mode $corner"
set out_dir [setting OUT_DIR build/checks/flat_timing/${mode}_$corner]
file mkdir $out_dir

proc captured {command} {
    sta::redirect_string_begin
    if {[catch {uplevel #0 $command} message]} {
        sta::redirect_string_end
        error $message
    }
    return [sta::redirect_string_end]
}

# Parasitics
# A driver without parasitics counts only when its net has a load: unused
# macro outputs carry no wire.
set text [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial_count]} {
    fail "cannot read report_parasitic_annotation"
}
set unannotated {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
        set pins [get_ports -quiet $name]
    }
    if {[llength $pins] != 1} {
        fail "unparsed annotation line '$name'"
    }
    set loads 0
    foreach net [get_nets -quiet -of_objects $pins] {
        incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads > 0} {
        lappend unannotated $name
    }
}

# Constraint coverage
set text [captured {check_setup -verbose -unconstrained_endpoints -no_clock}]
set unconstrained [lsearch -all -inline -not [split [string trim $text] \n] {}]

# Slack
set slacks {}
foreach side {max min} check {setup hold} {
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e20} {
        fail "no $check path in $mode mode at the $corner corner"
    }
    dict set slacks $check worst [sta::time_sta_ui $worst]
    dict set slacks $check total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded -digits 3 > $out_dir/$check.rpt
}
report_check_types -violators -max_count 1000 > $out_dir/violators.rpt

# Verdict
set passed [expr {[llength $unannotated] == 0 && [llength $unconstrained] == 0
                  && [dict get $slacks setup worst] >= 0 && [dict get $slacks hold worst] >= 0}]
foreach name [lrange $unannotated 0 4] {
    puts "  unannotated driver $name"
}
foreach line [lrange $unconstrained 0 4] {
    puts "  $line"
}
puts [format "%s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns, %d loaded drivers unannotated, %d lines from check_setup: %s" \
    $label [dict get $slacks setup worst] [dict get $slacks setup total] \
    [dict get $slacks hold worst] [dict get $slacks hold total] \
    [llength $unannotated] [llength $unconstrained] [expr {$passed ? "PASS" : "FAIL"}]]
exit [expr {$passed ? 0 : 1}]
