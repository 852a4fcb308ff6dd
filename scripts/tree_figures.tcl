# ------------------------------------------------------------------------------
# tree_figures.tcl   Earliest and latest clock arrival behind each clock pin
# ------------------------------------------------------------------------------

# Sourced in a session that scripts/flat_session.tcl has set up with
# set_driving_cell and set_timing_derate held back, so that the clock ports
# switch with no transition and no derate applies. These are the figures
# that the Liberty views give as min_clock_tree_path and
# max_clock_tree_path (integration datasheet, section 2.3).

# Arrivals by clock and edge
# For each edge at a clock's pin, the earliest and the latest arrival at
# every flip-flop and SRAM clock pin that the edge reaches, counted from
# the edge, in ns. Clock gates are no sinks. A path whose tag is not a
# propagated clock's stops the session, since its arrival would be read
# from the wrong edge.
proc tree_figures {clocks} {
    sta::worst_slack_cmd max
    set figures [dict create]
    foreach pin [all_registers -clock_pins] {
        set name   [get_full_name $pin]
        set vertex [lindex [$pin vertices] 0]
        foreach transition {rise fall} {
            foreach side {min max} {
                set paths [$vertex path_iterator $transition $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    set tag  [$path tag]
                    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} $tag -> clock mark kind]} {
                        $paths finish
                        error "unparsed path tag at $name: $tag"
                    }
                    if {$clock ni $clocks} {
                        continue
                    }
                    if {$kind ne "prop"} {
                        $paths finish
                        error "clock $clock is ideal at $name"
                    }
                    set edge    [expr {$mark eq "^" ? "rise" : "fall"}]
                    set arrival [expr {1e9 * ([$path arrival] - [[sta::find_clock $clock] time $edge])}]
                    set key     [list $clock $edge]
                    dict set figures $key sinks $name 1
                    if {$side eq "min"} {
                        if {![dict exists $figures $key min] || $arrival < [dict get $figures $key min]} {
                            dict set figures $key min $arrival
                            dict set figures $key min_pin $name
                        }
                    } elseif {![dict exists $figures $key max] || $arrival > [dict get $figures $key max]} {
                        dict set figures $key max $arrival
                        dict set figures $key max_pin $name
                    }
                }
                $paths finish
            }
        }
    }
    foreach clock $clocks {
        foreach edge {rise fall} {
            set key [list $clock $edge]
            if {![dict exists $figures $key min] || ![dict exists $figures $key max]} {
                error "the $edge edge of $clock reaches no flip-flop or SRAM clock pin"
            }
        }
    }
    return $figures
}

# Table
# One row for each clock and edge. The file is written under a temporary
# name and renamed once complete, so that a session that stops part way
# leaves no table behind.
proc write_tree_figures {path level corner clocks figures} {
    file mkdir [file dirname $path]
    set channel [open $path.new w]
    puts $channel "# Clock-tree figures written by scripts/tree_figures.tcl: no derates, no driver, zero input transition"
    puts $channel [join {level clock edge corner min_ns max_ns sinks earliest_pin latest_pin} \t]
    foreach clock $clocks {
        foreach edge {rise fall} {
            set row [dict get $figures [list $clock $edge]]
            puts $channel [join [list $level $clock $edge $corner [format %.5f [dict get $row min]] \
                [format %.5f [dict get $row max]] [dict size [dict get $row sinks]] \
                [dict get $row min_pin] [dict get $row max_pin]] \t]
        }
    }
    close $channel
    file rename -force $path.new $path
}
