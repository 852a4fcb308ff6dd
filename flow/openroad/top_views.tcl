# ------------------------------------------------------------------------------
# top_views.tcl   LEF, Liberty and SPEF views of the top level
# ------------------------------------------------------------------------------

# One corner a session, from the final database, as the partition's views
# are written. SOURCE names the database and VIEWS the folder, and LIBERTY
# the timing model's file if it goes elsewhere. The early model goes
# beside it. The slow corner's session also writes the LEF.
source flow/openroad/load.tcl

set views_dir $::env(VIEWS)
read_db $::env(SOURCE)

# Constraints
# write_timing_model counts a port's driving cell into every arc, so the
# SDC's set_driving_cell is held back while the model is written, and so
# are its derates, which the derated arcs below apply. The port budgets
# are left out. The writer sets its own port delays, and the derated arcs
# set a delay on every input, which OpenSTA refuses on a port whose budget
# has a reference pin.
set held_commands {set_driving_cell set_timing_derate set_input_delay set_output_delay}
set held_calls {}
foreach command $held_commands {
    rename $command sdc_$command
    proc $command {args} "lappend ::held_calls \[list $command {*}\$args\]"
}
read_constraints
foreach command $held_commands {
    rename $command {}
    rename sdc_$command $command
}

proc apply_held {command} {
    foreach call $::held_calls {
        if {[lindex $call 0] eq $command} {
            {*}$call
        }
    }
}

# Timing model
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
    error "the top's views take one corner a session, not '$corners'"
}
load_parasitics views_$corner
set_clock_latency -source 0 [all_clocks]
file mkdir $views_dir
set liberty_file $views_dir/${level}_$corner.lib
if {[info exists ::env(LIBERTY)]} {
    set liberty_file $::env(LIBERTY)
}
file mkdir [file dirname $liberty_file]
write_timing_model -library_name ${level}_$corner -cell_name $level $liberty_file

# The writer leaves a reduced parasitic model on a long output net that no
# longer sees the port's load, so the parasitics are read again before
# any arc is timed.
read_parasitics views_$corner

# Derated arcs
# write_timing_model takes the SDC's derates out while it times, so each
# check and clock-to-output arc is timed again here as sign-off times it
# and replaces the writer's figure: data late and the capture clock early
# for setup and recovery, the reverse for hold and removal, launch clock
# and data late to the outputs. Each input has the slew of the SDC's
# driving cell but not its delay, which the SoC counts itself. The same
# arcs timed without derates or drivers must first give the writer's
# figures, so that both describe the same paths. The SoC must not derate
# the model again.
proc time_ns {value} {
    return [sta::time_sta_ui $value]
}

# Drive delay
# The delay of each input's driving cell, from the latest arrival at the
# port's loads with the cell and without it, by port, edge and side. The
# loads of one port differ only by their wires. An edge that no path
# times, such as a reset's assertion for hold, has no arrival.
proc load_arrivals {ports} {
    set arrivals {}
    foreach port $ports {
        set net [sta::Term_net [sta::Pin_term [sta::get_port_pin $port]]]
        foreach edge {rise fall} {
            foreach side {max min} {
                set latest {}
                foreach pin [get_pins -of_objects $net -filter "direction==input"] {
                    set arrival [get_property $pin arrival_${side}_$edge]
                    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
                        lappend latest $arrival
                    }
                }
                if {[llength $latest] > 0} {
                    dict set arrivals [list [get_full_name $port] $edge $side] [tcl::mathfunc::max {*}$latest]
                }
            }
        }
    }
    return $arrivals
}

proc drive_delay {key} {
    if {![dict exists $::driven_loads $key] || ![dict exists $::undriven_loads $key]} {
        error "no arrival at the loads of [join $key]"
    }
    return [expr {[dict get $::driven_loads $key] - [dict get $::undriven_loads $key]}]
}

