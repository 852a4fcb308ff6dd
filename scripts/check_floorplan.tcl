# ------------------------------------------------------------------------------
# check_floorplan.tcl   Placed design held to floorplan and scan targets
# ------------------------------------------------------------------------------

set level    $::env(LEVEL)
set database $::env(DATABASE)
source flow/$level.cfg.tcl

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set checks 0
set misses 0
proc verdict {passed text} {
    global checks misses
    incr checks
    if {$passed} {
        puts "pass  $text"
    } else {
        puts "MISS  $text"
        incr misses
    }
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc inside {box x y} {
    return [expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set ratio [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($ratio - $aspect_ratio) <= 0.01 * $aspect_ratio}] \
    "outline [format {%.2f x %.2f} [um [$die dx]] [um [$die dy]]] um, ratio [format %.3f $ratio] (target $aspect_ratio)"

set cell_area  0.0
set spare_area 0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[string match spare_* [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
        }
    }
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set placed_utilization [expr {$cell_area / $free_area}]

set start [odb::dbDoubleProperty_find $block start_utilization]
if {$start eq "NULL"} {
    verdict 0 "starting utilization recorded at the floorplan"
} else {
    set start_utilization [$start getValue]
    verdict [expr {abs($start_utilization - $utilization) <= 0.02}] \
        "starting utilization [format %.1f [expr {100 * $start_utilization}]]% (target [format %.0f [expr {100 * $utilization}]]% within 2 points)"
}
verdict [expr {$placed_utilization < $place_density}] \
    "placed utilization [format %.1f [expr {100 * $placed_utilization}]]%, spare cells [format %.1f [expr {100 * $spare_area / $free_area}]] points of it (below the placement density of [format %.0f [expr {100 * $place_density}]]%)"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set grid [$tech getManufacturingGrid]
foreach inst $macros {
    set box [$inst getBBox]
    verdict [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]
                   && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 && [$inst isFixed]}] \
        "macro [$inst getName] fixed inside the core, on the manufacturing grid"
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            verdict 0 "macro [$inst getName] overlaps [$other getName]"
        }
    }
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

