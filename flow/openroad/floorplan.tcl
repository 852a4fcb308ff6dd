# ------------------------------------------------------------------------------
# floorplan.tcl   Outline, macros, keep-outs, pins and tie cells
# ------------------------------------------------------------------------------

source flow/openroad/load.tcl

# Netlist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $sram_kit/lef/$sram.lef
}
# Partition abstracts, with antenna figures
foreach partition $partitions {
    read_lef $build_root/$partition/$partition_views/antenna/$partition.lef
}
read_verilog $build/synth/1_synth.v
link_design $level
read_constraints

# Synthesis buffers
# ABC's buffers come out here, and the electrical repair after placement
# buffers what the placed wires need. The outline is sized without them.
remove_buffers

set db         [ord::get_db]
set block      [ord::get_db_block]
set site       [[lindex [$db getLibs] 0] findSite CoreSite]
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]

proc snap_up {value step} {
    return [format %.3f [expr {ceil($value / $step - 1e-6) * $step}]]
}

proc snap_down {value step {origin 0.0}} {
    return [format %.3f [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]]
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

proc ports_named {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp [format {^%s\[(\d+)\]$} $name] [$bterm getName] -> index]} {
            lappend bits [list $index [$bterm getName]]
        } elseif {[$bterm getName] eq $name} {
            lappend bits [list 0 $name]
        }
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc capture_registers {bank} {
    set found {}
    foreach iterm [$bank getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_*df* [[[$load getInst] getMaster] getName]]} {
                lappend found [$load getInst] $iterm
            }
        }
    }
    return $found
}

proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
}

# Free slots
# occupied holds the taken spans of each row, keyed by the row's y, for
# cells fixed before placement. nearest_slot returns the distance, x, y and
# orientation of the free site span nearest to a point (all in dbu), in the
# rows within reach of it, or nothing.
set occupied [dict create]

proc take_slot {x y width} {
    dict lappend ::occupied $y [list $x [expr {$x + $width}]]
}

proc nearest_slot {width x y reach} {
    set best {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {abs([$box yMin] - $y) > $reach || [$box xMax] < $x - $reach || [$box xMin] > $x + $reach} {
            continue
        }
        set step  [[$row getSite] getWidth]
        set low   [$box xMin]
        set high  [expr {[$box xMax] - $width}]
        set spans [expr {[dict exists $::occupied [$box yMin]] ? [dict get $::occupied [$box yMin]] : {}}]
        set candidates [list [expr {$low + round(double($x - $width / 2 - $low) / $step) * $step}]]
        foreach span $spans {
            lassign $span left right
            lappend candidates [expr {$low + int(ceil(double($right - $low) / $step)) * $step}]
            lappend candidates [expr {$low + int(floor(double($left - $width - $low) / $step)) * $step}]
        }
        foreach candidate $candidates {
            set candidate [expr {max($low, min($high, $candidate))}]
            set free [expr {$high >= $low}]
            foreach span $spans {
                if {$candidate < [lindex $span 1] && [lindex $span 0] < $candidate + $width} {
                    set free 0
                    break
                }
            }
            set distance [expr {abs($candidate + $width / 2 - $x) + abs([$box yMin] + [$box dy] / 2 - $y)}]
            if {$free && ($best eq "" || $distance < [lindex $best 0])} {
                set best [list $distance $candidate [$box yMin] [$row getOrient]]
            }
        }
    }
    return $best
}

