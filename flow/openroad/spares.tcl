# ------------------------------------------------------------------------------
# spares.tcl   Spare-cell clusters over the placed logic
# ------------------------------------------------------------------------------

# Sourced by the scan-stitch stage on the global placement, so that spare
# flip-flops join their domain's chain, and the tree stage takes them as
# sinks.
source flow/openroad/spare_reach.tcl

set block  [ord::get_db_block]
set db     [ord::get_db]
set spares [open_report 5_spares]

# Cluster points
# Farthest-first cover: the logic cell farthest from the logic's mean, and
# then the one farthest from every point so far, seeds the next point, which moves to the logic cell nearest the mean of the
# cells within spare_cover of the seed. spare_cover lies inside the
# specification's 200 um, so that legalization and the later tree and
# repair cells keep within it.
set points [spare_logic_points $block]
set count  [llength $points]
set mean_x 0.0
set mean_y 0.0
foreach point $points {
    set mean_x [expr {$mean_x + [lindex $point 0]}]
    set mean_y [expr {$mean_y + [lindex $point 1]}]
}
set mean_x [expr {$mean_x / $count}]
set mean_y [expr {$mean_y / $count}]
set reach {}
foreach point $points {
    lappend reach [expr {hypot([lindex $point 0] - $mean_x, [lindex $point 1] - $mean_y)}]
}

