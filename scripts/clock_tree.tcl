# ------------------------------------------------------------------------------
# clock_tree.tcl   Clock insertion, skew and slew across both levels
# ------------------------------------------------------------------------------

# Usage: CORNER=slow|typ|fast [MODE=func|shift TOP_NETLIST= PART_NETLIST=
# TOP_PARASITICS= PART_PARASITICS= OUT_DIR= FIGURES= FIGURES_ONLY=1
# LEVEL=rpd_part] sta -no_init -no_splash -exit scripts/clock_tree.tcl

proc fail {text} {
    puts "clock_tree: FAIL, $text"
    exit 1
}

set held_commands {set_driving_cell set_timing_derate}
if {[catch {source scripts/flat_session.tcl; source scripts/tree_figures.tcl} message]} {
    fail $message
}
set label "clock_tree $mode $corner"
set out_dir [setting OUT_DIR build/checks/clock_tree/${mode}_$corner]
file mkdir $out_dir

# Figures of the views
# The earliest and latest arrival behind each clock pin, read before the
# SDC's driver and derates apply. The views' check compares them with the
# Liberty's clock-tree paths. LEVEL=rpd_part reads the partition alone for
# these figures and nothing else.
set figures_only [expr {[setting FIGURES_ONLY 0] eq "1"}]
if {$level ne "parana_rpd" && !$figures_only} {
    fail "the partition alone is read for its figures only (FIGURES_ONLY=1)"
}
if {[catch {
    set view_figures [tree_figures {clk ring_clk}]
    write_tree_figures [setting FIGURES $out_dir/figures.tsv] $level $corner {clk ring_clk} $view_figures
} message]} {
    fail $message
}
foreach clock {clk ring_clk} {
    foreach edge {rise fall} {
        set row [dict get $view_figures [list $clock $edge]]
        puts [format "  %s %s %s, no derates and no driver: %.3f to %.3f ns at %d pins" \
            $level $clock $edge [dict get $row min] [dict get $row max] [dict size [dict get $row sinks]]]
    }
}
if {$figures_only} {
    puts "$label: figures written"
    exit 0
}

# Checks
# The SDC's driver and derates apply from here on. The parasitics are read
# again, as after the SDC, because nets reduced for the figures above were
# reduced before the driver applied (one pin's slew moved by 0.1 ps).
apply_held_commands
read_parasitics

# The specification's limits in ns
set insertion_limit 5.1
set skew_limit      0.7
set lead_limit      0.2

# Release 1.1's figures at the slow corner (run release-1.1), which release
# 1.2 must keep: the skew and SRAM lead at most these, and the flip-flop
# mean, to which the SoC balances its own tree, within 0.1 ns of it
set reference {
    slow  {skew 0.625  lead 0.067  mean 3.217}
}
set mean_tolerance 0.1

# Sinks
# Every flip-flop and SRAM clock pin that clk or ring_clk reaches, at the
# late arrival of its rising edge with the SDC's derates. Clock gates are no
# sinks.
set flop_latency {}
set sram_latency {}
set ring_latency {}
foreach pin [all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {"ring_clk" in $clocks} {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival > 1e20} {
            fail "no clock arrival at [get_full_name $pin]"
        }
        dict set ring_latency [get_full_name $pin] $arrival
    }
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
if {[dict size $ring_latency] == 0} {
    fail "ring_clk reaches no flip-flop"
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

# ring_clk is reported with no limit of its own, since the specification
# sets none, beyond the clock-path slew below.
lassign [extreme $ring_latency -decreasing] ring_latest_pin ring_latest
lassign [extreme $ring_latency -increasing] ring_earliest_pin ring_earliest
set ring_spread [expr {$ring_latest - $ring_earliest}]
set ring_mean   [expr {[tcl::mathop::+ {*}[dict values $ring_latency]] / [dict size $ring_latency]}]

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
if {[dict exists $reference $corner]} {
    set kept [dict get $reference $corner]
    if {$skew > [dict get $kept skew] + 0.0005} {
        lappend misses [format "skew %.3f ns wider than release 1.1's %.3f" $skew [dict get $kept skew]]
    }
    if {$lead > [dict get $kept lead] + 0.0005} {
        lappend misses [format "SRAM lead %.3f ns over release 1.1's %.3f" $lead [dict get $kept lead]]
    }
    if {abs($flop_mean - [dict get $kept mean]) > $mean_tolerance} {
        lappend misses [format "flip-flop mean %.3f ns more than %.1f from release 1.1's %.3f" $flop_mean $mean_tolerance [dict get $kept mean]]
    }
}

# Clock-path slew
# Both levels' SDCs bound it with set_max_transition -clock_path, and every
# pin that either clock reaches in both levels (tree buffers, clock gates,
# the partitions' clk and ring_clk pins, and the clock pins of flip-flops and
# SRAMs) is held to the tighter bound, at its worst rising or falling slew.
# An SDC without the bound fails the check.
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
    if {$limit eq ""} {
        fail "no clock-path slew limit (set_max_transition -clock_path) in $path"
    }
    if {$slew_limit eq "" || $limit < $slew_limit} {
        set slew_limit $limit
    }
}