# Standard-cell area with every flip-flop counted as its scan twin and,
# where ties_split is set, one tie cell for each tied pin.
proc scan_cell_area {ties_split} {
    global scan_twin
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[dict exists $scan_twin [$master getName]]} {
            set master [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
        }
        set copies 1
        if {$ties_split && [$master getName] in {sg13g2_tielo sg13g2_tiehi}} {
            set net [[$inst getFirstOutput] getNet]
            set copies [expr {[$net getITermCount] - 1 + [$net getBTermCount]}]
        }
        set area [expr {$area + $copies * [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

proc size_of {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

lassign $core_margin margin_x margin_y
set report [open_report 1_floorplan]

if {$level eq "rpd_part"} {

    # Outline
    # The core holds the netlist's cells at the starting utilization beside
    # the bank footprints, with the cells counted as the floorplan and scan
    # swap leave them. The die height H solves
    # (ratio * H - 2 mx) * (H - 2 my) = core area, and the core is made tall
    # enough for the bank column.
    lassign [size_of [lindex $srams 0]] bank_width bank_height
    set banks [instances_of [lindex $srams 0]]
    if {[llength $banks] != 4} {
        error "expected 4 banks of [lindex $srams 0], found [llength $banks]"
    }
    set cell_area   [scan_cell_area 1]
    set macro_area  [expr {4 * $bank_width * $bank_height}]
    set core_area   [expr {$cell_area / $utilization + $macro_area}]
    set quadratic_b [expr {-2.0 * ($margin_x + $aspect_ratio * $margin_y)}]
    set quadratic_c [expr {4.0 * $margin_x * $margin_y - $core_area}]
    set die_height  [expr {(-$quadratic_b + sqrt($quadratic_b ** 2 - 4 * $aspect_ratio * $quadratic_c)) / (2 * $aspect_ratio)}]
    set column      [expr {4 * $bank_height + 2 * $channel_height}]
    set core_height [snap_up [expr {max($die_height - 2 * $margin_y, $column)}] $row_height]
    set die_height  [expr {$core_height + 2 * $margin_y}]
    set die_width   [snap_up [expr {$aspect_ratio * $die_height}] $site_width]
    set core_llx    $margin_x
    set core_lly    $margin_y
    set core_urx    [expr {$die_width - $margin_x}]
    set core_ury    [expr {$die_height - $margin_y}]
    initialize_floorplan -site CoreSite \
        -die_area  [list 0 0 $die_width $die_height] \
        -core_area [list $core_llx $core_lly $core_urx $core_ury]
    report_line $report "outline from [format %.0f $cell_area] um2 of cells at [format %.0f [expr {100 * $utilization}]]% and [format %.0f $macro_area] um2 of banks: core [format %.0f $core_area] um2, column [format %.2f $column] um"

    # Bank column
    # The lower pair sits on the south core edge and the upper pair on the
    # north one, so any height beyond the column's lies between the pairs.
    set bank_y [list \
        $core_lly \
        [expr {$core_lly + $bank_height + $channel_height}] \
        [expr {$core_ury - 2 * $bank_height - $channel_height}] \
        [expr {$core_ury - $bank_height}]]
    foreach bank $banks y $bank_y orient $bank_orients {
        place_fixed $bank $core_llx $y $orient
    }

    # Pin channels
    # Each channel is an exclusive region over the whole rows between its
    # banks, so its two banks' capture registers stay in it and all other
    # logic stays out. Global placement miscounts a region that ends inside
    # a row. The tie cells of the bank pins join the group once they exist.
    # The rows keep the halo's height from each pin edge, as cut_rows leaves
    # them below.
    set channel_groups {}
    set site_dbu [$site getWidth]
    set row_dbu  [$site getHeight]
    set halo_y   [lindex $macro_halo 1]
    foreach pair {0 1} {
        set lower  [lindex $banks [expr {2 * $pair}]]
        set upper  [lindex $banks [expr {2 * $pair + 1}]]
        set region [odb::dbRegion_create $block channel$pair]
        $region setRegionType EXCLUSIVE
        set channel [odb::dbBox_create $region \
            [ord::microns_to_dbu $core_llx] \
            [ord::microns_to_dbu [snap_up [expr {[ord::dbu_to_microns [[$lower getBBox] yMax]] + $halo_y}] $row_height]] \
            [ord::microns_to_dbu [snap_down [ord::dbu_to_microns [[$lower getBBox] xMax]] $site_width $core_llx]] \
            [ord::microns_to_dbu [snap_down [expr {[ord::dbu_to_microns [[$upper getBBox] yMin]] - $halo_y}] $row_height]]]
        set group [odb::dbGroup_create $region channel$pair]

        # Capture registers
        # A capture register is a flip-flop whose D pin the bank's A_DOUT
        # drives directly, whatever name synthesis gave it. Each is fixed in
        # the channel row at its bank's pin edge, centered on its A_DOUT pin.
        # The pins are 17.68 um apart and the scan twin is 17.28 um wide,
        # so the registers of a bank share one row. They are placed at the
        # twin's width, which they take at the scan swap.
        foreach bank [list $lower $upper] row_y [list [$channel yMin] [expr {[$channel yMax] - $row_dbu}]] {
            set row_orient R0
            foreach row [$block getRows] {
                if {[[$row getBBox] yMin] == $row_y} {
                    set row_orient [$row getOrient]
                }
            }
            set captures [capture_registers $bank]
            if {[llength $captures] != 64} {
                error "[$bank getName] has [expr {[llength $captures] / 2}] capture registers on A_DOUT, not 32"
            }
            foreach {inst pin} $captures {
                $group addInst $inst
                set width   [[$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]] getWidth]
                set pin_box [$pin getBBox]
                set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2}]
                set x [expr {[$channel xMin] + round(double($x - [$channel xMin]) / $site_dbu) * $site_dbu}]
                $inst setOrient $row_orient
                $inst setLocation $x $row_y
                $inst setPlacementStatus FIRM
            }
            report_line $report "channel$pair [$bank getName] capture registers [expr {[llength $captures] / 2}]"
        }
        lappend channel_groups $group [list $lower $upper]
    }

    # Keep-outs
    # Rows are cut under the banks and their halo. Rows in the strip between
    # the backs of the two pairs start east of the bank column. A placement
    # blockage would serve as well, but global placement counts every
    # blockage into the area of each region, wherever it lies.
    cut_rows -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]
    set gap_bottom [[[lindex $banks 1] getBBox] yMax]
    set gap_top    [[[lindex $banks 2] getBBox] yMin]
    set logic_x    [ord::microns_to_dbu [snap_up [expr {$core_llx + $bank_width + [lindex $macro_halo 0]}] $site_width]]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $gap_bottom || [$box yMax] > $gap_top || [$box xMin] >= $logic_x} {
            continue
        }
        set name    [$row getName]
        set site    [$row getSite]
        set orient  [$row getOrient]
        set spacing [$row getSpacing]
        set sites   [expr {([$box xMax] - $logic_x) / $spacing}]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site $logic_x [$box yMin] $orient HORIZONTAL $sites $spacing
    }

    # Pin positions
    set pin_start(north) [list [expr {$die_width - $pin_corner_gap}] $die_height]
    set pin_step(north)  [list [expr {-$pin_pitch}] 0]

} else {

    # Outline
    # Two partition rows with the spine between them set the height, and the
    # 1.2:1 outline sets the width. In the spine layout the spine is sized
    # for the FIFO and the strips beside the partition columns share what
    # the width leaves. In the west layout the west strip takes the turned
    # FIFO and its corridor, the east partitions stand on the core's east
    # edge, and the spine starts where the width just holds the strip. It
    # then grows by rows until the area near the spine holds the estimated
    # final cells at final_density. That area is the spine's and the
    # strips' within strip_reach of it, less the FIFO's footprint there.
    set partition [lindex $partitions 0]
    lassign [size_of $partition] part_width part_height
    set parts [instances_of $partition]
    if {[llength $parts] != 4} {
        error "expected 4 instances of $partition, found [llength $parts]"
    }
    set fifo [lindex [instances_of [lindex $srams 0]] 0]
    lassign [size_of [lindex $srams 0]] fifo_length fifo_depth
    lassign $macro_halo halo_x halo_y
    set array_width [expr {2 * $part_width + $column_channel}]
    set final_area  [expr {$final_growth * [scan_cell_area 1]}]
    switch $top_layout {
        spine {
            set spine     [snap_up $spine_height $row_height]
            set fifo_near [expr {$fifo_length * $fifo_depth}]
        }
        west {
            set die_width [expr {$fifo_depth + $fifo_corridor + $array_width + 2 * $margin_x}]
            set spine     [snap_up [expr {$die_width / $aspect_ratio - 2 * ($part_height + $margin_y)}] $row_height]
            set fifo_near [expr {$fifo_depth * min($fifo_length, $strip_reach)}]
        }
        default {
            error "top_layout is '$top_layout', not spine or west"
        }
    }
    set strip_spine $spine
    while {true} {
        set core_height [expr {2 * $part_height + $spine}]
        set die_height  [expr {$core_height + 2 * $margin_y}]
        set die_width   [snap_up [expr {$aspect_ratio * $die_height}] $site_width]
        set core_width  [expr {$die_width - 2 * $margin_x}]
        set near_area   [expr {$core_width * $spine + 2 * $strip_reach * ($core_width - $array_width) - $fifo_near}]
        if {$top_layout eq "spine" || $final_area <= $final_density * $near_area} {
            break
        }
        set spine [format %.3f [expr {$spine + $row_height}]]
    }
    set core_llx $margin_x
    set core_lly $margin_y
    set core_urx [expr {$die_width - $margin_x}]
    set core_ury [expr {$die_height - $margin_y}]
    initialize_floorplan -site CoreSite \
        -die_area  [list 0 0 $die_width $die_height] \
        -core_area [list $core_llx $core_lly $core_urx $core_ury]
    report_line $report "$top_layout layout: spine [format %.2f $spine] um ([format %.2f $strip_spine] um before the area check), final cells estimated at [format %.0f $final_area] um2, [format %.1f [expr {100 * $final_area / $near_area}]]% of [format %.0f $near_area] um2 near the spine"

    # Partition array
    # The instances are placed by name in the order of part_slots, each slot
    # mirrored so that its bank column lies on the die's side and its port
    # edge faces the spine.
    if {$top_layout eq "spine"} {
        set strip  [snap_up [expr {($core_urx - $core_llx - $array_width) / 2}] $site_width]
        set west_x [expr {$core_llx + $strip}]
        set east_x [expr {$core_urx - $strip - $part_width}]
    } else {
        set east_x [expr {$core_urx - $part_width}]
        set west_x [snap_down [expr {$east_x - $column_channel - $part_width}] $site_width $core_llx]
    }
    set south_y $core_lly
    set north_y [expr {$core_lly + $part_height + $spine}]
    foreach inst $parts slot $part_slots {
        lassign $slot column row orient
        place_fixed $inst [set ${column}_x] [set ${row}_y] $orient
        report_line $report "[$inst getName] $column $row $orient"
    }
    set spine_bottom [expr {$south_y + $part_height}]
    set spine_top    $north_y

    # FIFO macro
    # Spine layout: at the spine's west end, just above the south partition
    # row, with its pins facing north into the spine. West layout: on the
    # core's west edge, its north end just below the spine, with its pins
    # facing east across the corridor to the south-west partition. Placed
    # there it leaves the west pins a clear path into the spine, because
    # the global router finds no horizontal track over an SRAM.
    set fifo_orient [dict get $fifo_orients $top_layout]
    if {$top_layout eq "spine"} {
        place_fixed $fifo $west_x [snap_up [expr {$spine_bottom + $halo_y}] $row_height] $fifo_orient
    } else {
        place_fixed $fifo $core_llx [snap_down [expr {$spine_bottom - $halo_y - $fifo_length}] $row_height] $fifo_orient
    }

    # Keep-outs
    # The channel between the partition columns stays plain, so it keeps no
    # rows. Rows left there would hold rails that no strap reaches.
    cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
    set channel_west [ord::microns_to_dbu [expr {$west_x + $part_width}]]
    set channel_east [ord::microns_to_dbu $east_x]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $channel_west && [$box xMax] <= $channel_east} {
            odb::dbRow_destroy $row
        }
    }

    # The side strips hold the port registers, whose pins lie beside the
    # spine, so cells may use them only within strip_reach of the spine.
    # The corridor beside a turned FIFO stays open over the FIFO's length.
    set fifo_bottom [ord::dbu_to_microns [[$fifo getBBox] yMin]]
    foreach {left right} [list $core_llx $west_x [expr {$east_x + $part_width}] $core_urx] {
        if {$right - $left < $site_width} {
            continue
        }
        set south_limit [expr {$spine_bottom - $strip_reach}]
        if {$top_layout eq "west" && $left == $core_llx} {
            set south_limit [expr {min($south_limit, $fifo_bottom - $halo_y)}]
        }
        foreach {bottom top} [list $core_lly $south_limit [expr {$spine_top + $strip_reach}] $core_ury] {
            if {$top > $bottom} {
                odb::dbBlockage_create $block \
                    [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
                    [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
            }
        }
    }

    # FIFO read-data registers
    # As the partition's capture registers: each flip-flop whose D pin the
    # FIFO's A_DOUT drives directly is fixed in the first row or site column
    # clear of the FIFO's halo at its pin edge, centered on its pin, at the
    # scan twin's width, so that the repair of the FIFO's outputs finds room
    # beside the pins. The pins are 17.68 um apart and the twin is 17.28 um
    # wide, so on a north edge the registers share one row without overlap,
    # and on an east edge each takes the row level with its pin.
    set captures [capture_registers $fifo]
    if {[llength $captures] != 64} {
        error "[$fifo getName] has [expr {[llength $captures] / 2}] read-data registers on A_DOUT, not 32"
    }
    set site_dbu  [$site getWidth]
    set row_dbu   [$site getHeight]
    set core_box  [$block getCoreArea]
    set fifo_box  [$fifo getBBox]
    set halo_xdbu [ord::microns_to_dbu $halo_x]
    set halo_ydbu [ord::microns_to_dbu $halo_y]
    foreach {inst pin} $captures {
        set width   [[$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]] getWidth]
        set pin_box [$pin getBBox]
        set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set to_edge [dict create \
            north [expr {[$fifo_box yMax] - $pin_y}] south [expr {$pin_y - [$fifo_box yMin]}] \
            east  [expr {[$fifo_box xMax] - $pin_x}] west  [expr {$pin_x - [$fifo_box xMin]}]]
        set edge [lindex [lsort -stride 2 -index 1 -integer $to_edge] 0]
        switch $edge {
            north {
                set x [expr {round(double($pin_x - $width / 2 - [$core_box xMin]) / $site_dbu)}]
                set y [expr {int(ceil(double([$fifo_box yMax] + $halo_ydbu - [$core_box yMin]) / $row_dbu))}]
            }
            south {
                set x [expr {round(double($pin_x - $width / 2 - [$core_box xMin]) / $site_dbu)}]
                set y [expr {int(floor(double([$fifo_box yMin] - $halo_ydbu - [$core_box yMin]) / $row_dbu)) - 1}]
            }
            east {
                set x [expr {int(ceil(double([$fifo_box xMax] + $halo_xdbu - [$core_box xMin]) / $site_dbu))}]
                set y [expr {int(floor(double($pin_y - [$core_box yMin]) / $row_dbu))}]
            }
            west {
                set x [expr {int(floor(double([$fifo_box xMin] - $halo_xdbu - $width - [$core_box xMin]) / $site_dbu))}]
                set y [expr {int(floor(double($pin_y - [$core_box yMin]) / $row_dbu))}]
            }
        }
        set x [expr {[$core_box xMin] + $x * $site_dbu}]
        set y [expr {[$core_box yMin] + $y * $row_dbu}]
        set row_orient ""
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width} {
                set row_orient [$row getOrient]
            }
        }
        if {$row_orient eq ""} {
            error "no row holds [$inst getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] beside [[$pin getMTerm] getName]"
        }
        $inst setOrient $row_orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        take_slot $x $y $width
    }
    report_line $report "[$fifo getName] $fifo_orient, read-data registers [expr {[llength $captures] / 2}] fixed at its $edge pin edge"

    # Read-data clock gate
    # On an east or west pin edge the registers run along the corridor, up
    # to 700 um from the spine. Their clock gate is fixed at the corridor's
    # end next to the spine, so that its clock wire runs in the spine and its
    # own tree runs down the corridor. Placed midway by the placer, it took
    # its clock over a 1.1 mm leaf wire, and the placement estimate put the
    # registers' clock 0.6 ns later than the global routes did, so the hold
    # repaired on that estimate failed by 0.43 ns.
    if {$edge in {east west}} {
        set gate [[[[lindex $captures 0] findITerm CLK] getNet] getFirstOutput]
        if {$gate eq "NULL" || ![string match sg13g2_*lgcp_* [[[$gate getInst] getMaster] getName]]} {
            error "the read-data registers of [$fifo getName] have no clock gate"
        }
        set gate [$gate getInst]
        set x    [expr {$edge eq "east" ? [$fifo_box xMax] + $halo_xdbu + $width : [$fifo_box xMin] - $halo_xdbu - $width}]
        set y    [expr {[$fifo_box yMax] < [ord::microns_to_dbu $spine_bottom] ? [$fifo_box yMax] : [$fifo_box yMin]}]
        set slot [nearest_slot [[$gate getMaster] getWidth] $x $y [ord::microns_to_dbu $tie_reach]]
        if {$slot eq ""} {
            error "no free site for the clock gate [$gate getName] at the corridor's end"
        }
        lassign $slot distance x y orient
        $gate setOrient $orient
        $gate setLocation $x $y
        $gate setPlacementStatus FIRM
        take_slot $x $y [[$gate getMaster] getWidth]
        report_line $report "[$gate getName] fixed at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
    }

    # Pin positions
    # Each edge's pins are centered on the spine.
    set spine_center [expr {$spine_bottom + $spine / 2.0}]
    foreach edge {west east} x [list 0 $die_width] {
        set count 0
        foreach name [dict get $pin_edges $edge] {
            incr count [llength [ports_named $name]]
        }
        set first [snap_up [expr {$spine_center - ($count - 1) * $pin_pitch / 2.0}] 0.42]
        set pin_start($edge) [list $x $first]
        set pin_step($edge)  [list 0 $pin_pitch]
    }
}

