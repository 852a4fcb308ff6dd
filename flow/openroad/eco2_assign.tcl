# ------------------------------------------------------------------------------
# eco2_assign.tcl   ECO 2's cells onto the nearest free spares
# ------------------------------------------------------------------------------

# START is the base's final database.
source flow/openroad/load.tcl
source flow/openroad/eco2_wires.tcl

read_db $::env(START)

set block  [ord::get_db_block]
set report [open_report eco2_assign]
set start  [clock seconds]

# Spare kinds by master, and the register kind of each clock and reset
# (a hold flip-flop has its reset pin tied off)
set spare_kinds {
    dff      sg13g2_sdfrbpq_2
    hold_dff sg13g2_sdfrbpq_2
    ring_dff sg13g2_sdfrbpq_2
    nand2    sg13g2_nand2_1
    nor2     sg13g2_nor2_1
    inv      sg13g2_inv_2
    and2     sg13g2_and2_1
    or2      sg13g2_or2_1
    mux2     sg13g2_mux2_1
    xor2     sg13g2_xor2_1
    aoi21    sg13g2_a21oi_1
    oai21    sg13g2_o21ai_1
    buf      sg13g2_buf_2
}
set register_kinds {
    clk      {reset dff  none hold_dff}
    ring_clk {reset ring_dff}
}
set port_buffer    sg13g2_buf_2
set relax_rounds   60
set buffer_reach   300.0
set buffer_offset  100.0

# ------------------------------------------------------------------------------
# Added logic
# ------------------------------------------------------------------------------

set channel [open $build/eco2_mapped.v]
set text [read $channel]
close $channel
regsub -all {//[^\n]*} $text {} text

# Cells: name -> master, pins -> wire. Assignments join wires.
set gates   [dict create]
set aliases [dict create]
foreach {-> master name body} [regexp -all -inline {\n\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(([^;]*)\);} $text] {
    set pins [dict create]
    foreach {-> pin wire} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)\s*\)} $body] {
        dict set pins $pin [string trimleft $wire \\]
    }
    dict set gates [string trimleft $name \\] [list $master $pins]
}
foreach {-> left right} [regexp -all -inline {\n\s*assign\s+(\S+)\s*=\s*(\S+)\s*;} $text] {
    dict set aliases [string trimleft $left \\] [string trimleft $right \\]
}
proc wire_of {wire} {
    while {[dict exists $::aliases $wire]} {
        set wire [dict get $::aliases $wire]
    }
    return $wire
}

# Points
set inputs  [dict create]
set outputs {}
set channel [open $build/eco2_points.tsv]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line \t]
    if {[lindex $fields 0] eq "input"} {
        dict set inputs [lindex $fields 1] [lindex $fields 2]
    } else {
        lappend outputs $fields
    }
}
close $channel

# New registers by name, with the output that feeds them
set new_registers [dict create]
foreach fields $outputs {
    lassign $fields kind wire target clock reset output
    if {$kind eq "register"} {
        set reset_kind [expr {$reset eq "none" ? "none" : "reset"}]
        if {![dict exists $register_kinds $clock $reset_kind]} {
            error "$target is clocked by $clock with [expr {$reset eq "none" ? "no reset" : "a reset"}], which no spare flip-flop has"
        }
        dict set new_registers $target [list $wire $clock $reset $output]
    }
}

# ------------------------------------------------------------------------------
# Base objects
# ------------------------------------------------------------------------------

# Odb names escape the brackets of bit selects.
proc odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_pin {name} {
    set block [ord::get_db_block]
    set term [$block findITerm [odb_name $name]]
    if {$term eq "NULL"} {
        set term [$block findITerm $name]
    }
    if {$term eq "NULL"} {
        error "the base has no pin $name"
    }
    return $term
}

proc find_port {name} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL"} {
        error "the base has no port $name"
    }
    return $term
}

