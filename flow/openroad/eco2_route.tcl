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
# nets stay regular here. The session reads the DEF, since special wiring
# made in a session read from the database is known to crash the router.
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
set release_rounds   10
set diode_reach      400.0
set route_iterations 20

# ------------------------------------------------------------------------------
# Nets of the change
# ------------------------------------------------------------------------------

set channel [open $build/eco2_nets.tcl]
set plan [split [string trim [read $channel]] \n]
close $channel

# Kept nets that earlier rounds released are routed whole.
set release_file $build/eco2_released.txt
set released_nets {}
if {[file exists $release_file]} {
    set channel [open $release_file]
    set released_nets [split [string trim [read $channel]] \n]
    close $channel
}
set round [expr {[info exists ::env(ROUTE_ROUND)] ? $::env(ROUTE_ROUND) : 1}]

set routed_nets {}
set branch_nets [dict create]
foreach name $released_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "the DEF has no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend plan [list route $name]
}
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

# Spare diodes that earlier rounds joined to nets of the change
set diode_file $build/eco2_diodes.txt
set diodes {}
if {[file exists $diode_file]} {
    set channel [open $diode_file]
    set diodes [split [string trim [read $channel]] \n]
    close $channel
}
foreach entry $diodes {
    lassign $entry diode name
    set inst [$block findInst $diode]
    $inst setDoNotTouch 0
    [$inst findITerm A] connect [$block findNet $name]
    if {[dict exists $branch_nets $name]} {
        lassign [dict get $branch_nets $name] anchor new_pins
        dict set branch_nets $name [list $anchor [concat $new_pins [list $diode/A]]]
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
# pins alone, and its other pins leave the scratch net. The router ignores
# special wiring on a regular net, so the kept wire goes onto a special net
# of its own, where it is fixed metal that the branch keeps clear of. The
# elements at the anchor pin, and those that touch them, are left off it,
# since the branch must reach that pin through them.
set branch_elements [dict create]
set left_out        [dict create]
set kept_holders    [dict create]
dict for {name pins} $branch_nets {
    lassign $pins anchor new_pins
    set net      [$block findNet $name]
    set keep     [concat [list $anchor] $new_pins]
    set elements [wire_elements [$net getWire]]
    dict set branch_elements $name $elements
    odb::dbWire_destroy [$net getWire]

    set anchor_term  [expr {[string first / $anchor] >= 0 ? [$block findITerm $anchor] : [$block findBTerm $anchor]}]
    set anchor_boxes [term_boxes $anchor_term]
    set near {}
    foreach element $elements {
        if {[boxes_touch [element_boxes $element] $anchor_boxes]} {
            lappend near $element
        }
    }
    set near_boxes [join [lmap element $near {element_boxes $element}]]
    set fixed_part {}
    foreach element $elements {
        if {$element ni $near && ![boxes_touch [element_boxes $element] $near_boxes]} {
            lappend fixed_part $element
        }
    }
    set holder [odb::dbNet_create $block eco2_kept_[dict size $kept_holders]]
    $holder setSpecial
    special_wire $holder $fixed_part
    dict set kept_holders $name $holder

    set left 0
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set pin [expr {[string match *dbITerm $term] ? "[[$term getInst] getName]/[[$term getMTerm] getName]" : [$term getName]}]
        if {$pin ni $keep} {
            $term disconnect
            dict lappend left_out $name $term
            incr left
        }
    }
    report_line $report "$name: branch from $anchor to [join $new_pins {, }], [llength $fixed_part] of [llength $elements] kept elements fixed, $left pins left out"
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
# wire that was drawn when the pin was tied or open, such as a tie net's
# trunk over a spare's inputs. Such a kept net is released and routed again
# whole if it lies on the free layers and is no clock net, and the change
# is routed once more.
proc releasable_nets {drc_report} {
    global routed_nets free_layers
    set block   [ord::get_db_block]
    set channel [open $drc_report]
    set text    [read $channel]
    close $channel
    set names {}
    # The sources are split on blanks, not read as a list, which would
    # take the backslashes out of escaped names.
    foreach {-> sources} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} $text] {
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni $routed_nets} {
                lappend names $name
            }
        }
    }
    set released {}
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set free 1
        foreach term [$net getITerms] {
            if {[[$term getMTerm] getSigType] eq "CLOCK"} {
                set free 0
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
                        set free 0
                    }
                }
            }
        }
        if {$free} {
            lappend released $net
        }
    }
    return $released
}

# One global and detailed route a session. Where violations name kept
# nets that can be released, they are added to the release list and the
# session ends without wires; make starts the next round, which reads the
# DEF afresh, since a second global route in one session left the released
# nets without guides (DRT-0218).
utl::teeStringBegin
global_route -verbose -congestion_report_file $build/reports/eco2_route_congestion.rpt
report_routing_table $report [utl::teeStringEnd]
foreach name $routed_nets {
    if {[llength [[$block findNet $name] getGuides]] == 0} {
        error "the global router left $name without guides"
    }
}

