# ------------------------------------------------------------------------------
# output_tables.tcl   Clock-to-output tables timed at every load
# ------------------------------------------------------------------------------

# Sourced by the top's views session once the model's check arcs are
# derated, with the derates and driving cells in force.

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

# Clock-to-output groups
# The writer puts each attribute and table row on a line of its own. Each
# group is listed as {pin clock launch tables}, tables mapping a table's
# kind to {index values index_line values_line}, lines counted from 0.
# Returns the groups and each output pin's capacitance.
proc output_groups {lines clock_of_pin} {
    set groups     {}
    set capacitance {}
    set depth  0
    set number 0
    foreach line $lines {
        if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
            set pin_depth $depth
        } elseif {[info exists pin_depth] && $depth == $pin_depth + 1 && [regexp {^\s*capacitance : ([-0-9.eE]+);} $line -> value]} {
            dict set capacitance $pin $value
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
            set index_line $number
        } elseif {[regexp {^\s*values\("([^"]+)"\);} $line -> row]} {
            dict set group tables $kind [list $index [lmap value [split $row ,] {string trim $value}] $index_line $number]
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
    return [list $groups $capacitance]
}

# Arrivals at every load
# FIGURES is a command that maps {port clock launch edge} to arrival at
# the ports with a side's derates, max or min, and REREAD one that reads
# the parasitics again. Every output is set to each load in turn. The
# parasitics are then read again, because OpenSTA keeps a net's reduced
# model from before a set_load, and every delay is found before the first
# query, because a query's partial update left one port's slew at its
# previous load. No output net has another load, so the outputs do not
# load each other's paths. Returns, by load, {arrivals_max arrivals_min
# slews}, the slews by {port edge side}.
proc sweep_loads {ports loads arcs figures reread} {
    foreach port $ports {
        set net [sta::Term_net [sta::Pin_term [sta::get_port_pin $port]]]
        if {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0 \
                || [llength [[[ord::get_db_block] findNet [get_full_name $net]] getBTerms]] > 1} {
            error "the net of output [get_full_name $port] has another load, so the outputs cannot be timed together"
        }
    }
    set design {}
    foreach port $ports {
        dict set design [get_full_name $port] [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
    }
    set timed {}
    foreach load $loads {
        set_load $load $ports
        {*}$reread
        sta::find_delays
        set slews {}
        foreach port $ports {
            foreach edge {rise fall} {
                foreach side {max min} {
                    dict set slews [list [get_full_name $port] $edge $side] [get_property $port slew_${side}_$edge]
                }
            }
        }
        dict set timed $load [list [{*}$figures $arcs max] [{*}$figures $arcs min] $slews]
    }
    dict for {name load} $design {
        set_load $load [get_ports $name]
    }
    {*}$reread
    sta::find_delays
    return $timed
}

# Late and early tables
# LINES holds the late model. A timer adds an output pin's capacitance,
# the block's own wire on the port's net, to the load at which it reads
# the pin's tables, so each table's index is that capacitance plus the
# external loads timed. Each delay table must rise with the load, the
# early one must lie at or below the late one at every load, and both
# must give the arrivals DESIGN_FIGURES timed before the sweep, {late
# early} by {port clock launch edge}, at the design's load within 1 ps.
# WRITTEN holds the arrivals timed as the writer times, against which the
# writer's own tables are reported. Returns the late and the early
# model's lines, the early one's library renamed EARLY_NAME, and a
# summary of the tables.
proc output_tables {lines early_name loads figures reread design_figures written} {
    set tolerance 0.001

    set clock_of_pin {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clock_of_pin [get_full_name $source] [get_name $clock]
        }
    }
    lassign [output_groups $lines $clock_of_pin] groups capacitance
    set arcs  [lsort -unique [lmap group $groups {lrange $group 0 2}]]
    set ports [get_ports [lsort -unique [lmap group $groups {lindex $group 0}]]]
    set timed [sweep_loads $ports $loads $arcs $figures $reread]

    set early_lines $lines
    set writer  {}
    set spread  {}
    foreach group $groups {
        lassign $group pin clock launch tables
        if {![dict exists $capacitance $pin]} {
            error "output pin $pin has no capacitance"
        }
        set own   [dict get $capacitance $pin]
        set index [lmap load $loads {format %.5f [expr {$own + $load}]}]
        set design [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $pin] max]]
        if {[lsearch -real $loads $design] < 0} {
            error "pin $pin: the design's load of $design pF is not among the loads timed"
        }
        dict for {kind table} $tables {
            lassign $table old_index old_values index_line values_line
            if {[regexp {^cell_(rise|fall)$} $kind -> edge]} {
                set key [list $pin $clock $launch $edge]
                set late  {}
                set early {}
                foreach load $loads {
                    lassign [dict get $timed $load] latest earliest
                    if {![dict exists $latest $key] || ![dict exists $earliest $key]} {
                        error "no path timed for the $kind arc of pin $pin from $clock at $load pF"
                    }
                    lappend late  [format %.5f [dict get $latest $key]]
                    lappend early [format %.5f [dict get $earliest $key]]
                }
                foreach value $early limit $late below [lrange $late 0 end-1] above [lrange $late 1 end] load $loads {
                    if {$value > $limit} {
                        error "the early $kind arc of pin $pin lies above the late one at $load pF: $value against $limit ns"
                    }
                    if {$below ne "" && $above <= $below} {
                        error "the late $kind arc of pin $pin does not rise with the load: $below then $above ns"
                    }
                }
                lassign [dict get $design_figures $key] late_figure early_figure
                set point [expr {$own + $design}]
                foreach side {late early} figure [list $late_figure $early_figure] {
                    set reading [table_at $index [set $side] $point]
                    if {abs($reading - $figure) > $tolerance} {
                        error "the $side $kind arc of pin $pin gives [format %.5f $reading] ns at the design's load,\
                            timed before the sweep [format %.5f $figure] ns"
                    }
                }
                lappend writer [list [expr {[table_at $old_index $old_values $point] - [dict get $written $key]}] $pin]
                lappend spread [expr {$late_figure - $early_figure}]
            } elseif {[regexp {^(rise|fall)_transition$} $kind -> edge]} {
                set late  [lmap load $loads {format %.5f [dict get [lindex [dict get $timed $load] 2] [list $pin $edge max]]}]
                set early [lmap load $loads {format %.5f [dict get [lindex [dict get $timed $load] 2] [list $pin $edge min]]}]
            } else {
                error "pin $pin has a $kind table in a clock-to-output group"
            }
            foreach model {lines early_lines} values [list $late $early] {
                set row [lindex [set $model] $index_line]
                lset $model $index_line [string replace $row [string first "index_1(" $row] end "index_1(\"[join $index {, }]\");"]
                set row [lindex [set $model] $values_line]
                lset $model $values_line [string replace $row [string first "values(" $row] end "values(\"[join $values ,]\");"]
            }
        }
    }

    if {![regsub {^library \([^)]*\) \{} [lindex $early_lines 0] "library ($early_name) \{" opening]} {
        error "the timing model does not open with a library group"
    }
    lset early_lines 0 $opening
    set writer [lsort -real -index 0 [lmap entry $writer {list [expr {abs([lindex $entry 0])}] {*}$entry}]]
    return [list $lines $early_lines [llength $groups] [llength $loads] \
                [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] \
                [tcl::mathfunc::min {*}[lmap entry $writer {lindex $entry 1}]] \
                [tcl::mathfunc::max {*}[lmap entry $writer {lindex $entry 1}]] [lindex $writer end 2]]
}