# Tracks
# The platform's Metal1 to Metal5 tracks miss the cells' grid, so those layers
# follow the site width in x and a ninth of the row height in y. The top
# metals keep the platform's tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
set platform_tracks [open $platform/make_tracks.tcl]
foreach line [split [read $platform_tracks] \n] {
    if {[string match "make_tracks TopMetal*" $line]} {
        eval $line
    }
}
close $platform_tracks

# Routing layers
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

# Pins
# Ports are found by name, a bus bit by bit in index order, and placed one
# pitch apart from each edge's start.
set pin_width [ord::dbu_to_microns [[[$db getTech] findLayer $pin_layer] getWidth]]
foreach edge [dict keys $pin_edges] {
    lassign $pin_start($edge) x y
    lassign $pin_step($edge) step_x step_y
    if {$edge in {north south}} {
        set pin_size [list $pin_width 1.0]
    } else {
        set pin_size [list 1.0 $pin_width]
    }
    set placed 0
    foreach name [dict get $pin_edges $edge] {
        set bits [ports_named $name]
        if {[llength $bits] == 0} {
            error "no port matches $name"
        }
        foreach bit $bits {
            place_pin -pin_name $bit -layer $pin_layer \
                -location [list $x $y] -pin_size $pin_size -force_to_die_boundary
            set x [expr {$x + $step_x}]
            set y [expr {$y + $step_y}]
            incr placed
        }
    }
    report_line $report "pins $edge $placed on $pin_layer"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] is on no edge"
    }
}

