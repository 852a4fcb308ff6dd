# ------------------------------------------------------------------------------
# clock_tree.tcl   clk insertion delay and skew across both levels
# ------------------------------------------------------------------------------

# Usage: CORNER=slow|fast [MODE=func|shift TOP_NETLIST= PART_NETLIST=
# TOP_PARASITICS= PART_PARASITICS= OUT_DIR=] sta -no_init -no_splash -exit
# scripts/clock_tree.tcl

proc fail {text} {
    puts "clock_tree: FAIL, $text"
    exit 1
}

if {[catch {source scripts/flat_session.tcl} message]} {
    fail $message
}
set label "clock_tree $mode $corner"
set out_dir [setting OUT_DIR build/checks/clock_tree/${mode}_$corner]
file mkdir $out_dir

# The specification's limits in ns
set insertion_limit 5.1
set skew_limit      0.7
set lead_limit      0.2

# Sinks
# Every flip-flop and SRAM clock pin that clk reaches, at the late arrival of
# its rising edge with the SDC's derates. Clock gates are no sinks.
set flop_latency {}
set sram_latency {}
foreach pin [all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {"clk" ni $clocks} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e20} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13_* $cell]} {
        dict set sram_latency [get_full_name $pin] $arrival
    } else {
        dict set flop_latency [get_full_name $pin] $arrival
    }
}
if {[dict size $flop_latency] == 0 || [dict size $sram_latency] == 0} {
    fail "clk reaches [dict size $flop_latency] flip-flops and [dict size $sram_latency] SRAM clock pins"
}

proc extreme {latencies order} {
    set sorted [lsort -real -stride 2 -index 1 $order $latencies]
    return [lrange $sorted 0 1]
}

set all_latency [dict merge $flop_latency $sram_latency]
lassign [extreme $all_latency -decreasing] latest_pin latest
lassign [extreme $all_latency -increasing] earliest_pin earliest
set skew [expr {$latest - $earliest}]
set flop_mean [expr {[tcl::mathop::+ {*}[dict values $flop_latency]] / [dict size $flop_latency]}]
lassign [extreme $sram_latency -increasing] leading_pin leading
set lead [expr {$flop_mean - $leading}]

set misses {}
if {$latest > $insertion_limit} {
    lappend misses [format "insertion %.3f ns at %s over %.1f" $latest $latest_pin $insertion_limit]
}
if {$skew > $skew_limit} {
    lappend misses [format "skew %.3f ns from %s to %s over %.1f" $skew $earliest_pin $latest_pin $skew_limit]
}
if {$lead > $lead_limit} {
    lappend misses [format "SRAM pin %s leads the flip-flop mean by %.3f ns, over %.1f" $leading_pin $lead $lead_limit]
}

# Clock-path slew
# Measured only where either level's SDC bounds it with set_max_transition
# -clock_path, and held to the tighter bound on every clock pin of both.
proc clock_path_limit {path} {
    set limit ""
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
            if {![regexp {^\s*set_max_transition(?:\s+-\w+)*\s+([0-9.]+)\s} $line -> value]} {
                close $channel
                fail "unparsed line in $path: $line"
            }
            set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
        }
    }
    close $channel
    return $limit
}

set slew_limit ""
foreach path [list $sdc_file $part_sdc_file] {
    set limit [clock_path_limit $path]
    if {$limit ne "" && ($slew_limit eq "" || $limit < $slew_limit)} {
        set slew_limit $limit
    }
}
set slew_text "no clock-path slew limit in either SDC"
if {$slew_limit ne ""} {
    set worst_slew 0.0
    set worst_slew_pin ""
    set tree_pins 0
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} {
            continue
        }
        incr tree_pins
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $worst_slew} {
            set worst_slew     $slew
            set worst_slew_pin [get_full_name $pin]
        }
    }
    set slew_text [format "clock-path slew %.3f ns at %s over %d pins (limit %.3f)" $worst_slew $worst_slew_pin $tree_pins $slew_limit]
    if {$worst_slew > $slew_limit} {
        lappend misses [format "clock-path slew %.3f ns at %s over %.3f" $worst_slew $worst_slew_pin $slew_limit]
    }
}

# Report
set channel [open $out_dir/latency.tsv w]
dict for {pin arrival} $all_latency {
    puts $channel [format "%s\t%.4f\t%s" $pin $arrival [expr {[dict exists $sram_latency $pin] ? "sram" : "flop"}]]
}
close $channel

foreach miss $misses {
    puts "  MISS $miss"
}
puts [format "%s: %d flip-flops and %d SRAM pins, insertion %.3f to %.3f ns, skew %.3f ns, flip-flop mean %.3f ns, SRAM lead %.3f ns, %s: %s" \
    $label [dict size $flop_latency] [dict size $sram_latency] $earliest $latest $skew $flop_mean $lead \
    $slew_text [expr {[llength $misses] == 0 ? "PASS" : "FAIL"}]]
exit [expr {[llength $misses] == 0 ? 0 : 1}]
