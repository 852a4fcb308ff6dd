# ------------------------------------------------------------------------------
# early_arcs.tcl   Early clock-to-output arcs of a timing model
# ------------------------------------------------------------------------------

# Sourced by a views session after write_timing_model. The writer gives
# each output and launching edge one clock-to-output arc with the latest
# arrival, which a hold check at the output reads too, so
# early_output_arcs adds a second timing group with the earliest. FIGURES
# maps {port clock launch edge} to {late early} at the design's load, late
# being what the late table gives there. Every delay on such a path takes
# the same early or late factor, so the early table is the late one scaled
# by early over late.
#
# OpenSTA keys a cell's timing groups by pins, type and condition, and
# times a second group with the same key by the first one's tables. It also
# turns an unconditional group off where a conditional one between the same
# pins is true, and under case analysis an always-true condition is. Both
# groups therefore carry an always-true condition, written differently:
# "1" on the late group and "!0" on the early one.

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

# Returns the number of groups added and the range of late less early at
# the design's load, with the output where it is highest.
proc early_output_arcs {liberty_file figures} {
    set tolerance 0.001

    # Clocks by source pin
    set clock_of_pin {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clock_of_pin [get_full_name $source] [get_name $clock]
        }
    }

    # Clock-to-output groups
    # The writer puts each attribute and table row on a line of its own and
    # no brace inside a value. Each group is listed as {pin clock launch
    # first last tables}, tables mapping a table's kind to {index values
    # line}, lines counted from 0.
    set channel [open $liberty_file]
    set lines [split [read $channel] \n]
    close $channel
    set groups {}
    set depth  0
    set number 0
    foreach line $lines {
        if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
        } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
            set group [dict create pin $pin related "" type "" when "" first $number tables {}]
            set group_depth $depth
        } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
            dict set group related $related
        } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
            dict set group type $type
        } elseif {[regexp {^\s*when : "([^"]*)";} $line -> when]} {
            dict set group when $when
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
                if {[dict get $group when] ne ""} {
                    error "$liberty_file: pin $pin already has a conditional $type group"
                }
                if {![dict exists $clock_of_pin [dict get $group related]]} {
                    error "$liberty_file: pin $pin is timed from [dict get $group related], which is no clock's source"
                }
                lappend groups [list $pin [dict get $clock_of_pin [dict get $group related]] \
                                    [string map {rising rise falling fall} $launch] \
                                    [dict get $group first] $number [dict get $group tables]]
            }
        }
        incr number
    }
    if {[llength $groups] == 0} {
        error "$liberty_file has no clock-to-output arc"
    }

    # Early groups
    # Inserted from the end of the file, so that the line numbers above hold.
    # Each early delay table must lie at or below its late one at every load
    # and give the early figure at the design's load.
    set difference {}
    foreach group [lreverse $groups] {
        lassign $group pin clock launch first last tables
        set port [get_ports $pin]
        set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
        set copy [lrange $lines $first $last]
        if {[lsearch -glob [dict keys $tables] cell_*] < 0} {
            error "$liberty_file: pin $pin has a clock-to-output group without a delay table"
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
                error "$liberty_file: pin $pin has a $kind table in a clock-to-output group"
            }
            set offset [expr {$line - $first}]
            set row    [lindex $copy $offset]
            lset copy $offset [string replace $row [string first "values(" $row] end "values(\"[join $early ,]\");"]
        }
        set type_line [lsearch -regexp $copy {^\s*timing_type : }]
        regexp {^(\s*)} [lindex $copy $type_line] -> indent
        set copy  [linsert $copy [expr {$type_line + 1}] "${indent}when : \"!0\";"]
        set lines [linsert $lines [expr {$last + 1}] {*}$copy]
        set lines [linsert $lines [expr {$first + $type_line + 1}] "${indent}when : \"1\";"]
    }

    set channel [open $liberty_file w]
    puts -nonewline $channel [join $lines \n]
    close $channel
    set difference [lsort -real -index 0 $difference]
    return [list [llength $groups] [lindex $difference 0 0] [lindex $difference end 0] [lindex $difference end 1]]
}