# Checks of each input
# As the writer does, each input is timed from a delay of 0 without a
# clock, and the worst check of each capture clock edge, side and input
# edge is kept: data delay less the capture clock's latency, plus the
# pin's setup or recovery time (for hold and removal, the reverse). Each
# figure is listed as {written timed}, the first as the writer counts it.
# The resets reach their pins under a set_max_delay -ignore_clock_latency,
# so sign-off counts no clock latency on those paths, and the timed figure
# is their data delay plus the pin's time. A bound that counts latency
# would give its paths different required times, and stops the session.
# With DRIVEN set, each driving cell's delay is taken off.
proc check_figures {ports {driven 0}} {
    set figures {}
    foreach port $ports {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach side {max min} {
                set sign   [expr {$side eq "max" ? 1 : -1}]
                set other  [expr {$side eq "max" ? "min" : "max"}]
                set bounds {}
                # The paths of one search are freed by the next, so each is
                # read within its own loop.
                foreach path [find_timing_paths -${edge}_from $port -path_delay $side \
                                  -group_path_count 1000000 -endpoint_path_count 1] {
                    set capture [$path target_clk_edge]
                    if {$capture eq "NULL"} {
                        continue
                    }
                    set clock    [get_name [sta::ClockEdge_clock $capture]]
                    set active   [string map {^ rise v fall} [sta::ClockEdge_transition $capture]]
                    set key      [list $name $clock $active $side $edge]
                    set data     [time_ns [$path data_arrival_time]]
                    set latency  [time_ns [$path target_clk_delay]]
                    set margin   [time_ns [$path margin]]
                    set written  [expr {$sign * ($data - $latency) + $margin}]
                    set drive    [expr {$driven ? [drive_delay [list $name $edge $side]] : 0.0}]
                    set source   [expr {$driven ? [drive_delay [list [dict get $::source_of_clock $clock] $active $other]] : 0.0}]
                    set timed    [expr {$sign * ($data - $drive - $latency + $source) + $margin}]
                    if {[$path is_path_delay]} {
                        set timed [expr {$sign * ($data - $drive) + $margin}]
                        dict lappend bounds $key [expr {[time_ns [$path data_required_time]] + $sign * $margin}]
                    }
                    if {![dict exists $figures $key]} {
                        dict set figures $key [list $written $timed]
                    }
                    lassign [dict get $figures $key] worst_written worst_timed
                    dict set figures $key [list [expr {max($written, $worst_written)}] [expr {max($timed, $worst_timed)}]]
                }
                dict for {key required} $bounds {
                    if {[tcl::mathfunc::max {*}$required] - [tcl::mathfunc::min {*}$required] > 0.001} {
                        error "the bounded paths of [join $key] differ in required time, so their bound counts clock latency"
                    }
                }
            }
        }
    }
    return $figures
}

# Clock to output
# The latest arrival at each output from the launching clock edge, at the
# design's own load, or with SIDE min the earliest. ARCS lists {port clock
# edge}. With DRIVEN set, the clock port's driving cell's delay is taken
# off.
proc output_figures {arcs {driven 0} {side max}} {
    set figures {}
    foreach arc $arcs {
        lassign $arc name clock launch
        set drive  [expr {$driven ? [drive_delay [list [dict get $::source_of_clock $clock] $launch $side]] : 0.0}]
        foreach edge {rise fall} {
            foreach path [find_timing_paths -${launch}_from [get_clocks $clock] -${edge}_to [get_ports $name] \
                              -unconstrained -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                dict set figures [list $name $clock $launch $edge] [expr {[time_ns [$path data_arrival_time]] - $drive}]
            }
        }
    }
    return $figures
}

# Model's tables
# The writer puts each attribute and table row on a line of its own. Each
# table is listed as {line pin related_pin timing_type table index values}.
set channel [open $liberty_file]
set lines [split [read $channel] \n]
close $channel
set tables {}
set number 0
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
        set related ""
        set type    ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\(\w+\) \{} $line -> kind]} {
        set index {}
    } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> row]} {
        set index [lmap value [split $row ,] {string trim $value}]
    } elseif {[regexp {^\s*values\("([^"]+)"\);} $line -> row]} {
        lappend tables [list $number $pin $related $type $kind $index [lmap value [split $row ,] {string trim $value}]]
    }
    incr number
}

set clock_of_pin    {}
set source_of_clock {}
foreach clock [all_clocks] {
    set source [get_property $clock sources]
    if {[llength $source] != 1} {
        error "clock [get_name $clock] has [llength $source] sources, not one port"
    }
    dict set clock_of_pin [get_full_name $source] [get_name $clock]
    dict set source_of_clock [get_name $clock] [get_full_name $source]
}
set output_arcs {}
foreach table $tables {
    if {[regexp {^(rising|falling)_edge$} [lindex $table 3] -> launch]} {
        lappend output_arcs [list [lindex $table 1] [dict get $clock_of_pin [lindex $table 2]] [string map {rising rise falling fall} $launch]]
    }
}
set output_arcs [lsort -unique $output_arcs]

