# ------------------------------------------------------------------------------
# eco2_route.tcl   ECO 2 routes on the free metal layers
# ------------------------------------------------------------------------------

# A scratch session. It reads the edited top as DEF, turns every wire that
# ECO 2 keeps into special wiring, routes the nets that the edit stage
# listed on the free layers, and writes their wires to eco2_routes.tcl for
# the splice stage. Its own database is thrown away.
#
# The detailed router rips up and reroutes any regular net near a change,
# neighbours and clock nets included, and neither a FIXED wire type nor
# dont_touch stops it. Special wiring it leaves alone, so only the listed
# nets stay regular here. The session starts from DEF because the router
# stopped on special wiring made in a session read from the database.
source flow/openroad/load.tcl
source flow/openroad/eco2_wires.tcl

set report [open_report eco2_route]
set start  [clock seconds]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $sram_kit/lef/$sram.lef
}
foreach partition $partitions {
    read_lef $build_root/$partition/$partition_views/antenna/$partition.lef
}
read_def $build/eco2_edit.def

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# Free layers
set route_layer_min  Metal2
set route_layer_max  Metal4
set free_layers      {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4}
set release_rounds   3

# ------------------------------------------------------------------------------
# Nets of the change
# ------------------------------------------------------------------------------

set channel [open $build/eco2_nets.tcl]
set plan [split [string trim [read $channel]] \n]
close $channel

set routed_nets {}
set branch_nets [dict create]
foreach entry $plan {
    set kind [lindex $entry 0]
    set name [lindex $entry 1]
    if {[$block findNet $name] eq "NULL"} {
        error "the DEF has no net $name"
    }
    lappend routed_nets $name
    if {$kind eq "branch"} {
        dict set branch_nets $name [lrange $entry 2 end]
    }
}

# ------------------------------------------------------------------------------
# Frozen wiring as special wiring
# ------------------------------------------------------------------------------

# Each kept wire becomes special boxes of its own net, element by element,
# so that the router sees it as fixed metal of that net.
proc special_wire {net elements} {
    set tech    [[ord::get_db] getTech]
    set special [odb::dbSWire_create $net ROUTED]
    foreach element $elements {
        if {[lindex $element 0] eq "via"} {
            lassign $element -> name is_tech x y
            odb::dbSBox_create $special [via_object $name $is_tech] $x $y NONE
            continue
        }
        foreach box [element_boxes $element] {
            lassign $box layer x1 y1 x2 y2
            odb::dbSBox_create $special [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
        }
    }
}

proc freeze_wire {net} {
    set elements [wire_elements [$net getWire]]
    special_wire $net $elements
    odb::dbWire_destroy [$net getWire]
    return [llength $elements]
}

set frozen_nets     0
set frozen_elements 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [$net getName] in $routed_nets} {
        continue
    }
    incr frozen_elements [freeze_wire $net]
    $net setSpecial
    incr frozen_nets
}
report_line $report "kept wires made special: $frozen_nets nets, $frozen_elements elements"

# Branches
# A net that keeps its wire is routed here from its anchor pin to its new
# pins alone, and its other pins leave the scratch net. Its kept wire
# stays on the net as special wiring, which the router connects to and
# keeps clear, but the global router skips a net with special wiring. The
# kept wire is therefore taken off for each global route and put back for
# the detailed route.
set branch_elements [dict create]
dict for {name pins} $branch_nets {
    lassign $pins anchor new_pins
    set net  [$block findNet $name]
    set keep [concat [list $anchor] $new_pins]
    dict set branch_elements $name [wire_elements [$net getWire]]
    odb::dbWire_destroy [$net getWire]
    set left 0
    foreach term [$net getITerms] {
        if {"[[$term getInst] getName]/[[$term getMTerm] getName]" ni $keep} {
            $term disconnect
            incr left
        }
    }
    foreach term [$net getBTerms] {
        if {[$term getName] ni $keep} {
            $term disconnect
            incr left
        }
    }
    report_line $report "$name: branch from $anchor to [join $new_pins {, }], [llength [dict get $branch_elements $name]] fixed elements, $left pins left out"
}

proc attach_branch_wires {} {
    global block branch_elements
    dict for {name elements} $branch_elements {
        special_wire [$block findNet $name] $elements
    }
}