# Each pin's worst slew goes to slew.tsv with its kind: the pin of a
# partition instance, a flip-flop's or SRAM's clock pin, or the input or
# output of a tree cell (buffer, inverter, clock gate, multiplexer). The
# worst pin of ring_clk's tree is reported on its own as well.
proc pin_kind {pin} {
    set cell [get_cells -of_objects $pin]
    set ref  [get_property $cell ref_name]
    if {[string match RM_IHPSG13_* $ref]} {
        return sram_clock
    }
    if {[get_property $pin is_register_clock]} {
        return flip_flop_clock
    }
    return "[get_property $pin direction] [regsub {^sg13g2_} $ref {}]"
}

set worst_slew 0.0
set worst_slew_pin ""
set ring_slew 0.0
set ring_slew_pin ""
set ring_pins 0
set tree_pins 0
set kinds  [dict create]
set counts [dict create]
set channel [open $out_dir/slew.tsv w]
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
        continue
    }
    incr tree_pins
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {![string is double -strict $slew] || $slew > 1e20} {
        close $channel
        fail "no slew at [get_full_name $pin]"
    }
    set kind [pin_kind $pin]
    puts $channel [format "%s\t%.4f\t%s" [get_full_name $pin] $slew $kind]
    dict incr counts $kind
    if {![dict exists $kinds $kind] || $slew > [lindex [dict get $kinds $kind] 1]} {
        dict set kinds $kind [list [get_full_name $pin] $slew]
    }
    if {$slew > $worst_slew} {
        set worst_slew     $slew
        set worst_slew_pin [get_full_name $pin]
    }
    if {"ring_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        incr ring_pins
        if {$slew > $ring_slew} {
            set ring_slew     $slew
            set ring_slew_pin [get_full_name $pin]
        }
    }
}
# A partition's clk and ring_clk pins are hierarchical in the flat
# netlist: each takes the worst slew of the leaf pins on its net.
foreach part $parts {
    foreach port {clk ring_clk} {
        set hier [get_pins -quiet $part/$port]
        if {[llength $hier] != 1} {
            close $channel
            fail "no pin $part/$port"
        }
        set slew ""
        foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $hier]] {
            if {[get_property $pin is_hierarchical]} {
                continue
            }
            set value [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            set slew [expr {$slew eq "" ? $value : max($slew, $value)}]
        }
        if {$slew eq "" || $slew > 1e20} {
            close $channel
            fail "no slew at $part/$port"
        }
        puts $channel [format "%s\t%.4f\tpartition_pin" $part/$port $slew]
        dict incr counts partition_pin
        incr tree_pins
        if {![dict exists $kinds partition_pin] || $slew > [lindex [dict get $kinds partition_pin] 1]} {
            dict set kinds partition_pin [list $part/$port $slew]
        }
        if {$slew > $worst_slew} {
            set worst_slew     $slew
            set worst_slew_pin $part/$port
        }
        if {$port eq "ring_clk"} {
            incr ring_pins
            if {$slew > $ring_slew} {
                set ring_slew     $slew
                set ring_slew_pin $part/$port
            }
        }
    }
}
close $channel
foreach kind {partition_pin flip_flop_clock sram_clock} {
    if {![dict exists $kinds $kind]} {
        fail "no clock pin of kind $kind in the trees"
    }
}
dict for {kind figures} $kinds {
    lassign $figures pin slew
    set count [dict get $counts $kind]
    puts [format "  clock-path slew, %-20s %5d pins, worst %.3f ns at %s" $kind $count $slew $pin]
}
set slew_text [format "clock-path slew %.3f ns at %s over %d pins (limit %.3f)" $worst_slew $worst_slew_pin $tree_pins $slew_limit]
if {$worst_slew > $slew_limit} {
    lappend misses [format "clock-path slew %.3f ns at %s over %.3f" $worst_slew $worst_slew_pin $slew_limit]
}

# Report
set channel [open $out_dir/latency.tsv w]
dict for {pin arrival} $all_latency {
    puts $channel [format "%s\t%.4f\t%s\tclk" $pin $arrival [expr {[dict exists $sram_latency $pin] ? "sram" : "flop"}]]
}
dict for {pin arrival} $ring_latency {
    puts $channel [format "%s\t%.4f\tflop\tring_clk" $pin $arrival]
}
close $channel

puts [format "  ring_clk: %d flip-flops, insertion %.3f to %.3f ns, spread %.3f ns, mean %.3f ns, clock-path slew %.3f ns at %s over %d pins" \
    [dict size $ring_latency] $ring_earliest $ring_latest $ring_spread $ring_mean $ring_slew $ring_slew_pin $ring_pins]
foreach miss $misses {
    puts "  MISS $miss"
}
puts [format "%s: %d flip-flops and %d SRAM pins, insertion %.3f to %.3f ns, skew %.3f ns, flip-flop mean %.3f ns, SRAM lead %.3f ns, %s: %s" \
    $label [dict size $flop_latency] [dict size $sram_latency] $earliest $latest $skew $flop_mean $lead \
    $slew_text [expr {[llength $misses] == 0 ? "PASS" : "FAIL"}]]
exit [expr {[llength $misses] == 0 ? 0 : 1}]
