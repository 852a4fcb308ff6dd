# ------------------------------------------------------------------------------
# skew_loss.tcl   Setup lost to clock skew between top registers
# ------------------------------------------------------------------------------

# Sourced by a stage of the flow or by scripts/skew_loss.tcl, in a session
# with propagated clocks. The caller provides report_line. A pair's loss is
# the late arrival of the rising edge at the launch clock pin less that at
# the capture clock pin, as the session has them loaded, so that a positive
# loss is setup given up to skew.

# Registers of the top
# Edge-triggered cells at the top of the netlist whose master is a kit cell:
# the flip-flops and the FIFO SRAM. The partitions, their own registers and
# the clock gates are left out.
set skew_loss_masters {sg13g2_* RM_IHPSG13_*}

# Scan data and enable pins are left out. Functional mode holds scan_en low,
# so the chain's paths carry no data at 120 MHz, and scan shift runs at
# 25 MHz.
set skew_loss_scan_pins {SCD SCE}

# Checks whose paths count: setup at data pins, recovery at reset pins
set skew_loss_checks {setup recovery}

proc skew_loss_kit_cell {ref} {
    foreach pattern $::skew_loss_masters {
        if {[string match $pattern $ref]} {
            return 1
        }
    }
    return 0
}

# Clock pins of the top's registers as {clocks arrival}, and their cells
proc skew_loss_clock_pins {cells_name unclocked_name} {
    upvar $cells_name cells $unclocked_name unclocked
    set cells     [dict create]
    set unclocked {}
    set top [dict create]
    foreach cell [get_cells *] {
        dict set top [get_full_name $cell] 1
    }
    set clock_pins [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {![dict exists $top $name] || ![skew_loss_kit_cell [get_property $cell ref_name]]} {
            continue
        }
        set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
        if {[llength $clocks] == 0} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
            error "no clock arrival at [get_full_name $pin]"
        }
        dict set clock_pins [get_full_name $pin] [list $clocks $arrival]
        dict set cells $name $cell
    }
    return $clock_pins
}

# Checked pins of each master: {clock_port data_port check} for every setup
# or recovery arc, less the scan pins
proc skew_loss_arcs {cell} {
    set ref [get_property $cell ref_name]
    if {[info exists ::skew_loss_arc_cache($ref)]} {
        return $::skew_loss_arc_cache($ref)
    }
    set arcs {}
    foreach arc_set [[get_property $cell liberty_cell] timing_arc_sets] {
        set check [$arc_set role]
        set data  [[$arc_set to] name]
        if {$check ni $::skew_loss_checks || $data in $::skew_loss_scan_pins} {
            continue
        }
        set arc [list [[$arc_set from] name] $data $check]
        if {$arc ni $arcs} {
            lappend arcs $arc
        }
    }
    set ::skew_loss_arc_cache($ref) $arcs
    return $arcs
}

# Skew loss of every launch and capture pair
# Every checked pin of a top register is traced back to its startpoints
# through the enabled arcs and across the hierarchy, so that each pair with
# a path counts, not only the worst paths. A pair shares a clock. The TSV
# file lists every pair, worst loss first, by default in the stage's
# reports folder. Returns the figures as a dict.
proc report_skew_loss {report {tsv ""} {limit 0.1}} {
    if {$tsv eq ""} {
        set tsv $::build/reports/skew_loss.tsv
    }
    set start [clock milliseconds]
    set rows  [skew_loss_rows clock_pins unclocked traced by_clock]

    # Pairs
    file mkdir [file dirname $tsv]
    set channel [open $tsv w]
    puts $channel [join {clock launch capture launch_ns capture_ns loss_ns checks} \t]
    foreach row $rows {
        lassign $row clocks launch capture launch_arrival capture_arrival loss checks
        puts $channel [format "%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%s" $clocks $launch $capture $launch_arrival $capture_arrival $loss $checks]
    }
    close $channel

    # Summary
    set over [llength [lmap row $rows {expr {[lindex $row 5] > $limit ? 1 : [continue]}}]]
    lassign [lindex $rows 0] worst_clocks worst_launch worst_capture - - worst
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    set counts [join [lmap {clock count} $by_clock {format "%s %d" $clock $count}] ", "]
    report_line $report [format "skew loss: %d register clock pins, %d checked pins traced, %d launch and capture pairs (%s) in %.1f s" \
        [dict size $clock_pins] $traced [llength $rows] $counts $seconds]
    report_line $report [format "skew loss: worst %.3f ns from %s to %s (%s), pairs over %.3f ns: %d, list in %s" \
        $worst $worst_launch $worst_capture $worst_clocks $limit $over $tsv]
    foreach row [lrange $rows 0 9] {
        lassign $row clocks launch capture launch_arrival capture_arrival loss
        report_line $report [format "  %7.3f  %s (%.3f) -> %s (%.3f)" $loss $launch $launch_arrival $capture $capture_arrival]
    }
    if {[llength $unclocked] > 0} {
        report_line $report "skew loss: [llength $unclocked] register clock pins without a clock, first [lindex $unclocked 0]"
    }
    return [dict create pairs [llength $rows] worst $worst launch $worst_launch capture $worst_capture \
        over $over limit $limit unclocked [llength $unclocked] seconds $seconds]
}