proc center {term} {
    if {[string match *dbITerm $term]} {
        lassign [$term getAvgXY] found x y
        if {$found} {
            return [list $x $y]
        }
        set box [[$term getInst] getBBox]
    } else {
        set box [$term getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [string match sg13g2_tie* [[[$term getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Covered pins
# A spare's pin under a Metal1 or Metal2 wire of a net that ECO 2 cannot
# route again (one that reaches a frozen layer, or a clock net) has no
# access for a new route: such a spare is not used. Wires are indexed by
# 20 um tiles.
set frozen_layers {Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}
set tile [ord::microns_to_dbu 20]
set covers [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    set elements [wire_elements [$net getWire]]
    set hard [expr {[$net getSigType] eq "CLOCK"}]
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getSigType] eq "CLOCK"} {
            set hard 1
        }
    }
    if {!$hard} {
        foreach element $elements {
            foreach layer [element_layers $element] {
                if {$layer in $frozen_layers} {
                    set hard 1
                }
            }
        }
    }
    if {!$hard} {
        continue
    }
    foreach element $elements {
        foreach box [element_boxes $element] {
            lassign $box layer x1 y1 x2 y2
            if {$layer ni {Metal1 Metal2}} {
                continue
            }
            for {set tx [expr {$x1 / $tile}]} {$tx <= $x2 / $tile} {incr tx} {
                for {set ty [expr {$y1 / $tile}]} {$ty <= $y2 / $tile} {incr ty} {
                    dict lappend covers "$tx $ty" [list [$net getName] $box]
                }
            }
        }
    }
}

proc covered {term} {
    set margin [ord::microns_to_dbu 0.6]
    set own    [expr {[$term getNet] eq "NULL" ? "" : [[$term getNet] getName]}]
    foreach box [term_boxes $term] {
        lassign $box layer x1 y1 x2 y2
        set key "[expr {$x1 / $::tile}] [expr {$y1 / $::tile}]"
        if {![dict exists $::covers $key]} {
            continue
        }
        set others [lmap entry [dict get $::covers $key] {expr {[lindex $entry 0] eq $own ? [continue] : [lindex $entry 1]}}]
        foreach cover_layer {Metal1 Metal2} {
            set grown [list $cover_layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
            if {[boxes_touch [list $grown] $others]} {
                return 1
            }
        }
    }
    return 0
}

# Free spares: data inputs all on tie nets, gate outputs loading nothing,
# and no pin covered
set free [dict create]
set spare_count 0
set covered_count 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z_0-9]+)_(\d+)$} [$inst getName] -> cluster kind index]} {
        continue
    }
    if {![dict exists $spare_kinds $kind]} {
        continue
    }
    incr spare_count
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $spare_kinds $kind]} {
        error "[$inst getName] is a $master, not a [dict get $spare_kinds $kind]"
    }
    set usable 1
    foreach term [$inst getITerms] {
        set pin [[$term getMTerm] getName]
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        if {[string match *dff $kind]} {
            if {$pin eq "D" && ![tie_net [$term getNet]]} {
                set usable 0
            }
        } elseif {[$term isInputSignal] && ![tie_net [$term getNet]]} {
            set usable 0
        } elseif {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getITermCount] > 1} {
            set usable 0
        }
    }
    if {$usable} {
        foreach term [$inst getITerms] {
            set pin [[$term getMTerm] getName]
            if {[$term getSigType] in {POWER GROUND} || ([string match *dff $kind] && $pin ne "D")} {
                continue
            }
            if {[covered $term]} {
                set usable 0
            }
        }
        if {!$usable} {
            incr covered_count
            report_line $report "[$inst getName]: a pin lies under a wire that ECO 2 keeps"
        }
    }
    if {$usable} {
        dict lappend free $kind $inst
    }
}
report_line $report "spare cells $spare_count, $covered_count with a covered pin, free by kind: [join [lmap kind [dict keys $spare_kinds] {expr {[dict exists $free $kind] ? "$kind [llength [dict get $free $kind]]" : "$kind 0"}}] {, }]"

# ------------------------------------------------------------------------------
# Nets of the change
# ------------------------------------------------------------------------------

# Each wire of the added logic, by its driver: an input of the module (a
# base net, a base pin's net or a new register's output) or a gate.
# Each ECO cell is a gate of the mapped module, a new register, or a
# buffer for a port.
set cells [dict create]
dict for {name entry} $gates {
    lassign $entry master pins
    dict set cells $name [list gate $master $pins]
}
dict for {name entry} $new_registers {
    lassign $entry wire clock reset
    dict set cells reg:$name [list register sg13g2_sdfrbpq_2 [dict create D [wire_of $wire]] $clock $reset]
}
foreach fields $outputs {
    lassign $fields kind wire target
    if {$kind eq "port"} {
        dict set cells port:$target [list port $port_buffer [dict create A [wire_of $wire]]]
    }
}

