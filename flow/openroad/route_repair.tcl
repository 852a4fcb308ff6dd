# ------------------------------------------------------------------------------
# route_repair.tcl   Timing repair on extracted parasitics and rerouting
# ------------------------------------------------------------------------------

source flow/openroad/load.tcl

read_db $build/11_detail_route.odb

# Total overflow from the global router's final table
proc route_overflow {routing} {
    if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+ / +\d+ / +(\d+)} $routing -> overflow]} {
        error "the global router printed no total overflow"
    }
    return $overflow
}
read_constraints func

set block  [ord::get_db_block]
set report [open_report 12_route_repair]
set start  [clock seconds]

# Parasitics
# The routed stage's extraction, scaled for each corner as sign-off scales
# it. Paths read up to 0.8 ns slower here than on the global routes, and
# some read faster, so no margin at global route covers them. The block is
# routed globally afresh, so that the repair estimates the nets that it
# changes from global routes as the global route stage did. With the stored
# guides it stopped (RSZ-0074), and without global routes in the session it
# crashed at its first change.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route
estimate_parasitics -global_routing
read_parasitics 11_detail_route
foreach corner $corners {
    report_slack $report "before repair" max $corner
}
foreach corner $corners {
    report_slack $report "before repair" min $corner
}
report_failing $report max 20 slow

# Cells as routed
set routed_cells [dict create]
foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Timing repair
# Slew and load first: routed nets read slower than their global routes, and
# the sign-off check holds every pin to the SDC's 1 ns at the slow corner.
# The nets that the repair changes are estimated on global routes and read
# slower once routed, hence the wider margin. New and resized cells are
# legalized, and the router's incremental mode routes their nets and the
# nets of moved cells again.
global_route -start_incremental

# Clock trim
# A level may correct its clock tree here, on the extraction, before the
# timing repair. The procedure returns the pins whose nets it changed.
set trimmed_pins {}
if {[llength [info procs trim_clock_tree]] > 0} {
    set trimmed_pins [trim_clock_tree $report]
}

# Hardened-block pins
# A pin that the trim moved onto a new net gets its diode before the
# repair, which then sees its load and fanout (block_diodes.tcl).
source flow/openroad/block_diodes.tcl
if {[llength [place_block_diodes $report "before repair"]] > 0} {
    detailed_placement -max_displacement {2000 400}
    check_placement
}

repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $route_setup_margin -repair_tns $setup_tns_percent
if {[remove_rebuffer_chains $report] > 0} {
    repair_timing -setup -setup_margin $route_setup_margin -repair_tns $setup_tns_percent
}
repair_timing -hold -hold_margin $hold_margin

# A repair buffer at a block's pin leaves the diode on its own input net,
# so the pin gets another.
place_block_diodes $report "after repair"
detailed_placement -max_displacement {2000 400}
check_placement
report_block_diodes $report "after repair"

# Wires of changed cells
# A net whose pins were added, moved or changed keeps wires that end beside
# its pins, so those wires are removed before the nets are routed again.
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $routed_cells [$inst getName]] && [dict get $routed_cells [$inst getName]] eq $state} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] $net
        }
    }
}
foreach pin $trimmed_pins {
    set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
    dict set changed_nets [$net getName] $net
}
set unrouted 0
dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
report_line $report "cells added, resized or moved $changed_cells, nets to route again [dict size $changed_nets], wires removed $unrouted"

# Incremental route
# At the top, the repair's buffers at the FIFO's pins overflowed 108 gcell
# edges, and the detailed router then refused the antenna round's guides
# through them (DRT-0352). Where the incremental route overflows, every net
# is routed globally again with half the layers' reserve; nets that keep
# their wires keep them.
utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $build/reports/12_route_repair_congestion.rpt
set routing [utl::teeStringEnd]
report_routing_table $report $routing
if {[route_overflow $routing] > 0} {
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer [expr {$adjustment / 2.0}]
    }
    utl::teeStringBegin
    global_route -verbose -congestion_report_file $build/reports/12_route_repair_congestion.rpt
    report_routing_table $report [utl::teeStringEnd]
    report_line $report "incremental route overflowed: all nets routed globally again with half the reserve"
}
global_connect
report_line $report "repair and incremental global route [expr {[clock seconds] - $start}] s"

# Detailed route
set violations [route_detail $report 12_route_repair]

# Checks
check_routed $report $violations
foreach net_name {VDD VSS} {
    if {![check_power_grid -net $net_name]} {
        error "$net_name does not reach every placed cell"
    }
}
write_db $build/12_route_repair.odb
write_verilog $build/12_route_repair.v
report_line $report "stage checkpoint [expr {[clock seconds] - $start}] s"

# Report
report_utilization $report
load_parasitics 12_route_repair
# A level that trims its tree may report the result on the new extraction
if {[llength [info procs report_clock_trim]] > 0} {
    report_clock_trim $report
}
foreach corner $corners {
    report_slack $report "after repair" max $corner
}
foreach corner $corners {
    report_slack $report "after repair" min $corner
}
report_failing $report max 20 slow
report_failing $report min 20 [lindex $corners end]
report_line $report "stage time [expr {[clock seconds] - $start}] s"
close $report
