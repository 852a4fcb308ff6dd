# ------------------------------------------------------------------------------
# eco1_diodes.tcl   ECO 1: antenna diodes beside the partitions' input pins
# ------------------------------------------------------------------------------

# Runs on the top's final database of release 1.0 (SOURCE), as the flow
# rebuilds it, in the ECO's own folder (BUILD_DIR). PARTITION_LEF is the
# partition's abstract with antenna figures, which the database's copy of
# the partition lacks. The stage writes the name that the flow's fill stage
# reads, 12_route_repair.odb, so that the flow's own fill, final views,
# extraction and GDS steps follow it unchanged.
#
# Release 1.0's top put a diode beside each partition input pin at global
# route, on signal nets only. Its clock nets (the tap net to the four clk
# pins and the ring_clk nets) got none, and later repair buffers split some
# signal nets, so that the diode stayed on the buffer's input net. Here every
# partition input pin whose top net carries no diode gets one in free sites
# beside it, as does any other gate pin that check_antennas lists with the
# partition's figures read. No start cell moves, is removed or is resized:
# filler cells make way where a diode goes and the fill stage closes the
# gaps. Only the nets that gain a diode lose their wires and are routed
# again.
source flow/openroad/load.tcl
source flow/openroad/antenna_figures.tcl

read_db $::env(SOURCE)
set figure_pins [read_antenna_figures $::env(PARTITION_LEF)]
read_constraints func

set block  [ord::get_db_block]
set report [open_report 12_eco1_diodes]
set start  [clock seconds]
report_line $report "start database $::env(SOURCE), partition figures from $::env(PARTITION_LEF) on $figure_pins pins"

# Antenna check before the change
# The nets that check_antennas lists with the partition's gate and
# diffusion areas read. The verbose figures of the clock tap net go to a
# report of their own, since the tool counts the top's wiring only.
proc antenna_listing {file} {
    utl::teeStringBegin
    check_antennas -report_file $file
    set messages [utl::teeStringEnd]
    set counts [list]
    foreach kind {net pin} {
        if {![regexp "Found (\\d+) $kind violations" $messages -> count]} {
            error "check_antennas gave no count of $kind violations"
        }
        lappend counts $count
    }
    set listed [dict create]
    if {[file exists $file]} {
        set channel [open $file]
        set net ""
        foreach line [split [read $channel] \n] {
            if {[regexp {^Net:\s+(\S+)} $line -> net]} {
                continue
            }
            if {$net ne "" && [regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
                dict lappend listed $net $pin
            }
        }
        close $channel
    }
    if {[dict size $listed] != [lindex $counts 0]} {
        error "$file lists [dict size $listed] nets, check_antennas counted [lindex $counts 0]"
    }
    return $listed
}

set before [antenna_listing $build/reports/12_eco1_antennas_before.rpt]
report_line $report "check_antennas before the change: [dict size $before] nets"
dict for {net pins} $before {
    report_line $report "  listed before: $net at [join $pins {, }]"
}
# check_antennas keeps writing to the last -report_file that it was given,
# so each call here names a scratch file of its own, which is then removed,
# and the listing reports keep what the listing wrote.
proc clock_antenna_figures {file} {
    global partitions
    utl::teeStringBegin
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] in $partitions} {
                check_antennas -verbose -net [$net getName] -report_file $file.scratch
                break
            }
        }
    }
    set channel [open $file w]
    puts $channel [utl::teeStringEnd]
    close $channel
    file delete $file.scratch
}
clock_antenna_figures $build/reports/12_eco1_clock_antennas_before.rpt

# Targets
# Every partition input pin whose top net has no diode, then every gate pin
# that the check lists. A pin is named once.
set diode_master [[ord::get_db] findMaster $antenna_diode]
proc has_diode {net} {
    global antenna_diode
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $antenna_diode} {
            return 1
        }
    }
    return 0
}
set targets [list]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $partitions} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        if {![has_diode $net]} {
            lappend targets $iterm
        }
    }
}
set unprotected [llength $targets]
dict for {net pins} $before {
    foreach pin $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            error "check_antennas listed $pin, which the block lacks"
        }
        if {$iterm ni $targets} {
            lappend targets $iterm
        }
    }
}
report_line $report "partition input pins on nets without a diode: $unprotected; pins that only the check lists: [expr {[llength $targets] - $unprotected}]"

# Sites
# Each row's sites that a cell other than a filler covers, as a list of
# {first last} site ranges by row. A diode takes the free run of sites
# nearest to its pin, within the reach below, and the fillers under it go.
set reach [ord::microns_to_dbu 150.0]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set diode_sites [expr {[$diode_master getWidth] / $site_width}]
set rows [list]
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box yMax] [$row getSiteCount]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base   [tcl::mathfunc::min {*}[lmap entry $rows {lindex $entry 2}]]
set rows_at    [dict create]
foreach entry $rows {
    dict lappend rows_at [lindex $entry 2] $entry
}

# Marks the sites that BOX covers in each row that it overlaps, as taken or
# as a filler's.
proc mark_sites {box {filler ""}} {
    global rows_at row_base row_height site_width taken fillers
    set low  [expr {max(0, ([$box yMin] - $row_base) / $row_height)}]
    set high [expr {([$box yMax] - 1 - $row_base) / $row_height}]
    for {set k $low} {$k <= $high} {incr k} {
        set y0 [expr {$row_base + $k * $row_height}]
        if {![dict exists $rows_at $y0]} {
            continue
        }
        foreach entry [dict get $rows_at $y0] {
            lassign $entry row x0 y0 y1 count
            set first [expr {max(0, ([$box xMin] - $x0) / $site_width)}]
            set last  [expr {min($count, ([$box xMax] - $x0 + $site_width - 1) / $site_width) - 1}]
            if {$last < $first} {
                continue
            }
            if {$filler ne ""} {
                dict lappend fillers [$row getName] [list $first $last $filler]
            } else {
                dict lappend taken [$row getName] [list $first $last]
            }
        }
    }
}