if {$level eq "rpd_part"} {

    # Bank column
    set banks [instances_of [lindex $srams 0]]
    verdict [expr {[llength $banks] == 4}] "four banks of [lindex $srams 0]"
    set south [um [$core yMin]]
    foreach bank $banks orient $bank_orients {
        set box [$bank getBBox]
        verdict [expr {[$bank getOrient] eq $orient && [$box xMin] == [$core xMin]}] \
            "[$bank getName] [$bank getOrient] on the west edge (plan $orient, N and FS only)"
    }
    set bank_ys [lmap bank $banks {[$bank getBBox] yMin}]
    verdict [expr {$bank_ys eq [lsort -integer $bank_ys]}] "banks stacked from south to north by name"

    # Pin channels
    # A capture register is a flip-flop whose D pin a bank's A_DOUT drives.
    set captures [dict create]
    foreach bank $banks {
        foreach iterm [$bank getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[[$load getMTerm] getName] eq "D"} {
                    dict lappend captures [$bank getName] [$load getInst]
                }
            }
        }
    }
    set capture_names [dict create]
    dict for {bank insts} $captures {
        foreach inst $insts {
            dict set capture_names [$inst getName] $bank
        }
    }

    foreach pair {0 1} {
        set lower  [[lindex $banks [expr {2 * $pair}]] getBBox]
        set upper  [[lindex $banks [expr {2 * $pair + 1}]] getBBox]
        set height [um [expr {[$upper yMin] - [$lower yMax]}]]
        verdict [expr {abs($height - $channel_height) <= 1.0}] \
            "channel$pair [format %.2f $height] um between its banks (plan $channel_height)"
        set region [$block findRegion channel$pair]
        if {$region eq "NULL"} {
            verdict 0 "channel$pair region"
            continue
        }
        set box [lindex [$region getBoundaries] 0]
        set edge_gap [ord::microns_to_dbu [expr {3.78 + [lindex $macro_halo 1]}]]
        verdict [expr {[$region getRegionType] eq "EXCLUSIVE" && [$box yMin] >= [$lower yMax] && [$box yMin] - [$lower yMax] < $edge_gap
                       && [$box yMax] <= [$upper yMin] && [$upper yMin] - [$box yMax] < $edge_gap}] \
            "channel$pair exclusive region spans the channel's rows"
        set intruders {}
        set members   0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            lassign [center $inst] x y
            if {![inside $box $x $y]} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {[dict exists $capture_names [$inst getName]] || [string match sg13g2_tie* $master] || [string match sg13g2_buf_* $master]
                    || [string match spare_* [$inst getName]]} {
                incr members
            } else {
                lappend intruders [$inst getName]
            }
        }
        verdict [expr {[llength $intruders] == 0}] \
            "channel$pair holds only capture registers, ties, buffers and spares ($members cells[if {[llength $intruders]} {format {, intruders %s} [lrange $intruders 0 4]}])"
    }
    foreach bank $banks index {0 1 2 3} {
        set pair    [expr {$index / 2}]
        set region  [$block findRegion channel$pair]
        set count   0
        set outside 0
        if {[dict exists $captures [$bank getName]]} {
            foreach inst [dict get $captures [$bank getName]] {
                incr count
                lassign [center $inst] x y
                if {$region eq "NULL" || ![inside [lindex [$region getBoundaries] 0] $x $y]} {
                    incr outside
                }
            }
        }
        verdict [expr {$count == 32 && $outside == 0}] "[$bank getName]: $count capture registers, $outside outside channel$pair"
    }

    # Back-to-back gap
    # The strip between the backs of the two pairs holds no row west of the
    # logic column.
    set gap_bottom [[[lindex $banks 1] getBBox] yMax]
    set gap_top    [[[lindex $banks 2] getBBox] yMin]
    set column_east [[[lindex $banks 1] getBBox] xMax]
    set rows 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $gap_bottom && [$box yMax] <= $gap_top && [$box xMin] < $column_east} {
            incr rows
        }
    }
    verdict [expr {$rows == 0}] \
        "no row beside the bank backs in the [format %.2f [um [expr {$gap_top - $gap_bottom}]]] um gap between the pairs ($rows found)"

} else {

    # Partition array
    set parts [instances_of [lindex $partitions 0]]
    verdict [expr {[llength $parts] == 4}] "four instances of [lindex $partitions 0]"
    set die_center_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set die_center_y [expr {([$die yMin] + [$die yMax]) / 2}]
    foreach inst $parts slot $part_slots {
        lassign $slot column row orient
        lassign [center $inst] x y
        set placed_column [expr {$x < $die_center_x ? "west" : "east"}]
        set placed_row    [expr {$y < $die_center_y ? "south" : "north"}]
        verdict [expr {[$inst getOrient] eq $orient && $placed_column eq $column && $placed_row eq $row}] \
            "[$inst getName] [$inst getOrient] $placed_column $placed_row (plan $orient $column $row)"
    }

    # FIFO orientation
    # N and FS only, with one written exception: the west layout turns the
    # FIFO to R90, because in the west strip its pin edge must face east
    # across the corridor, and the strip is then as wide as the macro is
    # short. Its Metal4 supply pins then run along x and are crossed by a
    # TopMetal1 macro grid instead of Metal5 straps.
    set fifos {}
    foreach sram $srams {
        lappend fifos {*}[instances_of $sram]
    }
    set planned_orient [dict get $fifo_orients $top_layout]
    foreach fifo $fifos {
        set orient [$fifo getOrient]
        if {$top_layout eq "west"} {
            verdict [expr {$orient eq $planned_orient}] \
                "[$fifo getName] $orient (plan $planned_orient, the west layout's written exception to N and FS)"
        } else {
            verdict [expr {$orient in {R0 MX} && $orient eq $planned_orient}] \
                "[$fifo getName] $orient (plan $planned_orient, N and FS only)"
        }
    }

    # FIFO read-data registers
    # Each flip-flop whose D pin the FIFO's A_DOUT drives directly is fixed
    # in the first row or site column clear of the halo at the pin edge,
    # centered on its pin within half a site on a north or south edge, or in
    # the row level with its pin on an east or west edge, and clear of the
    # others. The FIFO's tie cells are fixed within tie_reach of their pins.
    lassign $macro_halo halo_x halo_y
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach fifo $fifos {
        set fifo_box  [$fifo getBBox]
        set registers {}
        set ties      {}
        foreach iterm [$fifo getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set inst [$other getInst]
                set master [[$inst getMaster] getName]
                if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [[$other getMTerm] getName] eq "D" && [string match sg13g2_*df* $master]} {
                    lappend registers $inst $iterm
                } elseif {$master in {sg13g2_tielo sg13g2_tiehi}} {
                    lappend ties $inst $iterm
                }
            }
        }
        set loose   {}
        set astray  {}
        set edges   {}
        set boxes   {}
        foreach {inst pin} $registers {
            set box     [$inst getBBox]
            set pin_box [$pin getBBox]
            set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            set to_edge [dict create \
                north [expr {[$fifo_box yMax] - $pin_y}] south [expr {$pin_y - [$fifo_box yMin]}] \
                east  [expr {[$fifo_box xMax] - $pin_x}] west  [expr {$pin_x - [$fifo_box xMin]}]]
            set edge [lindex [lsort -stride 2 -index 1 -integer $to_edge] 0]
            dict incr edges $edge
            switch $edge {
                north { set gap [expr {[$box yMin] - [$fifo_box yMax]}]; set halo $halo_y; set step $row_height }
                south { set gap [expr {[$fifo_box yMin] - [$box yMax]}]; set halo $halo_y; set step $row_height }
                east  { set gap [expr {[$box xMin] - [$fifo_box xMax]}]; set halo $halo_x; set step $site_width }
                west  { set gap [expr {[$fifo_box xMin] - [$box xMax]}]; set halo $halo_x; set step $site_width }
            }
            set halo [ord::microns_to_dbu $halo]
            if {$edge in {north south}} {
                set centered [expr {2 * abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) <= $site_width}]
            } else {
                set centered [expr {$pin_y >= [$box yMin] && $pin_y < [$box yMax]}]
            }
            if {![$inst isFixed]} {
                lappend loose [$inst getName]
            }
            if {$gap < $halo || $gap >= $halo + $step || !$centered} {
                lappend astray [$inst getName]
            }
            lappend boxes $box
        }
        set overlaps 0
        foreach first $boxes {
            foreach second $boxes {
                if {$first ne $second && [$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
                    && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
                    incr overlaps
                }
            }
        }
        set count [expr {[llength $registers] / 2}]
        verdict [expr {$count == 32 && [llength $loose] == 0 && [llength $astray] == 0 && $overlaps == 0 && [dict size $edges] == 1}] \
            "FIFO read-data registers of [$fifo getName]: $count of 32 at its [dict keys $edges] pin edge, [llength $loose] not fixed, [llength $astray] off their pins, [expr {$overlaps / 2}] overlaps[if {[llength $astray]} {format {, first %s} [lindex $astray 0]}]"

        set far   0
        set reach 0
        foreach {inst pin} $ties {
            set box      [$inst getBBox]
            set pin_box  [$pin getBBox]
            set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin_box xMin] + [$pin_box xMax]) / 2)
                                  + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin_box yMin] + [$pin_box yMax]) / 2)}]]
            set reach [expr {max($reach, $distance)}]
            if {![$inst isFixed] || $distance > $tie_reach} {
                incr far
            }
        }
        verdict [expr {$far == 0}] \
            "FIFO tie cells of [$fifo getName]: [expr {[llength $ties] / 2}] fixed within $tie_reach um of their pins, farthest [format %.1f $reach] um ($far astray)"
    }

    # Column channel
    set west [lsort -integer [lmap inst $parts {expr {[[$inst getBBox] xMax]}}]]
    set east [lsort -integer [lmap inst $parts {expr {[[$inst getBBox] xMin]}}]]
    set channel_west [lindex $west 0]
    set channel_east [lindex $east end]
    set width [um [expr {$channel_east - $channel_west}]]
    verdict [expr {$width > 0 && $width <= 40.0}] "column channel [format %.2f $width] um (at most 40)"
    set rows 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $channel_west && [$box xMax] <= $channel_east} {
            incr rows
        }
    }
    set cells 0
    foreach inst [$block getInsts] {
        lassign [center $inst] x y
        if {![[$inst getMaster] isBlock] && $x > $channel_west && $x < $channel_east} {
            foreach part $parts {
                set box [$part getBBox]
                if {$y > [$box yMin] && $y < [$box yMax]} {
                    incr cells
                    break
                }
            }
        }
    }
    verdict [expr {$rows == 0 && $cells == 0}] "column channel plain ($rows rows, $cells cells)"

    # Side strips
    set array_west   [lindex [lsort -integer [lmap inst $parts {expr {[[$inst getBBox] xMin]}}]] 0]
    set array_east   [lindex [lsort -integer [lmap inst $parts {expr {[[$inst getBBox] xMax]}}]] end]
    set spine_bottom [lindex [lsort -integer [lmap inst $parts {expr {[[$inst getBBox] yMax]}}]] 0]
    set spine_top    [lindex [lsort -integer [lmap inst $parts {expr {[[$inst getBBox] yMin]}}]] end]
    set reach        [ord::microns_to_dbu $strip_reach]
    set far 0
    foreach inst [$block getInsts] {
        lassign [center $inst] x y
        if {[[$inst getMaster] isBlock] || ($x >= $array_west && $x <= $array_east)
            || ($y >= $spine_bottom - $reach && $y <= $spine_top + $reach)} {
            continue
        }
        set corridor 0
        foreach fifo $fifos {
            set box [$fifo getBBox]
            if {$top_layout eq "west" && $x > [$box xMax] && $x < $array_west && $y >= [$box yMin] && $y <= [$box yMax]} {
                set corridor 1
            }
        }
        if {!$corridor} {
            incr far
        }
    }
    verdict [expr {$far == 0}] \
        "side strips hold cells only within $strip_reach um of the spine[if {$top_layout eq "west"} {format { or in the FIFO's corridor}}] ($far beyond)"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set found [dict create]