# Timing
# Three passes: as the writer times, with the derates, and with the
# derates and the SDC's driving cells. OpenSTA cannot take a driving cell
# back, so that pass comes last. An input delay without a clock reaches
# the registers only through the default arrival clock, as the writer
# times it. Every search would warn that clk and ring_clk share no
# period, which the SDC's bounds cover.
sta::set_use_default_arrival_clock 1
suppress_message STA 1010
set_input_delay 0 [all_inputs -no_clocks]
set written_checks  [check_figures [all_inputs -no_clocks]]
set written_outputs [output_figures $output_arcs]

apply_held set_timing_derate
set undriven_loads  [load_arrivals [all_inputs]]

apply_held set_driving_cell
set driven_loads    [load_arrivals [all_inputs]]
set driven_checks   [check_figures [all_inputs -no_clocks] 1]
set driven_outputs  [output_figures $output_arcs 1]
set driven_early    [output_figures $output_arcs 1 min]

# Figures written
# A check is one scalar a side and input edge, replaced by the driven one.
# The clock-to-output tables are timed below.
set tolerance 0.001
set shifts {}
foreach table $tables {
    lassign $table number pin related type kind index values
    if {$type in {min_clock_tree_path max_clock_tree_path rising_edge falling_edge}} {
        continue
    }
    if {[regexp {^(setup|recovery|hold|removal)_(rising|falling)$} $type -> check capture]} {
        if {$kind ni {rise_constraint fall_constraint} || [llength $values] != 1} {
            error "$liberty_file: pin $pin has a $type $kind table that is not one scalar"
        }
        set side [expr {$check in {setup recovery} ? "max" : "min"}]
        set key  [list $pin [dict get $clock_of_pin $related] [string map {rising rise falling fall} $capture] \
                      $side [string map {_constraint ""} $kind]]
        if {![dict exists $written_checks $key] || ![dict exists $driven_checks $key]} {
            error "no path timed for the $type $kind arc of pin $pin"
        }
        set written [lindex [dict get $written_checks $key] 0]
        if {abs($written - $values) > $tolerance} {
            error "the $type $kind arc of pin $pin: the writer gives $values ns, timed here [format %.5f $written] ns"
        }
        set value [lindex [dict get $driven_checks $key] 1]
        lappend shifts [expr {$value - $values}]
        set new [list [format %.5f $value]]
        dict unset written_checks $key
    } else {
        error "$liberty_file: no derated figure for the $type arc of pin $pin"
    }
    set line [lindex $lines $number]
    lset lines $number [string replace $line [string first "values(" $line] end "values(\"[join $new ,]\");"]
}
if {[dict size $written_checks] > 0} {
    error "[dict size $written_checks] timed checks have no arc in the model, first [lindex [dict keys $written_checks] 0]"
}
puts [format "top_views %s: %d check arcs derated, %+.3f to %+.3f ns over the writer's" \
    $corner [llength $shifts] [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]

# Clock-to-output tables
# Each output's tables are timed again at the writer's loads, the inner
# one nearest the design's own load replaced by it, so that the tables keep
# their template's size and range: launch clock and data late for the late model,
# early for the early model, without the clock port's driving cell. A hold
# check at an output reads these arcs, so the SoC reads the early model as
# its minimum library.
source flow/openroad/output_tables.tcl
set loads {}
foreach table $tables {
    if {[lindex $table 3] in {rising_edge falling_edge}} {
        set loads [lindex $table 5]
        break
    }
}
set design_loads [lsort -real -unique [lmap port [all_outputs] {sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]}]]
if {[llength $design_loads] != 1} {
    error "the outputs carry [llength $design_loads] different loads, not one"
}
set nearest [lindex [lsort -real -index 1 [lmap load [lrange $loads 1 end-1] {list $load [expr {abs($load - $design_loads)}]}]] 0 0]
if {$design_loads <= [lindex $loads 0] || $design_loads >= [lindex $loads end]} {
    error "the design's load of $design_loads pF lies outside the writer's loads"
}
set loads [lsort -real [lreplace $loads [lsearch -exact $loads $nearest] [lsearch -exact $loads $nearest] $design_loads]]
set design_figures {}
dict for {key late} $driven_outputs {
    dict set design_figures $key [list $late [dict get $driven_early $key]]
}
lassign [output_tables $lines ${level}_${corner}_early $loads \
             [list apply {{arcs side} {output_figures $arcs 1 $side}}] [list read_parasitics views_$corner] \
             $design_figures $written_outputs] \
    lines early_lines groups points lowest highest least most port
puts [format "top_views %s: %d clock-to-output groups timed at %d loads, early %.3f to %.3f ns below late at the design's load;\
    writer's tables %+.3f to %+.3f ns from the arrival timed as the writer times, most at %s" \
    $corner $groups $points $lowest $highest $least $most $port]

