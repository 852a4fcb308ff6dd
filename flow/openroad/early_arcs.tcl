# ------------------------------------------------------------------------------
# early_arcs.tcl   Early clock-to-output tables of a timing model
# ------------------------------------------------------------------------------

# Sourced by a views session after the late model's arcs are derated.
# FIGURES maps {port clock launch edge} to {late early} at the design's
# load, late being what the late table gives there. Every delay on such a
# path takes the same early or late factor, so the early table is the late
# one scaled by early over late.

# Linear in the load, as a timer reads a one-dimensional table
proc table_at {index values load} {
    set last [expr {[llength $index] - 2}]
    for {set position 0} {$position < $last} {incr position} {
        if {$load <= [lindex $index [expr {$position + 1}]]} {
            break
        }
    }
    lassign [lrange $index $position [expr {$position + 1}]] low high
    lassign [lrange $values $position [expr {$position + 1}]] below above
    return [expr {$below + ($above - $below) * ($load - $low) / ($high - $low)}]
}

# LINES holds the late model, one attribute or table row a line. Returns
# the early model's lines, in which every clock-to-output table holds the
# early figures and the library is renamed NAME, then the number of groups
# changed and the range of late less early at the design's load, with the
# output where it is highest.
proc early_model {lines name figures} {
    set tolerance 0.001

    # Clocks by source pin
    set clock_of_pin {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clock_of_pin [get_full_name $source] [get_name $clock]
        }
    }

    # Clock-to-output groups
    # Each is listed as {pin clock launch tables}, tables mapping a table's
    # kind to {index values line}, lines counted from 0.
    set groups {}
    set depth  0
    set number 0
    foreach line $lines {
        if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
        } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
            set group [dict create pin $pin related "" type "" tables {}]
            set group_depth $depth
        } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
            dict set group related $related
        } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
            dict set group type $type
        } elseif {[regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> kind]} {
            set index {}
        } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> row]} {
            set index [lmap value [split $row ,] {string trim $value}]
        } elseif {[regexp {^\s*values\("([^"]+)"\);} $line -> row]} {
            dict set group tables $kind [list $index [lmap value [split $row ,] {string trim $value}] $number]
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {[info exists group_depth] && $depth == $group_depth} {
            unset group_depth
            set pin  [dict get $group pin]
            set type [dict get $group type]
            if {[regexp {^(rising|falling)_edge$} $type -> launch]} {
                if {![dict exists $clock_of_pin [dict get $group related]]} {
                    error "pin $pin is timed from [dict get $group related], which is no clock's source"
                }
                lappend groups [list $pin [dict get $clock_of_pin [dict get $group related]] \
                                    [string map {rising rise falling fall} $launch] [dict get $group tables]]
            }
        }
        incr number
    }
    if {[llength $groups] == 0} {
        error "the timing model has no clock-to-output arc"
    }

    # Early tables
    # Each early delay table must lie at or below its late one at every load
    # and give the early figure at the design's load.
    set difference {}
    foreach group $groups {
        lassign $group pin clock launch tables
        set port [get_ports $pin]
        set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
        if {[lsearch -glob [dict keys $tables] cell_*] < 0} {
            error "pin $pin has a clock-to-output group without a delay table"
        }
        dict for {kind table} $tables {
            lassign $table index late line
            if {$load < [lindex $index 0] || $load > [lindex $index end]} {
                error "pin $pin: the design's load of $load pF lies outside its $kind table"
            }
            if {[regexp {^cell_(rise|fall)$} $kind -> edge]} {
                set key [list $pin $clock $launch $edge]
                if {![dict exists $figures $key]} {
                    error "no early figure for the $kind arc of pin $pin from $clock"
                }
                lassign [dict get $figures $key] latest figure
                set early [lmap value $late {format %.5f [expr {$value * $figure / $latest}]}]
                foreach value $early limit $late capacitance $index {
                    if {$value > $limit} {
                        error "the early $kind arc of pin $pin lies above the late one at $capacitance pF:\
                            $value against $limit ns"
                    }
                }
                set written [table_at $index $early $load]
                if {abs($written - $figure) > $tolerance} {
                    error "the early $kind arc of pin $pin gives [format %.5f $written] ns at $load pF,\
                        timed [format %.5f $figure] ns"
                }
                lappend difference [list [expr {$latest - $figure}] $pin]
            } elseif {[regexp {^(rise|fall)_transition$} $kind -> edge]} {
                set shift [expr {[get_property $port slew_min_$edge] - [get_property $port slew_max_$edge]}]
                set early [lmap value $late {format %.5f [expr {$value + $shift}]}]
            } else {
                error "pin $pin has a $kind table in a clock-to-output group"
            }
            set row [lindex $lines $line]
            lset lines $line [string replace $row [string first "values(" $row] end "values(\"[join $early ,]\");"]
        }
    }

    if {![regsub {^library \([^)]*\) \{} [lindex $lines 0] "library ($name) \{" opening]} {
        error "the timing model does not open with a library group"
    }
    lset lines 0 $opening
    set difference [lsort -real -index 0 $difference]
    return [list $lines [llength $groups] [lindex $difference 0 0] [lindex $difference end 0] [lindex $difference end 1]]
}