dict for {edge names} $pin_edges {
    dict set found $edge {}
    foreach name $names {
        foreach bterm [$block getBTerms] {
            if {[$bterm getName] ne $name && ![regexp [format {^%s\[\d+\]$} $name] [$bterm getName]]} {
                continue
            }
            set box [$bterm getBBox]
            switch $edge {
                north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
                south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
                west  { set on_edge [expr {[$box xMin] == [$die xMin]}] }
                east  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
            }
            set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
            if {!$on_edge || $layer ne $pin_layer} {
                verdict 0 "port [$bterm getName] on the $edge edge on $pin_layer"
            }
            dict lappend found $edge [$bterm getName]
        }
    }
    verdict [expr {[llength [dict get $found $edge]] > 0}] "[llength [dict get $found $edge]] ports on the $edge edge on $pin_layer"
}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
set placed_ports 0
dict for {edge names} $found {
    incr placed_ports [llength $names]
}
verdict [expr {$placed_ports == $signal_ports}] "every signal port on its planned edge ($placed_ports of $signal_ports)"

if {$level eq "rpd_part"} {
    set logic_west [lindex [lsort -integer [lmap bank $banks {expr {[[$bank getBBox] xMax]}}]] end]
    set west_pin [um [$die xMax]]
    foreach name [dict get $found north] {
        set west_pin [expr {min($west_pin, [um [[[$block findBTerm $name] getBBox] xMin]])}]
    }
    verdict [expr {$west_pin > [um $logic_west]}] \
        "north pins east of the bank column (westmost at [format %.2f $west_pin] um, column ends at [format %.2f [um $logic_west]])"
    set clock_x [um [[[$block findBTerm clk] getBBox] xMax]]
    verdict [expr {[um [$die xMax]] - $clock_x <= $pin_corner_gap + $pin_pitch}] \
        "clk [format %.2f [expr {[um [$die xMax]] - $clock_x}]] um from the north-east corner"
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# The layer limits of the specification
set channel [open signoff/$level.limits.toml]
set limits [read $channel]
close $channel
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer

set max_layer [$block getMaxRoutingLayer]
set max_name  [[$tech findRoutingLayer $max_layer] getName]
verdict [expr {$max_name eq $top_layer && $signal_layer_max eq $top_layer}] \
    "signal routing up to $max_name in the database, $signal_layer_max in the settings (specification $top_layer)"
verdict [expr {$grid_pin_layer eq $top_supply_layer}] "supply pins on $grid_pin_layer (specification $top_supply_layer)"
set supply_top [[$tech findLayer $top_supply_layer] getRoutingLevel]
set above 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $supply_top} {
                incr above
            }
        }
    }
}
verdict [expr {$above == 0}] "no supply wire above $top_supply_layer ($above found)"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# A flip-flop's domain is the clock port that its CLK pin traces back to.
proc clock_port {net} {
    while {true} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
}