# The note follows the library's opening line.
set note "  /* Check and clock-to-output arcs with the SDC's derates as sign-off times them: data late and\
capture clock early for setup and recovery, data early and capture clock late for hold and removal,\
launch clock and data late to the outputs, timed at every load of the index, which adds the pin's\
capacitance; the reset inputs' recovery without clock latency, as their set_max_delay\
-ignore_clock_latency; each input at the slew of the SDC's driving cell, without that cell's delay;\
time it without further derates; written by flow/openroad/top_views.tcl */"
if {![string match "library (*) \{" [lindex $lines 0]]} {
    error "$liberty_file does not open with a library group"
}
set channel [open $liberty_file w]
puts -nonewline $channel [join [linsert $lines 1 $note] \n]
close $channel

set note "  /* Minimum-delay model, identical to ${level}_$corner.lib but for the clock-to-output arcs,\
which hold launch clock and data early as sign-off times hold; read it as the minimum library beside\
that one, without further derates; written by flow/openroad/top_views.tcl */"
set channel [open [file rootname $liberty_file]_early.lib w]
puts -nonewline $channel [join [linsert $early_lines 1 $note] \n]
close $channel

# Parasitics
file copy -force $build/parasitics/views_$corner.$corner.spef $views_dir/${level}_$corner.spef

if {$corner eq "slow"} {
    # Physical view
    # Every layer that the top uses is blocked over its whole area. On the pin
    # layer the blockage leaves each pin a notch of twice the layer's spacing
    # on its three inner sides, open to the die edge, so that the SoC can reach
    # the pins from outside. The supply pins are the TopMetal2 straps.
    set lef_file $views_dir/$level.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    set block     [ord::get_db_block]
    set die       [$block getDieArea]
    set layer     [[ord::get_db_tech] findLayer $pin_layer]
    set clearance [expr {2 * [ord::dbu_to_microns [$layer getSpacing]]}]

    # Notches by edge, as {bottom top depth}
    set notches {west {} east {}}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $pin_layer} {
                    continue
                }
                set low  [expr {[ord::dbu_to_microns [$box yMin]] - $clearance}]
                set high [expr {[ord::dbu_to_microns [$box yMax]] + $clearance}]
                if {[$box xMin] == [$die xMin]} {
                    dict lappend notches west [list $low $high [expr {[ord::dbu_to_microns [$box xMax]] + $clearance}]]
                } elseif {[$box xMax] == [$die xMax]} {
                    dict lappend notches east [list $low $high [expr {[ord::dbu_to_microns [$box xMin]] - $clearance}]]
                } else {
                    error "pin [$bterm getName] is on neither the west nor the east edge"
                }
            }
        }
    }

    set channel [open $lef_file]
    set text [read $channel]
    close $channel
    set obs_start [string first "\n  OBS" $text]
    set pattern [format {LAYER %s ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $pin_layer]
    if {$obs_start < 0 || ![regexp -start $obs_start $pattern $text whole left bottom right top]} {
        error "no blockage on $pin_layer in $lef_file"
    }

    # The blockage is cut into bands at every notch edge. In each band it runs
    # from the deepest west notch to the deepest east notch that spans the band.
    set cuts [list $bottom $top]
    dict for {edge list} $notches {
        foreach notch $list {
            lassign $notch low high
            lappend cuts [expr {max($bottom, min($top, $low))}] [expr {max($bottom, min($top, $high))}]
        }
    }
    set cuts [lsort -real -unique $cuts]
    set rects {}
    foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
        set from $left
        set to   $right
        foreach notch [dict get $notches west] {
            if {[lindex $notch 0] <= $low && [lindex $notch 1] >= $high} {
                set from [expr {max($from, [lindex $notch 2])}]
            }
        }
        foreach notch [dict get $notches east] {
            if {[lindex $notch 0] <= $low && [lindex $notch 1] >= $high} {
                set to [expr {min($to, [lindex $notch 2])}]
            }
        }
        if {$from < $to} {
            lappend rects [list $from $low $to $high]
        }
    }
    set blockage "LAYER $pin_layer ;"
    foreach rect $rects {
        append blockage "\n     RECT  [join [lmap value $rect {format %.3f $value}]] ;"
    }
    set text [string replace $text $obs_start end [string map [list $whole $blockage] [string range $text $obs_start end]]]
    set text [regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;"]

    set channel [open $lef_file w]
    puts -nonewline $channel $text
    close $channel
}