# Rows {clocks launch capture launch_arrival capture_arrival loss checks},
# worst loss first
proc skew_loss_rows {clock_pins_name unclocked_name traced_name by_clock_name} {
    upvar $clock_pins_name clock_pins $unclocked_name unclocked $traced_name traced $by_clock_name by_clock
    set clock_pins [skew_loss_clock_pins cells unclocked]
    if {[dict size $clock_pins] == 0} {
        error "no clocked register of the top"
    }

    set pairs  [dict create]
    set traced 0
    dict for {name cell} $cells {
        set pins [dict create]
        foreach pin [get_pins -of_objects $cell] {
            dict set pins [get_property $pin lib_pin_name] $pin
        }
        foreach arc [skew_loss_arcs $cell] {
            lassign $arc clock_port data_port check
            if {![dict exists $pins $clock_port] || ![dict exists $pins $data_port]} {
                continue
            }
            set capture [get_full_name [dict get $pins $clock_port]]
            if {![dict exists $clock_pins $capture]} {
                continue
            }
            set data [dict get $pins $data_port]
            incr traced
            set capture_clocks [lindex [dict get $clock_pins $capture] 0]
            foreach startpoint [get_fanin -to $data -startpoints_only -flat -trace_arcs enabled] {
                set launch [get_full_name $startpoint]
                if {![dict exists $clock_pins $launch]} {
                    continue
                }
                set common [lmap clock [lindex [dict get $clock_pins $launch] 0] {
                    expr {$clock in $capture_clocks ? $clock : [continue]}
                }]
                if {[llength $common] == 0} {
                    continue
                }
                set key [list $launch $capture]
                if {[dict exists $pairs $key]} {
                    set checks [lindex [dict get $pairs $key] 1]
                    if {$check ni $checks} {
                        dict set pairs $key [list $common [lsort [concat $checks $check]]]
                    }
                } else {
                    dict set pairs $key [list $common [list $check]]
                }
            }
        }
    }
    if {[dict size $pairs] == 0} {
        error "no launch and capture pair among [dict size $clock_pins] register clock pins"
    }

    # Loss of each pair
    set rows {}
    set by_clock [dict create]
    dict for {key figures} $pairs {
        lassign $key launch capture
        lassign $figures common checks
        set launch_arrival  [lindex [dict get $clock_pins $launch] 1]
        set capture_arrival [lindex [dict get $clock_pins $capture] 1]
        set loss [expr {$launch_arrival - $capture_arrival}]
        lappend rows [list [join $common ,] $launch $capture $launch_arrival $capture_arrival $loss [join $checks ,]]
        foreach clock $common {
            dict incr by_clock $clock
        }
    }
    set rows [lsort -real -decreasing -index 5 $rows]
    foreach clock [lsort -unique [join [lmap figures [dict values $clock_pins] {lindex $figures 0}]]] {
        if {![dict exists $by_clock $clock]} {
            error "no launch and capture pair in clock $clock"
        }
    }
    return $rows
}