# Tie cells
# One tie cell for each load. The ties of the bank pins join their channel.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 2.0 $library/$cell/$port
}
if {$level eq "rpd_part"} {
    foreach {group pair} $channel_groups {
        set ties 0
        foreach bank $pair {
            foreach iterm [$bank getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} {
                    continue
                }
                set driver [$driver getInst]
                if {[[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
                    $group addInst $driver
                    incr ties
                }
            }
        }
        report_line $report "[$group getName] tie cells $ties"
    }
} else {

    # FIFO ties
    # Global placement pulls a tie cell only toward its one pin, against the
    # density around it, and along the turned FIFO's corridor it took the
    # ties 250 um from their pins, so that each tie's wire ran along the
    # corridor. The FIFO's ties are therefore fixed now, each in the free
    # slot nearest its pin beside the read-data registers.
    set fifo_ties {}
    foreach iterm [$fifo getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
            lappend fifo_ties [$driver getInst] $iterm
        }
    }
    set reach 0
    foreach {tie pin} $fifo_ties {
        set pin_box [$pin getBBox]
        set slot [nearest_slot [[$tie getMaster] getWidth] \
            [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] \
            [ord::microns_to_dbu $tie_reach]]
        if {$slot eq ""} {
            error "no free site within $tie_reach um of [[$pin getMTerm] getName] for [$tie getName]"
        }
        lassign $slot distance x y orient
        $tie setOrient $orient
        $tie setLocation $x $y
        $tie setPlacementStatus FIRM
        take_slot $x $y [[$tie getMaster] getWidth]
        set reach [expr {max($reach, $distance)}]
    }
    report_line $report "[$fifo getName] tie cells [expr {[llength $fifo_ties] / 2}] fixed, farthest [format %.1f [ord::dbu_to_microns $reach]] um from its pin"
}