# Fixed places: inputs at their base pins, outputs at their targets
set fixed [dict create]
dict for {wire cut} $inputs {
    if {[string match net:* $cut]} {
        set net [[ord::get_db_block] findNet [odb_name [string range $cut 4 end]]]
        if {$net eq "NULL"} {
            error "the base has no net [string range $cut 4 end]"
        }
        set driver [$net getFirstOutput]
        dict set fixed $wire [center [expr {$driver ne "NULL" ? $driver : [lindex [$net getITerms] 0]}]]
    } elseif {[string match base:* $cut]} {
        set point [string range $cut 5 end]
        dict set fixed $wire [center [expr {[string first / $point] >= 0 ? [find_pin $point] : [find_port $point]}]]
    } elseif {[string first / $cut] >= 0} {
        set name [lindex [split $cut /] 0]
        if {![dict exists $new_registers $name]} {
            dict set fixed $wire [center [find_pin $cut]]
        }
    } else {
        dict set fixed $wire [center [find_port $cut]]
    }
}

# Wires that each cell joins, and the targets of the outputs
set joins [dict create]
dict for {name cell} $cells {
    set wires [dict values [lindex $cell 2]]
    if {[lindex $cell 0] eq "gate"} {
        set wires [lmap wire $wires {wire_of $wire}]
    }
    dict set joins $name $wires
}
# A base net whose loads take a new value is placed at its loads.
proc net_loads {name} {
    set net [[ord::get_db_block] findNet [odb_name $name]]
    if {$net eq "NULL"} {
        error "the base has no net $name"
    }
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend loads $term
        }
    }
    if {[llength $loads] == 0 || [$net getBTermCount] > 0} {
        error "the loads of $name cannot take a new value"
    }
    return $loads
}