# Clock pins
# No point lies within spare_pin_clearance of a clock pin. At the top a
# cluster beside the clk pin, in the 99 um strip between the die's edge and
# the FIFO, took the vertical tracks by which the pin's net leaves the strip,
# and the global router sent that net 900 um round the FIFO (0.3 ns). The
# partition's clock pins face its open logic column and need no clearance.
if {![info exists spare_pin_clearance]} {
    set spare_pin_clearance 0.0
}
set pins {}
foreach port $cts_ports {
    set box [[$block findBTerm $port] getBBox]
    lappend pins [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc clear_of_pins {point pins clearance} {
    foreach pin $pins {
        if {hypot([lindex $point 0] - [lindex $pin 0], [lindex $point 1] - [lindex $pin 1]) < $clearance} {
            return 0
        }
    }
    return 1
}

set centers {}
while {true} {
    set seed  -1
    set worst -1e18
    set index 0
    foreach distance $reach {
        if {$distance > $worst} {
            set worst $distance
            set seed  $index
        }
        incr index
    }
    if {[llength $centers] > 0 && $worst <= $spare_cover} {
        break
    }
    lassign [lindex $points $seed] seed_x seed_y
    set sum_x 0.0
    set sum_y 0.0
    set near {}
    foreach point $points {
        if {hypot([lindex $point 0] - $seed_x, [lindex $point 1] - $seed_y) <= $spare_cover} {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
            lappend near $point
        }
    }
    set target_x [expr {$sum_x / [llength $near]}]
    set target_y [expr {$sum_y / [llength $near]}]
    set center ""
    set best   1e18
    foreach point $near {
        set distance [expr {hypot([lindex $point 0] - $target_x, [lindex $point 1] - $target_y)}]
        if {$distance < $best && [clear_of_pins $point $pins $spare_pin_clearance]} {
            set best   $distance
            set center $point
        }
    }

    # A seed that no point clear of the pins covers is left to the reach
    # check below.
    if {$center eq ""} {
        lset reach $seed 0.0
        continue
    }
    lappend centers $center
    lassign $center center_x center_y
    set updated {}
    foreach point $points distance $reach {
        set here [expr {hypot([lindex $point 0] - $center_x, [lindex $point 1] - $center_y)}]
        lappend updated [expr {[llength $centers] == 1 ? $here : min($distance, $here)}]
    }
    set reach $updated
}

# Domain nets
# A spare flip-flop takes its domain's root clock net, the reset net of most
# of the domain's flip-flops and the scan enable of every scan flip-flop.
proc most_common {counts} {
    set best ""
    set most 0
    dict for {name count} $counts {
        if {$count > $most} {
            set best $name
            set most $count
        }
    }
    return $best
}

set domain_nets [dict create]
foreach port {clk ring_clk} {
    set root [[$block findBTerm $port] getNet]
    set resets [dict create]
    set enables [dict create]
    foreach iterm [$root getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ni $scan_masters} {
            continue
        }
        dict incr resets [[[$inst findITerm RESET_B] getNet] getName]
        dict incr enables [[[$inst findITerm SCE] getNet] getName]
    }
    dict set domain_nets $port [list $root [$block findNet [most_common $resets]] [$block findNet [most_common $enables]]]
}

# Ring node
# At the partition only the clusters near its ring node carry a ring_clk
# flip-flop, at the mean place of the ring_clk flip-flops.
set ring_x 0.0
set ring_y 0.0
set ring_count 0
foreach iterm [[lindex [dict get $domain_nets ring_clk] 0] getITerms] {
    set box [[$iterm getInst] getBBox]
    set ring_x [expr {$ring_x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set ring_y [expr {$ring_y + [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    incr ring_count
}
set ring_x [expr {$ring_x / $ring_count}]
set ring_y [expr {$ring_y / $ring_count}]
report_line $spares [format "ring_clk registers' mean at (%.1f, %.1f) um" $ring_x $ring_y]

# Mixes
# A full cluster and the small one of a bank pin channel
set full_mix {
    dff sg13g2_sdfrbpq_2 2
    nand2 sg13g2_nand2_1 2
    nor2 sg13g2_nor2_1 2
    inv sg13g2_inv_2 2
    and2 sg13g2_and2_1 1
    or2 sg13g2_or2_1 1
    mux2 sg13g2_mux2_1 1
    xor2 sg13g2_xor2_1 1
    aoi21 sg13g2_a21oi_1 1
    oai21 sg13g2_o21ai_1 1
    buf sg13g2_buf_2 1
    diode sg13g2_antennanp 1
}
set channel_mix {
    dff sg13g2_sdfrbpq_2 1
    nand2 sg13g2_nand2_1 1
    nor2 sg13g2_nor2_1 1
    inv sg13g2_inv_2 1
    mux2 sg13g2_mux2_1 1
    diode sg13g2_antennanp 1
}

# Clusters
# The cells stand in rows of about 30 um around the point, and the detailed
# placement stage legalizes them. A cluster in a pin channel joins the
# channel's group, so that it stays there.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tie_master  [$db findMaster sg13g2_tielo]
set high_master [$db findMaster sg13g2_tiehi]
set spare_area 0.0
set kinds      [dict create]
set cluster    0
foreach center $centers {
    lassign $center center_x center_y anchor
    set group [$anchor getGroup]
    set mix [expr {$group ne "NULL" ? $channel_mix : $full_mix}]
    set near_ring [expr {$spare_ring_reach eq "" || hypot($center_x - $ring_x, $center_y - $ring_y) <= $spare_ring_reach}]
    if {$near_ring} {
        lappend mix ring_dff sg13g2_sdfrbpq_2 1
    }
    if {[info exists spare_hold] && $spare_hold && $near_ring && $group eq "NULL"} {
        lappend mix hold_dff sg13g2_sdfrbpq_2 1
    }
    set prefix [format spare_%02d $cluster]
    set origin_x [expr {[ord::microns_to_dbu $center_x] - [ord::microns_to_dbu 15.0]}]
    set x $origin_x
    set y [expr {[ord::microns_to_dbu $center_y] / $row_height * $row_height}]
    set tied {}
    set held {}
    set members {}
    foreach {kind master_name number} $mix {
        set master [$db findMaster $master_name]
        for {set copy 0} {$copy < $number} {incr copy} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$copy]
            if {$x - $origin_x > [ord::microns_to_dbu 30.0]} {
                set x $origin_x
                set y [expr {$y + $row_height}]
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set x [expr {$x + [$master getWidth]}]
            lappend members $inst
            set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
            dict incr kinds $kind
            if {$kind in {dff ring_dff hold_dff}} {
                lassign [dict get $domain_nets [expr {$kind eq "ring_dff" ? "ring_clk" : "clk"}]] clock reset enable
                [$inst findITerm CLK] connect $clock
                [$inst findITerm SCE] connect $enable
                [$inst findITerm Q] connect [odb::dbNet_create $block ${prefix}_${kind}_${copy}_q]
                lappend tied [$inst findITerm D]
                if {$kind eq "hold_dff"} {
                    lappend held [$inst findITerm RESET_B]
                } else {
                    [$inst findITerm RESET_B] connect $reset
                }
            } elseif {$kind ne "diode"} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend tied $iterm
                    }
                }
            }
        }
    }

    # Ties
    # Eight inputs a tie cell at most, the kit's fanout limit
    for {set first 0} {$first < [llength $tied]} {incr first 8} {
        set number [expr {$first / 8}]
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$number]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set x [expr {$x + [$tie_master getWidth]}]
        lappend members $tie
        set spare_area [expr {$spare_area + [ord::dbu_to_microns [$tie_master getWidth]] * [ord::dbu_to_microns [$tie_master getHeight]]}]
        dict incr kinds tie
        set net [odb::dbNet_create $block ${prefix}_tie_${number}_low]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $tied $first [expr {$first + 7}]] {
            $iterm connect $net
        }
    }
    # A hold flip-flop's reset is tied high, as the held registers of the
    # design's handshakes have it.
    if {[llength $held] > 0} {
        set tie [odb::dbInst_create $block $high_master ${prefix}_tie_high]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend members $tie
        set spare_area [expr {$spare_area + [ord::dbu_to_microns [$high_master getWidth]] * [ord::dbu_to_microns [$high_master getHeight]]}]
        dict incr kinds tie
        set net [odb::dbNet_create $block ${prefix}_tie_high_net]
        [$tie findITerm L_HI] connect $net
        foreach iterm $held {
            $iterm connect $net
        }
    }

    # The repairs leave spare logic alone. The flip-flops stay free, since
    # the tree and the hold repair must reach their pins. global_connect
    # passes over an instance once it is untouchable, so the supplies are
    # joined first.
    global_connect
    foreach inst $members {
        if {[[$inst getMaster] getName] ni $scan_masters} {
            $inst setDoNotTouch 1
        }
        if {$group ne "NULL"} {
            $group addInst $inst
        }
    }
    report_line $spares [format "%s at (%.1f, %.1f) um, %d cells%s" $prefix $center_x $center_y [llength $members] \
        [expr {$group ne "NULL" ? ", in [$group getName]" : ""}]]
    incr cluster
}

# Report
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
lassign [spare_farthest $block] farthest farthest_name
report_line $spares "clusters $cluster, spare cells [join [lmap {kind number} $kinds {format {%s %d} $kind $number}] {, }]"
report_line $spares [format "spare area %.0f um2, %.2f%% of the standard-cell area" $spare_area [expr {100.0 * $spare_area / $cell_area}]]
report_line $spares [format "farthest logic cell %s, %.1f um from a cluster (at most %.0f)" $farthest_name $farthest $spare_reach]
close $spares
if {$farthest > $spare_reach} {
    error "logic cell $farthest_name lies [format %.1f $farthest] um from the nearest spare cluster, over $spare_reach um"
}