set taken [dict create]
set fillers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        mark_sites [$inst getBBox] $inst
    } else {
        mark_sites [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    mark_sites [$blockage getBBox]
}

proc free_runs {ranges count width} {
    set runs [list]
    set from 0
    foreach range [lsort -integer -index 0 $ranges] {
        lassign $range first last
        if {$first - $from >= $width} {
            lappend runs [list $from [expr {$first - 1}]]
        }
        set from [expr {max($from, $last + 1)}]
    }
    if {$count - $from >= $width} {
        lappend runs [list $from [expr {$count - 1}]]
    }
    return $runs
}

set new_diodes [list]
set removed_fillers 0
set index 0
foreach iterm $targets {
    lassign [$iterm getAvgXY] found px py
    if {!$found} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
    }
    set best ""
    foreach entry $rows {
        lassign $entry row x0 y0 y1 count
        set dy [expr {$py < $y0 ? $y0 - $py : ($py > $y1 ? $py - $y1 : 0)}]
        if {$dy > $reach} {
            continue
        }
        set ranges [expr {[dict exists $taken [$row getName]] ? [dict get $taken [$row getName]] : {}}]
        foreach run [free_runs $ranges $count $diode_sites] {
            lassign $run first last
            # The run's sites nearest the pin
            set site [expr {($px - $x0) / $site_width - $diode_sites / 2}]
            set site [expr {min(max($site, $first), $last - $diode_sites + 1)}]
            set cx [expr {$x0 + $site * $site_width + [$diode_master getWidth] / 2}]
            set cost [expr {abs($cx - $px) + $dy}]
            if {$cost <= $reach && ($best eq "" || $cost < [lindex $best 0])} {
                set best [list $cost $entry $site]
            }
        }
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$best eq ""} {
        error "no free sites within [ord::dbu_to_microns $reach] um of $name"
    }
    lassign $best cost entry site
    lassign $entry row x0 y0 y1 count
    set last [expr {$site + $diode_sites - 1}]
    set kept [list]
    set row_fillers [expr {[dict exists $fillers [$row getName]] ? [dict get $fillers [$row getName]] : {}}]
    foreach filler $row_fillers {
        lassign $filler first filler_last inst
        if {$filler_last < $site || $first > $last} {
            lappend kept $filler
            continue
        }
        odb::dbInst_destroy $inst
        incr removed_fillers
    }
    dict set fillers [$row getName] $kept
    dict lappend taken [$row getName] [list $site $last]

    set diode [odb::dbInst_create $block $diode_master eco1_diode_$index]
    $diode setOrient [$row getOrient]
    $diode setLocation [expr {$x0 + $site * $site_width}] $y0
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    lappend new_diodes $diode
    report_line $report [format "%s: eco1_diode_%d at %.2f %.2f um, %.2f um from the pin, net %s" $name $index \
        [ord::dbu_to_microns [expr {$x0 + $site * $site_width}]] [ord::dbu_to_microns $y0] \
        [ord::dbu_to_microns $cost] [[$iterm getNet] getName]]
    incr index
}
check_placement
global_connect
report_line $report "diodes placed [llength $new_diodes], filler cells removed $removed_fillers"

# Routes
# As in the flow's route repair: the block is routed globally afresh, the
# nets that gained a diode lose their wires, and the incremental global and
# detailed routes take them. Every other net keeps its wires unless the
# detailed router moves them to clear a violation, which the count of
# rerouted nets below shows.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route
global_route -start_incremental
set marked [dict create]
foreach diode $new_diodes {
    set net [[$diode findITerm A] getNet]
    dict set marked [$net getName] $net
}
dict for {name net} $marked {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $build/reports/12_eco1_congestion.rpt
report_routing_table $report [utl::teeStringEnd]
report_line $report "nets marked to route again [dict size $marked]"

# The detailed route takes one round: a net that still breaks a ratio stops
# the stage rather than drawing more diodes.
set antenna_routes 0
set violations [route_detail $report 12_eco1_diodes]
check_routed $report $violations
if {$violations > 0} {
    error "the ECO's detailed route left $violations violations"
}

set after [antenna_listing $build/reports/12_eco1_antennas_after.rpt]
report_line $report "check_antennas after the change: [dict size $after] nets"
dict for {net pins} $after {
    report_line $report "  listed after: $net at [join $pins {, }]"
}
if {[dict size $after] > 0} {
    error "check_antennas still lists [dict size $after] nets"
}
clock_antenna_figures $build/reports/12_eco1_clock_antennas_after.rpt

foreach net_name {VDD VSS} {
    if {![check_power_grid -net $net_name]} {
        error "$net_name does not reach every placed cell"
    }
}
write_db $build/12_route_repair.odb
write_verilog $build/12_route_repair.v
report_line $report "stage checkpoint [expr {[clock seconds] - $start}] s"

# Report
load_parasitics 12_route_repair
foreach corner $corners {
    report_slack $report "after the ECO" max $corner
}
foreach corner $corners {
    report_slack $report "after the ECO" min $corner
}
report_failing $report max 20 slow
report_failing $report min 20 [lindex $corners end]
report_clock_tree $report
report_line $report "stage time [expr {[clock seconds] - $start}] s"
close $report