proc detach_branch_wires {} {
    global block branch_elements
    dict for {name elements} $branch_elements {
        [$block findNet $name] destroySWires
    }
}

# ------------------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------------------

set_routing_layers -signal $route_layer_min-$route_layer_max -clock $route_layer_min-$route_layer_max
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Kept nets that a violation names
# A route of the change can find a pin's only access blocked by a kept
# wire that was drawn for the old access pattern of the cell. Such a kept
# net is released and routed again whole, if it lies on the free layers and
# is no clock net, and the change is routed once more. Returns no net when
# any named net cannot be released.
proc releasable_nets {drc_report} {
    global routed_nets free_layers
    set block   [ord::get_db_block]
    set channel [open $drc_report]
    set text    [read $channel]
    close $channel
    set names {}
    foreach {-> sources} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} $text] {
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni $routed_nets} {
                lappend names $name
            }
        }
    }
    set released {}
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            return {}
        }
        foreach term [$net getITerms] {
            if {[[$term getMTerm] getSigType] eq "CLOCK"} {
                return {}
            }
        }
        foreach special [$net getSWires] {
            foreach box [$special getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$box getTechLayer] getName]]
                }
                foreach layer $layers {
                    if {$layer ni $free_layers} {
                        return {}
                    }
                }
            }
        }
        lappend released $net
    }
    return $released
}

set released_nets {}
set round 1
while {true} {
    detach_branch_wires
    utl::teeStringBegin
    global_route -verbose -congestion_report_file $build/reports/eco2_route_congestion.rpt
    report_routing_table $report [utl::teeStringEnd]
    foreach name $routed_nets {
        if {[llength [[$block findNet $name] getGuides]] == 0} {
            error "the global router left $name without guides"
        }
    }
    attach_branch_wires

    set route_start [clock seconds]
    utl::teeStringBegin
    detailed_route \
        -output_drc      $build/reports/eco2_route_drc.rpt \
        -droute_end_iter $route_end_iteration \
        -verbose         1
    set messages [utl::teeStringEnd]
    set violations ""
    foreach line [split $messages \n] {
        regexp {Number of violations = (\d+)} $line -> violations
    }
    if {$violations eq ""} {
        error "detailed_route reported no violation count"
    }
    report_line $report "route $round: $violations violations, [expr {[clock seconds] - $route_start}] s"
    if {$violations == 0} {
        break
    }
    set released [releasable_nets $build/reports/eco2_route_drc.rpt]
    if {[llength $released] == 0 || $round >= $release_rounds} {
        error "the ECO routes end with $violations violations ($build/reports/eco2_route_drc.rpt)"
    }
    foreach net $released {
        $net destroySWires
        $net clearSpecial
        lappend routed_nets [$net getName]
        lappend released_nets [$net getName]
        report_line $report "released to be routed again whole: [$net getName]"
    }
    incr round
}

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------

# Each routed net's wire as elements. A net of the change or a released
# net is routed whole in the splice, and a branch joins its kept wire.
set channel [open $build/eco2_routes.tcl w]
set vias [dict create]
foreach name $routed_nets {
    set net  [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "$name has no wire after routing"
    }
    set elements [wire_elements $wire]
    set layers   [lsort -unique [join [lmap element $elements {element_layers $element}]]]
    set above    [lmap layer $layers {expr {$layer in $free_layers ? [continue] : $layer}}]
    if {[llength $above] > 0} {
        error "$name was routed on [join $above {, }]"
    }
    foreach element $elements {
        if {[lindex $element 0] eq "via" && ![lindex $element 2]} {
            dict set vias [lindex $element 1] 1
        }
    }
    puts $channel [list net $name [expr {[dict exists $branch_nets $name] ? "branch" : "route"}] $elements]
    report_line $report [format "%s: %.1f um on %s%s" $name [elements_length $elements] [join $layers {, }] \
        [expr {$name in $released_nets ? ", released" : ""}]]
}

# Generated vias, by their boxes, for the splice stage to create
foreach name [dict keys $vias] {
    set via [$block findVia $name]
    puts $channel [list via $name [lmap box [$via getBoxes] \
        {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]]
}
close $channel
report_line $report "released nets [llength $released_nets], routed nets [llength $routed_nets]"
report_line $report "stage time [expr {[clock seconds] - $start}] s"
close $report