foreach fields $outputs {
    lassign $fields kind wire target
    set wire [wire_of $wire]
    switch $kind {
        pin {
            dict lappend joins target:$target $wire
            dict set fixed target:$target [center [find_pin $target]]
        }
        net {
            dict lappend joins target:$target $wire
            set sum_x 0
            set sum_y 0
            set loads [net_loads $target]
            foreach term $loads {
                lassign [center $term] x y
                incr sum_x $x
                incr sum_y $y
            }
            dict set fixed target:$target [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
        }
        port {
            dict set fixed target:$target [center [find_port $target]]
            dict lappend joins port:$target target:$target
        }
    }
}

# A new register's output is the input wire that names it.
dict for {wire cut} $inputs {
    set name [lindex [split $cut /] 0]
    if {[dict exists $new_registers $name]} {
        dict lappend joins reg:$name $wire
    }
}

# ------------------------------------------------------------------------------
# Places and spares
# ------------------------------------------------------------------------------

# Each cell is drawn to the mean of what it joins, fixed pins and other
# cells alike, in rounds. Cells then take the nearest free spare of their
# master, registers first, each placed cell fixed for the rest.
proc members {wire} {
    set found {}
    dict for {name wires} $::joins {
        if {$wire in $wires} {
            lappend found $name
        }
    }
    return $found
}

set places [dict create]
set sum_x 0
set sum_y 0
dict for {wire place} $fixed {
    incr sum_x [lindex $place 0]
    incr sum_y [lindex $place 1]
}
set middle [list [expr {$sum_x / max(1, [dict size $fixed])}] [expr {$sum_y / max(1, [dict size $fixed])}]]
dict for {name cell} $cells {
    dict set places $name $middle
}

proc neighbours {name} {
    set found {}
    foreach wire [dict get $::joins $name] {
        if {[dict exists $::fixed $wire]} {
            lappend found [dict get $::fixed $wire]
        }
        foreach other [members $wire] {
            if {$other ne $name && [dict exists $::places $other]} {
                lappend found [dict get $::places $other]
            }
            if {[dict exists $::fixed $other]} {
                lappend found [dict get $::fixed $other]
            }
        }
    }
    return $found
}

proc relax {movable} {
    for {set round 0} {$round < $::relax_rounds} {incr round} {
        foreach name $movable {
            set around [neighbours $name]
            if {[llength $around] == 0} {
                continue
            }
            set x 0
            set y 0
            foreach place $around {
                incr x [lindex $place 0]
                incr y [lindex $place 1]
            }
            dict set ::places $name [list [expr {$x / [llength $around]}] [expr {$y / [llength $around]}]]
        }
    }
}

set order {}
dict for {name cell} $cells {
    if {[lindex $cell 0] eq "register"} {
        lappend order $name
    }
}
dict for {name cell} $cells {
    if {[lindex $cell 0] ne "register"} {
        lappend order $name
    }
}

set assigned   [dict create]
set cell_kinds [dict create]
set movable    $order
relax $movable
foreach name $order {
    set cell [dict get $cells $name]
    set kind ""
    if {[lindex $cell 0] eq "register"} {
        set kind [dict get $register_kinds [lindex $cell 3] [expr {[lindex $cell 4] eq "none" ? "none" : "reset"}]]
    } else {
        dict for {spare_kind master} $spare_kinds {
            if {$master eq [lindex $cell 1] && ![string match *dff $spare_kind]} {
                set kind $spare_kind
            }
        }
    }
    if {$kind eq "" || ![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
        error "no free spare for $name ([lindex $cell 1])"
    }
    lassign [dict get $places $name] x y
    set best  ""
    set reach ""
    foreach inst [dict get $free $kind] {
        lassign [$inst getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$reach eq "" || $distance < $reach} {
            set reach $distance
            set best  $inst
        }
    }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    dict set assigned $name $best
    dict set cell_kinds $name $kind
    lassign [$best getLocation] spare_x spare_y
    dict set places $name [list $spare_x $spare_y]
    set movable [lsearch -all -inline -not -exact $movable $name]
    relax $movable
}

# Improvement
# A cell then moves to another free spare of its kind, or swaps spares with
# a cell of its kind, while that shortens the summed bounding boxes of its
# wires. An input from a base net counts from that net's pin nearest to its
# loads, where its branch will start.
set taps [dict create]
dict for {wire cut} $inputs {
    set net "NULL"
    if {[string match net:* $cut]} {
        set net [$block findNet [odb_name [string range $cut 4 end]]]
    } elseif {[string match base:* $cut]} {
        set point [string range $cut 5 end]
        set net [[expr {[string first / $point] >= 0 ? [find_pin $point] : [find_port $point]}] getNet]
    } elseif {[string first / $cut] >= 0} {
        if {![dict exists $new_registers [lindex [split $cut /] 0]]} {
            set net [[find_pin $cut] getNet]
        }
    } else {
        set net [[find_port $cut] getNet]
    }
    if {$net ne "NULL"} {
        dict set taps $wire [lmap term [concat [$net getITerms] [$net getBTerms]] {center $term}]
    }
}
set wire_members [dict create]
dict for {name wires} $joins {
    foreach wire $wires {
        dict lappend wire_members $wire $name
    }
}

proc wire_cost {wire} {
    set points {}
    foreach member [dict get $::wire_members $wire] {
        if {[dict exists $::assigned $member]} {
            lappend points [dict get $::places $member]
        } elseif {[dict exists $::fixed $member]} {
            lappend points [dict get $::fixed $member]
        }
    }
    if {[llength $points] == 0} {
        return 0
    }
    if {[dict exists $::taps $wire]} {
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        set nearest ""
        set reach   ""
        foreach tap [dict get $::taps $wire] {
            set distance [expr {abs([lindex $tap 0] - $x) + abs([lindex $tap 1] - $y)}]
            if {$reach eq "" || $distance < $reach} {
                set reach   $distance
                set nearest $tap
            }
        }
        lappend points $nearest
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc cells_cost {names} {
    set wires {}
    foreach name $names {
        lappend wires {*}[dict get $::joins $name]
    }
    set cost 0
    foreach wire [lsort -unique $wires] {
        incr cost [wire_cost $wire]
    }
    return $cost
}

proc place_on {name inst} {
    dict set ::assigned $name $inst
    lassign [$inst getLocation] x y
    dict set ::places $name [list $x $y]
}

# Fanout
# A base net that the change taps keeps to the library's fanout limit: where
# its loads and the new ones would exceed it, the new ones take a net of a
# buffer that the base drives from it (a repair or hold buffer), one with
# room and nearest to them.
set max_fanout 8

proc net_fanout {net} {
    set count 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [[[$term getInst] getMaster] getName] ne $::antenna_diode} {
            incr count
        }
    }
    return $count
}

proc buffered_nets {net} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal] || ![string match sg13g2_buf_* [[[$term getInst] getMaster] getName]]} {
            continue
        }
        foreach output [[$term getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found [$output getNet] {*}[buffered_nets [$output getNet]]
            }
        }
    }
    return $found
}