# Scan data loads of a net, through the buffers that repair added
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend loads [list flop $inst]
        } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $pin eq "A"} {
            lappend loads {*}[scan_loads [[$inst findITerm X] getNet]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [list port [$bterm getName]]
        }
    }
    return $loads
}

set scan_masters {sg13g2_sdfrbpq_2 sg13g2_sdfrbp_2}
set plain 0
set domain_flops [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $scan_masters} {
        dict lappend domain_flops [clock_port [[$inst findITerm CLK] getNet]] [$inst getName]
    } elseif {[string match sg13g2_*df* $master]} {
        incr plain
    }
}
verdict [expr {$plain == 0}] "every flip-flop is a scan flip-flop ($plain plain)"
verdict [expr {[lsort [dict keys $domain_flops]] eq [lsort [dict keys $scan_chains]]}] \
    "clock domains [lsort [dict keys $domain_flops]] each have a chain"

dict for {port index} $scan_chains {
    set visited [dict create]
    set broken  ""
    set last    ""
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    while {true} {
        set loads [scan_loads $net]
        set ports [lmap load [lsearch -all -inline -index 0 $loads port] {lindex $load 1}]
        set flops [lsearch -all -inline -index 0 $loads flop]
        set ends  [expr {"scan_out\[$index\]" in $ports}]
        if {$ends && [llength $flops] == 0} {
            break
        }
        if {$ends || [llength $flops] != 1} {
            set broken "forks or stops after [expr {$last eq {} ? "scan_in\[$index\]" : [$last getName]}] ([llength $flops] scan loads)"
            break
        }
        set last [lindex $flops 0 1]
        if {[dict exists $visited [$last getName]]} {
            set broken "loops at [$last getName]"
            break
        }
        dict set visited [$last getName] 1
        set net [[$last findITerm Q] getNet]
    }
    set expected [expr {[dict exists $domain_flops $port] ? [llength [dict get $domain_flops $port]] : 0}]
    set foreign 0
    dict for {name _} $visited {
        if {[clock_port [[[$block findInst $name] findITerm CLK] getNet]] ne $port} {
            incr foreign
        }
    }
    verdict [expr {$broken eq "" && [dict size $visited] == $expected && $foreign == 0}] \
        "chain $index ($port) scan_in\[$index\] to scan_out\[$index\]: [dict size $visited] of $expected flip-flops, $foreign from another domain[if {$broken ne ""} {format {, %s} $broken}]"
    verdict [expr {$last ne "" && ![string match $sync_first_stage [$last getName]]}] \
        "chain $index does not end on a synchronizer's first stage"
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

source flow/openroad/spare_reach.tcl

set clusters [spare_clusters $block]
lassign [spare_farthest $block] farthest farthest_name
verdict [expr {[dict size $clusters] > 0 && $farthest <= $spare_reach}] \
    "[dict size $clusters] spare clusters, farthest logic cell $farthest_name [format %.1f $farthest] um from one (at most $spare_reach)"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "$checks checks, $misses missed"
if {$misses > 0} {
    exit 1
}
exit 0
