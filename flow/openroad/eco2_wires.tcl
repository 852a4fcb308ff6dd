# ------------------------------------------------------------------------------
# eco2_wires.tcl   Decoding, encoding and pruning of wires for ECO 2
# ------------------------------------------------------------------------------

# A wire is handled as a list of elements, each of which is encoded as a
# path of its own:
#   segment LAYER TYPE X1 Y1 EXT1 X2 Y2 EXT2   (EXT empty: half the width)
#   via NAME TECH X Y TYPE                      (TECH 1 for a technology via)
#   rect LAYER TYPE X Y DX1 DY1 DX2 DY2         (a patch around a point)

# Opcodes of odb's wire encoding
set wire_opcodes {
    0 path  1 junction  2 short  3 virtual  4 point  5 point_ext
    6 via  7 tech_via  8 rect  9 iterm  10 bterm  11 rule  12 end
}

proc via_object {name tech} {
    if {$tech} {
        return [[[ord::get_db] getTech] findVia $name]
    }
    return [[ord::get_db_block] findVia $name]
}

# The decoder's getRule crashes on a path without a rule, so rules are not
# read: wires with a non-default rule are refused by the caller.
proc wire_elements {wire} {
    global wire_opcodes
    set decoder  [odb::dbWireDecoder]
    set elements {}
    set places   [dict create]
    set layer    ""
    set type     ROUTED
    set last     ""
    $decoder begin $wire
    while {true} {
        set code [dict get $wire_opcodes [$decoder next]]
        switch $code {
            path {
                set layer [[$decoder getLayer] getName]
                set type  [$decoder getWireType]
                set last  ""
            }
            junction - short - virtual {
                set layer [[$decoder getLayer] getName]
                set type  [$decoder getWireType]
                lassign [dict get $places [$decoder getJunctionValue]] x y
                set last [list $x $y ""]
            }
            point - point_ext {
                if {$code eq "point"} {
                    lassign [$decoder getPoint] x y
                    set ext ""
                } else {
                    lassign [$decoder getPoint_ext] x y ext
                }
                if {$last ne ""} {
                    lappend elements [list segment $layer $type {*}$last $x $y $ext]
                }
                set last [list $x $y $ext]
                dict set places [$decoder getJunctionId] [list $x $y]
            }
            via - tech_via {
                set tech [expr {$code eq "tech_via"}]
                set via  [expr {$tech ? [$decoder getTechVia] : [$decoder getVia]}]
                lassign $last x y
                lappend elements [list via [$via getName] $tech $x $y $type]
                set bottom [[$via getBottomLayer] getName]
                set layer  [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
                set last   [list $x $y ""]
                dict set places [$decoder getJunctionId] [list $x $y]
            }
            rect {
                # getRect returns nothing through Tcl: the four offsets are
                # the data of the opcode and of the three that follow it.
                lassign $last x y
                set index [$decoder getJunctionId]
                set offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
                lappend elements [list rect $layer $type $x $y {*}$offsets]
            }
            iterm - bterm - rule {
            }
            end {
                break
            }
        }
    }
    return $elements
}

# Writes the elements as the net's new wire.
proc encode_elements {net elements} {
    set tech    [[ord::get_db] getTech]
    set encoder [odb::dbWireEncoder]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $encoder begin [odb::dbWire_create $net]
    foreach element $elements {
        switch [lindex $element 0] {
            segment {
                lassign $element -> layer type x1 y1 ext1 x2 y2 ext2
                $encoder newPath [$tech findLayer $layer] $type
                foreach {x y ext} [list $x1 $y1 $ext1 $x2 $y2 $ext2] {
                    if {$ext eq ""} {
                        $encoder addPoint $x $y
                    } else {
                        $encoder addPoint $x $y $ext
                    }
                }
            }
            via {
                lassign $element -> name is_tech x y type
                set via [via_object $name $is_tech]
                if {$via eq "NULL"} {
                    error "no via $name"
                }
                $encoder newPath [$via getBottomLayer] $type
                $encoder addPoint $x $y
                if {$is_tech} {
                    $encoder addTechVia $via
                } else {
                    $encoder addVia $via
                }
            }
            rect {
                lassign $element -> layer type x y dx1 dy1 dx2 dy2
                $encoder newPath [$tech findLayer $layer] $type
                $encoder addPoint $x $y
                $encoder addRect $dx1 $dy1 $dx2 $dy2
            }
        }
    }
    $encoder end
}

# Metal and cut boxes of an element: {LAYER X1 Y1 X2 Y2} each
proc element_boxes {element} {
    set tech [[ord::get_db] getTech]
    switch [lindex $element 0] {
        segment {
            lassign $element -> layer type x1 y1 ext1 x2 y2 ext2
            set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
            if {$ext1 eq ""} {
                set ext1 $half
            }
            if {$ext2 eq ""} {
                set ext2 $half
            }
            if {$x1 > $x2 || $y1 > $y2} {
                lassign [list $x2 $y2 $ext2 $x1 $y1 $ext1] x1 y1 ext1 x2 y2 ext2
            }
            if {$y1 == $y2 && $x1 != $x2} {
                return [list [list $layer [expr {$x1 - $ext1}] [expr {$y1 - $half}] [expr {$x2 + $ext2}] [expr {$y1 + $half}]]]
            }
            return [list [list $layer [expr {$x1 - $half}] [expr {$y1 - $ext1}] [expr {$x2 + $half}] [expr {$y2 + $ext2}]]]
        }
        via {
            lassign $element -> name is_tech x y
            set boxes {}
            foreach box [[via_object $name $is_tech] getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
            return $boxes
        }
        rect {
            lassign $element -> layer type x y dx1 dy1 dx2 dy2
            return [list [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]]
        }
    }
}

# Layers that an element draws on, cut layers included
proc element_layers {element} {
    return [lsort -unique [lmap box [element_boxes $element] {lindex $box 0}]]
}

# Pin boxes of an instance pin or a port
proc term_boxes {term} {
    set boxes {}
    if {[string match *dbITerm $term]} {
        foreach pair [$term getGeometries] {
            lassign $pair layer rect
            lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        return $boxes
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Boxes on one layer that overlap or abut
proc boxes_touch {first second} {
    foreach a $first {
        lassign $a layer ax1 ay1 ax2 ay2
        foreach b $second {
            lassign $b other bx1 by1 bx2 by2
            if {$layer eq $other && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
                return 1
            }
        }
    }
    return 0
}

# Pruning
# The elements that touch a lost pin go first. The kept pins must then still
# be joined through the rest, or the net cannot be pruned and the procedure
# returns -1. Segments and vias that end nowhere are then removed one after
# another: one that touches no kept pin and at most one other segment or
# via. Patches (rects) stay wherever a kept segment or via still touches
# them, since they hold minimum areas. Returns the kept elements.
proc prune_elements {elements kept_pins lost_pins} {
    set count [llength $elements]
    set boxes [lmap element $elements {element_boxes $element}]
    set neighbours [dict create]
    for {set i 0} {$i < $count} {incr i} {
        dict set neighbours $i {}
    }
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            if {[boxes_touch [lindex $boxes $i] [lindex $boxes $j]]} {
                dict lappend neighbours $i $j
                dict lappend neighbours $j $i
            }
        }
    }
    set patch    [lmap element $elements {expr {[lindex $element 0] eq "rect"}}]
    set anchored [lmap box $boxes {boxes_touch $box $kept_pins}]
    set removed  [dict create]
    for {set i 0} {$i < $count} {incr i} {
        if {[boxes_touch [lindex $boxes $i] $lost_pins]} {
            dict set removed $i 1
        }
    }

    # Kept pins still joined
    set anchors [lsearch -all $anchored 1]
    if {[llength $anchors] > 0} {
        set reached [dict create [lindex $anchors 0] 1]
        set front   [list [lindex $anchors 0]]
        while {[llength $front] > 0} {
            set next {}
            foreach i $front {
                foreach j [dict get $neighbours $i] {
                    if {![dict exists $removed $j] && ![dict exists $reached $j]} {
                        dict set reached $j 1
                        lappend next $j
                    }
                }
            }
            set front $next
        }
        foreach i $anchors {
            if {[dict exists $removed $i] || ![dict exists $reached $i]} {
                return -1
            }
        }
        for {set i 0} {$i < $count} {incr i} {
            if {![dict exists $reached $i]} {
                dict set removed $i 1
            }
        }
    }

    # Dead ends
    set changed 1
    while {$changed} {
        set changed 0
        for {set i 0} {$i < $count} {incr i} {
            if {[dict exists $removed $i] || [lindex $anchored $i] || [lindex $patch $i]} {
                continue
            }
            set live 0
            foreach j [dict get $neighbours $i] {
                if {![dict exists $removed $j] && ![lindex $patch $j]} {
                    incr live
                }
            }
            if {$live <= 1} {
                dict set removed $i 1
                set changed 1
            }
        }
    }
    # Stubs
    # A kept segment that ran on to a removed element is cut back to the
    # last place where a kept element or pin joins it, so that no stub of
    # the old wire stays over a lost pin.
    set kept {}
    for {set i 0} {$i < $count} {incr i} {
        if {[dict exists $removed $i]} {
            continue
        }
        set element [lindex $elements $i]
        if {[lindex $patch $i]} {
            set held 0
            foreach j [dict get $neighbours $i] {
                if {![dict exists $removed $j] && ![lindex $patch $j]} {
                    set held 1
                }
            }
            if {!$held} {
                continue
            }
        }
        if {[lindex $element 0] eq "segment"} {
            set cut 0
            foreach j [dict get $neighbours $i] {
                if {[dict exists $removed $j]} {
                    set cut 1
                }
            }
            if {$cut} {
                set joins {}
                foreach j [dict get $neighbours $i] {
                    if {![dict exists $removed $j] && ![lindex $patch $j]} {
                        lappend joins [lindex $boxes $j]
                    }
                }
                lappend joins $kept_pins
                set element [trim_segment $element [join $joins]]
            }
        }
        lappend kept $element
    }
    return $kept
}

# A segment cut back to the span where the given boxes touch it, its end
# extensions kept. An end that moves takes the default extension.
proc trim_segment {element boxes} {
    lassign $element kind layer type x1 y1 ext1 x2 y2 ext2
    set horizontal [expr {$y1 == $y2 && $x1 != $x2}]
    set box  [lindex [element_boxes $element] 0]
    set low  ""
    set high ""
    foreach other $boxes {
        if {![boxes_touch [list $box] [list $other]]} {
            continue
        }
        lassign $other -> bx1 by1 bx2 by2
        set from [expr {$horizontal ? max($bx1, min($x1, $x2)) : max($by1, min($y1, $y2))}]
        set to   [expr {$horizontal ? min($bx2, max($x1, $x2)) : min($by2, max($y1, $y2))}]
        set middle [expr {($from + $to) / 2}]
        set low  [expr {$low eq "" ? $middle : min($low, $middle)}]
        set high [expr {$high eq "" ? $middle : max($high, $middle)}]
    }
    if {$low eq ""} {
        return $element
    }
    if {$x1 > $x2 || $y1 > $y2} {
        lassign [list $x2 $y2 $ext2 $x1 $y1 $ext1] x1 y1 ext1 x2 y2 ext2
    }
    if {$horizontal} {
        set ext1 [expr {$low == $x1 ? $ext1 : ""}]
        set ext2 [expr {$high == $x2 ? $ext2 : ""}]
        return [list segment $layer $type $low $y1 $ext1 $high $y2 $ext2]
    }
    set ext1 [expr {$low == $y1 ? $ext1 : ""}]
    set ext2 [expr {$high == $y2 ? $ext2 : ""}]
    return [list segment $layer $type $x1 $low $ext1 $x2 $high $ext2]
}

# Length of the segments in um
proc elements_length {elements} {
    set length 0
    foreach element $elements {
        if {[lindex $element 0] eq "segment"} {
            lassign $element -> layer type x1 y1 ext1 x2 y2 ext2
            incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        }
    }
    return [expr {double($length) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Stitching
# The extraction joins a wire's paths only where their points meet, so a
# segment that another element of the net ends on, away from its own ends,
# is split there. A branch that lands on the middle of a kept segment then
# joins the kept wire in the parasitics as it does in the layout.
proc stitch_elements {elements} {
    set points [dict create]
    foreach element $elements {
        switch [lindex $element 0] {
            segment {
                lassign $element -> layer type x1 y1 ext1 x2 y2 ext2
                dict lappend points $layer [list $x1 $y1] [list $x2 $y2]
            }
            via {
                lassign $element -> name is_tech x y
                set via [via_object $name $is_tech]
                dict lappend points [[$via getBottomLayer] getName] [list $x $y]
                dict lappend points [[$via getTopLayer] getName] [list $x $y]
            }
        }
    }
    set stitched {}
    foreach element $elements {
        if {[lindex $element 0] ne "segment"} {
            lappend stitched $element
            continue
        }
        lassign $element -> layer type x1 y1 ext1 x2 y2 ext2
        set cuts {}
        if {[dict exists $points $layer]} {
            foreach point [lsort -unique [dict get $points $layer]] {
                lassign $point x y
                if {$y1 == $y2 && $y == $y1 && $x > min($x1, $x2) && $x < max($x1, $x2)} {
                    lappend cuts $x
                } elseif {$x1 == $x2 && $x == $x1 && $y > min($y1, $y2) && $y < max($y1, $y2)} {
                    lappend cuts $y
                }
            }
        }
        if {[llength $cuts] == 0} {
            lappend stitched $element
            continue
        }
        if {$x1 > $x2 || $y1 > $y2} {
            lassign [list $x2 $y2 $ext2 $x1 $y1 $ext1] x1 y1 ext1 x2 y2 ext2
        }
        set horizontal [expr {$y1 == $y2}]
        set from [list $x1 $y1 $ext1]
        foreach cut [lsort -integer $cuts] {
            set to [expr {$horizontal ? [list $cut $y1 ""] : [list $x1 $cut ""]}]
            lappend stitched [list segment $layer $type {*}$from {*}$to]
            set from $to
        }
        lappend stitched [list segment $layer $type {*}$from $x2 $y2 $ext2]
    }
    return $stitched
}