dict for {wire cut} $inputs {
    if {![dict exists $taps $wire] || ![dict exists $wire_members $wire]} {
        continue
    }
    set net "NULL"
    if {[string match net:* $cut]} {
        set net [$block findNet [odb_name [string range $cut 4 end]]]
    } elseif {[string first / $cut] >= 0 && ![string match base:* $cut]} {
        set net [[find_pin $cut] getNet]
    }
    if {$net eq "NULL"} {
        continue
    }
    set loads [llength [dict get $wire_members $wire]]
    if {[net_fanout $net] + $loads <= $max_fanout} {
        continue
    }
    set points [lmap member [dict get $wire_members $wire] {expr {[dict exists $assigned $member] ? [dict get $places $member] : [continue]}}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / max(1, [llength $points])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / max(1, [llength $points])}]
    set best  ""
    set reach ""
    foreach other [buffered_nets $net] {
        if {[net_fanout $other] + $loads > $max_fanout} {
            continue
        }
        foreach term [$other getITerms] {
            lassign [center $term] term_x term_y
            set distance [expr {abs($term_x - $x) + abs($term_y - $y)}]
            if {$reach eq "" || $distance < $reach} {
                set reach $distance
                set best  $other
            }
        }
    }
    if {$best eq ""} {
        report_line $report "[$net getName]: [net_fanout $net] loads and $loads new ones, over the fanout limit, and no buffered copy has room"
        continue
    }
    dict set inputs $wire net:[$best getName]
    dict set taps $wire [lmap term [concat [$best getITerms] [$best getBTerms]] {center $term}]
    report_line $report "[$net getName]: [net_fanout $net] loads and $loads new ones, so they take [$best getName] ([net_fanout $best] loads)"
}

set total_before [cells_cost [dict keys $assigned]]
for {set pass 0} {$pass < 8} {incr pass} {
    set moves 0
    foreach name $order {
        set kind    [dict get $cell_kinds $name]
        set current [dict get $assigned $name]
        set before  [cells_cost [list $name]]
        set gain    0
        set choice  ""
        foreach inst [dict get $free $kind] {
            place_on $name $inst
            set delta [expr {[cells_cost [list $name]] - $before}]
            if {$delta < $gain} {
                set gain   $delta
                set choice [list move $inst]
            }
        }
        place_on $name $current
        foreach other $order {
            if {$other eq $name || [dict get $cell_kinds $other] ne $kind} {
                continue
            }
            set other_inst [dict get $assigned $other]
            set pair_before [cells_cost [list $name $other]]
            place_on $name $other_inst
            place_on $other $current
            set delta [expr {[cells_cost [list $name $other]] - $pair_before}]
            place_on $name $current
            place_on $other $other_inst
            if {$delta < $gain} {
                set gain   $delta
                set choice [list swap $other]
            }
        }
        if {$choice eq ""} {
            continue
        }
        if {[lindex $choice 0] eq "move"} {
            set inst [lindex $choice 1]
            dict set free $kind [concat [lsearch -all -inline -not -exact [dict get $free $kind] $inst] [list $current]]
            place_on $name $inst
        } else {
            set other [lindex $choice 1]
            set other_inst [dict get $assigned $other]
            place_on $name $other_inst
            place_on $other $current
        }
        incr moves
    }
    if {$moves == 0} {
        break
    }
}
report_line $report [format "wire estimate %.0f um after the nearest spares, %.0f um after %d passes of moves and swaps" \
    [ord::dbu_to_microns $total_before] [ord::dbu_to_microns [cells_cost [dict keys $assigned]]] [expr {$pass + 1}]]