set route_start [clock seconds]
utl::teeStringBegin
detailed_route \
    -output_drc      $build/reports/eco2_route_drc.rpt \
    -droute_end_iter $route_iterations \
    -verbose         1
set messages [utl::teeStringEnd]
set violations ""
foreach line [split $messages \n] {
    regexp {Number of violations = (\d+)} $line -> violations
}
if {$violations eq ""} {
    error "detailed_route reported no violation count"
}
report_line $report "round $round: $violations violations, [expr {[clock seconds] - $route_start}] s"
if {$violations > 0} {
    set released [releasable_nets $build/reports/eco2_route_drc.rpt]
    if {[llength $released] == 0 || $round >= $release_rounds} {
        error "the ECO routes end with $violations violations ($build/reports/eco2_route_drc.rpt)"
    }
    set channel [open $release_file a]
    foreach net $released {
        puts $channel [$net getName]
        report_line $report "released to be routed again whole: [$net getName]"
    }
    close $channel
    close $report
    exit
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# Each branch net is made whole again for the check: its new wire is kept
# aside, its pins come back, and its kept wire joins the new one as regular
# wiring. A net that breaks a ratio gets the nearest free spare diode within
# diode_reach of its first failing pin, and the change is routed again with
# it.
set new_wires [dict create]
foreach name $routed_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        error "$name has no wire after routing"
    }
    dict set new_wires $name [wire_elements $wire]
}
dict for {name elements} $branch_elements {
    set net [$block findNet $name]
    [dict get $kept_holders $name] destroySWires
    foreach term [expr {[dict exists $left_out $name] ? [dict get $left_out $name] : {}}] {
        $term connect $net
    }
    encode_elements $net [concat $elements [dict get $new_wires $name]]
}
utl::teeStringBegin
check_antennas -report_file $build/reports/eco2_route_antennas.rpt
set antenna_nets [report_antennas $report [utl::teeStringEnd]]
if {$antenna_nets > 0} {
    set channel [open $build/reports/eco2_route_antennas.rpt]
    set failing [dict create]
    set net_name ""
    set pin_name ""
    foreach line [split [read $channel] \n] {
        regexp {^\s*Net:\s*(\S+)} $line -> net_name
        regexp {^\s*Pin:\s*(\S+)} $line -> pin_name
        if {[string match *VIOLATED* $line] && ![dict exists $failing $net_name]} {
            dict set failing $net_name $pin_name
        }
    }
    close $channel
    set used [lmap entry $diodes {lindex $entry 0}]
    set free_diodes {}
    foreach inst [$block getInsts] {
        if {[string match spare_*_diode_* [$inst getName]] && [[$inst findITerm A] getNet] eq "NULL" && [$inst getName] ni $used} {
            lappend free_diodes $inst
        }
    }
    # A diode far from the failing pin only lengthens the net, so none is
    # taken beyond diode_reach. A net left failing is reported and left to
    # the sign-off antenna check.
    set joined 0
    if {$round < $release_rounds} {
        set channel [open $diode_file a]
        dict for {net_name pin_name} $failing {
            set term [$block findITerm $pin_name]
            lassign [$term getAvgXY] found x y
            set best  ""
            set reach ""
            foreach inst $free_diodes {
                lassign [$inst getLocation] diode_x diode_y
                set distance [expr {abs($diode_x - $x) + abs($diode_y - $y)}]
                if {$distance <= [ord::microns_to_dbu $diode_reach] && ($reach eq "" || $distance < $reach)} {
                    set reach $distance
                    set best  $inst
                }
            }
            if {$best eq ""} {
                report_line $report [format "%s breaks a ratio at %s: no free spare diode within %.0f um" $net_name $pin_name $diode_reach]
                continue
            }
            set free_diodes [lsearch -all -inline -not -exact $free_diodes $best]
            puts $channel [list [$best getName] $net_name]
            report_line $report [format "%s breaks a ratio at %s: spare diode %s, %.1f um away" \
                $net_name $pin_name [$best getName] [ord::dbu_to_microns $reach]]
            incr joined
        }
        close $channel
    }
    if {$joined > 0} {
        close $report
        exit
    }
    report_line $report "antenna: $antenna_nets nets of the change break a ratio with no spare diode left near them (eco2_route_antennas.rpt), left to the sign-off check"
}

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------

# Each routed net's wire as elements. A net of the change or a released
# net is routed whole in the splice, and a branch joins its kept wire.
set channel [open $build/eco2_routes.tcl w]
set vias [dict create]
foreach entry $diodes {
    puts $channel [list diode {*}$entry]
}
foreach name $routed_nets {
    set elements [dict get $new_wires $name]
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
