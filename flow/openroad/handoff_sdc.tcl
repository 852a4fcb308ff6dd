# ------------------------------------------------------------------------------
# handoff_sdc.tcl   Mode constraints with port budgets resolved to numbers
# ------------------------------------------------------------------------------

# One mode and one corner a session. SOURCE names the final database, SPEF
# its extraction at the corner, MODE the mode and OUT the file written. The
# committed SDC counts each port budget from the register nearest the mean
# clock arrival, a pin that the SoC does not see. Here that register's
# arrival is read on the final layout and folded into each delay, so the
# written SDC names only ports and clocks.
source flow/openroad/load.tcl

set mode   $::env(MODE)
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
    error "the hand-off SDC takes one corner a session, not '$corners'"
}
read_db $::env(SOURCE)
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF)] 1]
read_spef -corner $corner $::env(SPEF)
sta::set_path_divider /
read_constraints $mode
set_propagated_clock [all_clocks]

# Reference registers
# The port-budget procedures that the SDC sources keep the pin that each
# at_mean_arrival chose in ::clock_arrival::chosen. A clock found there is
# resolved, and a budget of any other clock stops the session below. The
# early arrival bounds the -min delays and the late one the -max delays, as
# the timer reads a reference pin. OpenSTA gives no pessimism credit between
# a reference pin and a capture register, so the numbers time every port
# path as the committed SDC does.
set references {}
foreach key [array names ::clock_arrival::chosen] {
    set pin   $::clock_arrival::chosen($key)
    set clock [lindex [split $key ,] 0]
    if {[dict exists $references $clock]} {
        error "$clock has two reference registers"
    }
    dict set references $clock pin   [get_full_name $pin]
    dict set references $clock early [get_property $pin arrival_min_rise]
    dict set references $clock late  [get_property $pin arrival_max_rise]
}

# Resolved text
set committed constraints/$level.$mode.sdc
set channel [open $committed]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

set output   {}
set arrivals {}
set resolved 0
foreach line $lines {
    if {[regexp {^# (\S+)\.sdc(\s+)(.*)$} $line -> name gap title] && $name eq "$level.$mode"} {
        lappend output "# $level.$mode.$corner.sdc$gap$title, $corner corner"
        continue
    }
    if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
        if {[lindex $output end] ne ""} {
            lappend output ""
        }
        lappend output "# Built clock tree, derates on chip"
        lappend output "set_propagated_clock \[all_clocks\]"
        lappend output "set_operating_conditions -analysis_type on_chip_variation"
        continue
    }
    if {[regexp {^set (\w+)\s+\[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
        if {![dict exists $references $clock]} {
            error "$committed: no reference register of $clock at the $corner corner"
        }
        dict set arrivals $variable $clock
        set reference [dict get $references $clock]
        lappend output "# $clock reaches [dict get $reference pin], the register nearest"
        lappend output [format "# its mean arrival, %.3f ns early and %.3f ns late at the %s corner. Each" \
            [dict get $reference early] [dict get $reference late] $corner]
        lappend output "# input delay below adds that arrival and each output delay subtracts it,"
        lappend output "# the early one for -min and the late one for -max."
        continue
    }
    if {[regexp {^(set_(?:input|output)_delay)(\s+)\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)(\s+.*)$} $line -> command gap variable side delay ports]} {
        if {![dict exists $arrivals $variable]} {
            error "$committed: \$$variable is not a mean arrival"
        }
        set clock     [dict get $arrivals $variable]
        set arrival   [dict get $references $clock [expr {$side eq "max" ? "late" : "early"}]]
        set sign      [expr {$command eq "set_input_delay" ? 1 : -1}]
        set number    [format %.3f [expr {$delay + $sign * $arrival}]]
        lappend output "$command$gap-clock $clock -$side [format %7s $number]$ports"
        incr resolved
        continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|^\s*source\s} $line]} {
        error "$committed: cannot resolve '$line'"
    }
    lappend output $line
}
if {$resolved == 0} {
    error "$committed: no port budget to resolve"
}

set channel [open $::env(OUT) w]
puts $channel [join $output \n]
close $channel
puts "$level $mode $corner: $resolved port delays resolved"