foreach name $order {
    lassign [dict get $places $name] x y
    report_line $report [format "%-40s %-16s -> %-24s (%.1f, %.1f)" $name [lindex [dict get $cells $name] 1] \
        [[dict get $assigned $name] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Buffers on long wires
# A spare gate of drive 1 gives edges over the 1 ns slew limit on a few
# hundred um of wire, and so does a base net's driver on a long branch. A
# wire whose estimate exceeds buffer_reach is driven by the free spare
# buffer nearest to its source, which is the gate that drives it or the
# base net's pin where its branch starts, if that buffer lies within
# buffer_offset of it; longest wires first.
proc wire_source {wire} {
    foreach member [dict get $::wire_members $wire] {
        if {![dict exists $::assigned $member] || [lindex [dict get $::cells $member] 0] eq "register"} {
            continue
        }
        dict for {pin other} [lindex [dict get $::cells $member] 2] {
            if {[wire_of $other] eq $wire && [[[dict get $::assigned $member] findITerm $pin] isOutputSignal]} {
                return [list cell $member $pin [dict get $::places $member]]
            }
        }
    }
    if {[dict exists $::taps $wire] && [dict exists $::inputs $wire]} {
        set points [lmap member [dict get $::wire_members $wire] {expr {[dict exists $::assigned $member] ? [dict get $::places $member] : [continue]}}]
        if {[llength $points] == 0} {
            return {}
        }
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        set nearest ""
        set reach   ""
        foreach tap [dict get $::taps $wire] {
            set distance [expr {abs([lindex $tap 0] - $x) + abs([lindex $tap 1] - $y)}]
            if {$reach eq "" || $distance < $reach} {
                set reach   $distance
                set nearest $tap
            }
        }
        return [list input "" "" $nearest]
    }
    return {}
}

set long_wires {}
dict for {wire members} $wire_members {
    set cost [wire_cost $wire]
    if {[ord::dbu_to_microns $cost] > $buffer_reach} {
        lappend long_wires [list $wire $cost]
    }
}
set buffers 0
foreach entry [lsort -integer -decreasing -index 1 $long_wires] {
    lassign $entry wire cost
    set source [wire_source $wire]
    if {$source eq "" || ![dict exists $free buf] || [llength [dict get $free buf]] == 0} {
        report_line $report [format "wire %s, %.0f um: no source to buffer, or no free spare buffer" $wire [ord::dbu_to_microns $cost]]
        continue
    }
    lassign $source kind driver pin place
    set best  ""
    set reach ""
    foreach inst [dict get $free buf] {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
        if {$reach eq "" || $distance < $reach} {
            set reach $distance
            set best  $inst
        }
    }
    if {[ord::dbu_to_microns $reach] > $buffer_offset} {
        report_line $report [format "wire %s, %.0f um: the nearest free spare buffer is %.1f um from its source" \
            $wire [ord::dbu_to_microns $cost] [ord::dbu_to_microns $reach]]
        continue
    }
    dict set free buf [lsearch -all -inline -not -exact [dict get $free buf] $best]
    set feed ${wire}_feed
    set name buffer:$wire
    if {$kind eq "cell"} {
        set driver_cell [dict get $cells $driver]
        set driver_pins [lindex $driver_cell 2]
        dict set driver_pins $pin $feed
        dict set cells $driver [lreplace $driver_cell 2 2 $driver_pins]
        dict set joins $driver [lmap other [dict get $joins $driver] {expr {$other eq $wire ? $feed : $other}}]
    } else {
        dict set inputs $feed [dict get $inputs $wire]
        dict unset inputs $wire
        dict set taps $feed [dict get $taps $wire]
        dict unset taps $wire
        if {[dict exists $fixed $wire]} {
            dict set fixed $feed [dict get $fixed $wire]
            dict unset fixed $wire
        }
    }
    dict set cells $name [list gate sg13g2_buf_2 [dict create A $feed X $wire]]
    dict set joins $name [list $feed $wire]
    dict set cell_kinds $name buf
    lappend order $name
    place_on $name $best
    dict set wire_members $feed [concat [expr {$kind eq "cell" ? [list $driver] : {}}] [list $name]]
    dict lappend wire_members $wire $name
    incr buffers
    report_line $report [format "wire %s, %.0f um: spare buffer %s, %.1f um from its source" \
        $wire [ord::dbu_to_microns $cost] [$best getName] [ord::dbu_to_microns $reach]]
}
report_line $report "buffers on long wires: $buffers"

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

# Base nets keep their names; each wire of the added logic gets a new net.
# A used spare flip-flop's output net takes the new register's output name,
# by which the checks find registers, unless the base has that name.
proc spare_output {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    error "[$inst getName] has no output"
}

set lines     {}
set net_names [dict create]
dict for {wire cut} $inputs {
    set name [lindex [split $cut /] 0]
    if {[string match net:* $cut]} {
        dict set net_names $wire [odb_name [string range $cut 4 end]]
    } elseif {[string match base:* $cut]} {
        set point [string range $cut 5 end]
        set term  [expr {[string first / $point] >= 0 ? [find_pin $point] : [find_port $point]}]
        dict set net_names $wire [[$term getNet] getName]
    } elseif {[dict exists $new_registers $name]} {
        set flop   [dict get $assigned reg:$name]
        set net    [[$flop findITerm Q] getNet]
        set output [odb_name [lindex [dict get $new_registers $name] 3]]
        if {[$block findNet $output] ne "NULL"} {
            error "the base already has a net $output"
        }
        dict set net_names $wire $output
        if {$net eq "NULL"} {
            lappend lines [list pin [$flop getName] Q $output]
        } else {
            lappend lines [list rename [$net getName] $output]
        }
    } elseif {[string first / $cut] >= 0} {
        set net [[find_pin $cut] getNet]
        if {$net eq "NULL"} {
            error "$cut has no net in the base"
        }
        dict set net_names $wire [$net getName]
    } else {
        dict set net_names $wire [[[find_port $cut] getNet] getName]
    }
}
proc net_name {wire} {
    set wire [wire_of $wire]
    if {$wire eq "1'b0" || $wire eq "1'h0"} {
        error "the added logic needs a constant, which ECO 2 does not provide"
    }
    if {![dict exists $::net_names $wire]} {
        dict set ::net_names $wire "eco2_net_[dict size $::net_names]"
    }
    return [dict get $::net_names $wire]
}

dict for {name cell} $cells {
    set inst [dict get $assigned $name]
    lassign $cell kind master pins
    dict for {pin wire} $pins {
        lappend lines [list pin [$inst getName] $pin [net_name $wire]]
    }
    if {$kind eq "port"} {
        set port [string range $name 5 end]
        set net  "eco2_port_[regsub -all {\W} $port _]"
        lappend lines [list pin [$inst getName] [[[spare_output $inst] getMTerm] getName] $net]
        lappend lines [list port $port $net]
    }
}
foreach fields $outputs {
    lassign $fields kind wire target
    if {$kind eq "pin"} {
        set term [find_pin $target]
        lappend lines [list data [[$term getInst] getName] [[$term getMTerm] getName] [net_name $wire]]
    }
    if {$kind eq "net"} {
        foreach term [net_loads $target] {
            lappend lines [list data [[$term getInst] getName] [[$term getMTerm] getName] [net_name $wire]]
        }
    }
}

# Resets
# A spare flip-flop keeps the base's reset. Where the new register has
# another, or none, the difference is reported for the equivalence check.
dict for {name entry} $new_registers {
    lassign $entry wire clock reset
    set flop  [dict get $assigned reg:$name]
    set spare_reset [[$flop findITerm RESET_B] getNet]
    set spare_reset [expr {$spare_reset eq "NULL" ? "none" : [$spare_reset getName]}]
    set same [expr {($reset eq "none") == [tie_net [[$flop findITerm RESET_B] getNet]]}]
    report_line $report "$name: clock $clock, reset $reset; spare [$flop getName] resets from $spare_reset[expr {$same ? "" : " (RESET DIFFERS)"}]"
}

set channel [open $build/eco2_changes.txt w]
puts $channel "# ECO 2's connections, written by flow/openroad/eco2_assign.tcl"
foreach line $lines {
    puts $channel $line
}
close $channel
report_line $report "connections [llength $lines], spare cells used [dict size $assigned]"
report_line $report "stage time [expr {[clock seconds] - $start}] s"
close $report
