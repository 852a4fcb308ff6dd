# ------------------------------------------------------------------------------
# detail_place.tcl   Port buffers, electrical repair and legal placement
# ------------------------------------------------------------------------------

source flow/openroad/load.tcl

read_db $build/5_scan_stitch.odb
read_constraints

set block  [ord::get_db_block]
set report [open_report 6_detail_place]
set start  [clock seconds]

# Port buffers
# Every switching port gets its own buffer, so the level's views show one
# cell's pin at each port.
buffer_ports -inputs -outputs

# Channel intruders
# Global placement can leave a few cells of other logic inside a pin
# channel. Legalizing before the repair moves them out, which can take them
# further than the placer's default search reaches, so the repair then sees
# their real wires.
detailed_placement -max_displacement {2000 400}

# Electrical repair
estimate_parasitics -placement
repair_design

# Channel buffers
# Buffers that the repair put inside a pin channel serve its bank pins and
# registers, so they join the channel.
foreach region [$block getRegions] {
    set box   [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            $group addInst $inst
            incr joined
        }
    }
    report_line $report "[$region getName] buffers joined $joined"
}

# Legal placement
# Buffers that the repair put on a wire over a bank need the same search.
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement

# Checks
# Every legal cell sits on rails of both supplies, and every endpoint is
# constrained now that the scan outputs are driven.
global_connect
foreach net_name {VDD VSS} {
    if {![check_power_grid -net $net_name]} {
        error "$net_name does not reach every placed cell"
    }
}
check_constraints
write_db $build/6_detail_place.odb
report_line $report "repair and legal placement [expr {[clock seconds] - $start}] s"

# Utilization
# Standard-cell area over the core less the macro footprints.
set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core      [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
report_line $report "cells $cells, cell area [format %.0f $cell_area] um2"
report_line $report "utilization [format %.1f [expr {100 * $cell_area / ($core_area - $macro_area)}]]% of [format %.0f [expr {$core_area - $macro_area}]] um2"

# Timing
# Setup at the slow corner with the SDC's derates and uncertainty, ideal
# clocks and parasitics estimated from placement. The timer gives seconds.
estimate_parasitics -placement
set worst [expr {1e9 * [sta::worst_slack_scene slow max]}]
set total [expr {1e9 * [sta::total_negative_slack_scene_cmd slow max]}]
report_line $report "setup at slow: worst slack [format %.3f $worst] ns, WNS [format %.3f [expr {min(0.0, $worst)}]] ns, TNS [format %.3f $total] ns"
sta::redirect_string_begin
report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
set timing [sta::redirect_string_end]
report_line $report $timing

# Congestion
# A global route of the legal placement, kept out of the checkpoint.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $build/reports/6_congestion.rpt
set routing [utl::teeStringEnd]
set table [string range $routing [string first "Final congestion report" $routing] end]
foreach line [split $table \n] {
    if {[regexp {^(Layer|Metal\d|TopMetal\d|Total)\s} $line] || [string match "*Total wirelength*" $line]} {
        report_line $report $line
    }
}
report_line $report "stage time [expr {[clock seconds] - $start}] s"
close $report