# Macro legality
# Every macro lies inside the core, on the manufacturing grid, and clear of
# the others.
set core   [$block getCoreArea]
set grid   [[$db getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macro [$inst getName] overlaps [$other getName]"
        }
    }
}

# Starting utilization
# Over the core less the macro footprints. It is kept in the database for
# the checks.
set cell_area_start [scan_cell_area 0]
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set start_utilization [expr {$cell_area_start / ($core_area - $macro_area)}]
odb::dbDoubleProperty_create $block start_cell_area $cell_area_start
odb::dbDoubleProperty_create $block start_utilization $start_utilization

# Report
report_line $report "die [format {%.2f x %.2f} $die_width $die_height] um, ratio [format %.3f [expr {$die_width / $die_height}]]"
report_line $report "core [format {%.2f x %.2f} [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}]] um"
foreach inst $macros {
    set box [$inst getBBox]
    report_line $report "macro [$inst getName] [$inst getOrient] at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
}
report_line $report "cell area [format %.0f $cell_area_start] um2 with scan flip-flops, macros [format %.0f $macro_area] um2"
report_line $report "starting utilization [format %.1f [expr {100 * $start_utilization}]]% (target [format %.0f [expr {100 * $utilization}]]%)"
close $report

write_db $build/1_floorplan.odb
