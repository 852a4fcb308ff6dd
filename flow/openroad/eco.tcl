# ------------------------------------------------------------------------------
# eco.tcl   Buffers on the nets that the filled layout leaves over a limit
# ------------------------------------------------------------------------------

source flow/openroad/load.tcl

read_db $build/13_fill.odb
read_constraints func

set block  [ord::get_db_block]
set report [open_report 14_eco]
set start  [clock seconds]

# Nets over a limit
# The fill stage's extraction, scaled for each corner. The repair stages see
# nets through their global routes, and some came out longer once routed:
# at the top, single-load nets of weak gates over the 1 ns slew limit, and
# two FIFO outputs over their 64 fF load limit, which the repairer does not
# buffer at a macro's pin.
read_parasitics 13_fill
set eco_buffer sg13g2_buf_8

proc nets_over_limits {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set nets [dict create]
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set net [get_nets -of_objects [get_pins [string map {[ \[ ] \]} $name]]]
        dict set nets [get_full_name $net] $net
    }
    return $nets
}

set over    [nets_over_limits]
report_line $report "nets over a slew or load limit: [dict size $over]"

# Hardened-block pins that need a diode (block_diodes.tcl), such as those
# that a repair moved onto a new net
source flow/openroad/block_diodes.tcl
set bare_pins [block_pins_needing_diodes [block_diode_targets]]
report_line $report "hardened-block pins without a diode or tie cell within $block_diode_reach um and without a diode of their own farther: [llength $bare_pins]"

# Setup goal
# A level whose sign-off configuration sets a goal on the worst setup slack
# (the top's setup_slack_ns) has its paths at slow that come within
# eco_setup_margin ns of the goal sized up here, on the fill stage's
# extraction. The route repair estimates the nets that it changes from
# global routes, and on the top's worst path these read 0.19 ns faster than
# their routes once extracted (the top of commit 1628e26: +0.325 ns
# estimated, +0.138 ns extracted, against the goal of +0.173 ns). Cells are only resized, without pin
# swaps, buffers or clones, so every net keeps its extracted parasitics.
set eco_setup_margin 0.1
proc setup_slack_goal {path} {
    if {![file exists $path]} {
        error "no sign-off configuration $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    foreach table [lrange [split [string map {"\[\[goal\]\]" \x01} $text] \x01] 1 end] {
        set table [lindex [split [string map {"\n\[" \x02} $table] \x02] 0]
        if {[regexp {figure\s*=\s*"setup_slack_ns"} $table] && [regexp {\nmin\s*=\s*([-0-9.]+)} $table -> goal]} {
            return $goal
        }
    }
    return ""
}
set setup_goal  [setup_slack_goal signoff/$level.toml]
set setup_worst [expr {1e9 * [sta::worst_slack_scene slow max]}]
set setup_short [expr {$setup_goal ne "" && $setup_worst < $setup_goal + $eco_setup_margin}]
report_line $report "setup goal [expr {$setup_goal eq "" ? "none" : "$setup_goal ns"}], worst setup at slow [format %.3f $setup_worst] ns, sizing [expr {$setup_short ? "needed" : "not needed"}]"

set changed [expr {[dict size $over] > 0 || [llength $bare_pins] > 0 || $setup_short}]
foreach corner $corners {
    report_slack $report "before the change" max $corner
}
foreach corner $corners {
    report_slack $report "before the change" min $corner
}

if {$changed} {
    # Buffers
    # One at each such net's driver, which then drives a single short net
    # while the buffer drives the long one. The fillers make way; the block
    # is routed globally with half the layers' reserve for the incremental
    # router, since with the full reserve the FIFO's pins overflowed. The
    # parasitics stay estimated from placement: with the global routes as
    # their source, each insertion is legalized at once, and that stopped
    # the session (SIGFPE in the detailed placer).
    remove_fillers

    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer [expr {$adjustment / 2.0}]
    }
    global_route
    global_route -start_incremental

    # Sizing toward the setup goal, on the extraction, once the global
    # router follows the changes (it crashed in addDirtyNet before)
    set resized {}
    if {$setup_short} {
        set masters [dict create]
        foreach inst [$block getInsts] {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
        repair_timing -setup -setup_margin [expr {$setup_goal + $eco_setup_margin}] \
            -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down
        foreach inst [$block getInsts] {
            if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
                lappend resized $inst
            }
        }
        report_line $report "setup sizing: [llength $resized] cells resized"
        foreach inst $resized {
            report_line $report "  [$inst getName]: [dict get $masters [$inst getName]] to [[$inst getMaster] getName]"
        }
        report_slack $report "after sizing, on the extraction" max slow
    }

    estimate_parasitics -placement
    set new_cells {}
    set index 0
    dict for {name net} $over {
        set driver [get_pins -of_objects $net -filter "direction==output"]
        set iterm  [sta::sta_to_db_pin $driver]
        lassign [$iterm getAvgXY] found x y

        # A macro's pin lies on its edge: the buffer goes one row outside.
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set row [ord::microns_to_dbu 3.78]
            set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - 2 * $row : [$box yMax] + $row}]
        }
        set buffer_name eco_buffer_$index
        insert_buffer -net $net -buffer_cell $eco_buffer \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name $buffer_name
        # The tool may append a number to the name, so the buffer is found
        # as the load that now stands alone on the driver's net.
        set buffer ""
        foreach load [[$iterm getNet] getITerms] {
            if {[string match ${buffer_name}* [[$load getInst] getName]]} {
                set buffer [$load getInst]
            }
        }
        if {$buffer eq ""} {
            error "no buffer was inserted after [get_full_name $driver]"
        }
        lappend new_cells $buffer
        report_line $report "[get_full_name $driver]: [$buffer getName]"
        incr index
    }
    set buffers [llength $new_cells]
    lappend new_cells {*}$resized

    # A buffer at a block pin's driver can leave the pin without its diode.
    lappend new_cells {*}[place_block_diodes $report "after the buffers"]

    # Legal placement
    # Only the new cells move: the other cells are locked meanwhile.
    set held {}
    foreach inst [$block getInsts] {
        if {$inst in $new_cells || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement -max_displacement {200 40}
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # Routes
    # Both nets of each buffer and the net of each diode lose their wires
    # and are routed again.
    set rerouted 0
    foreach inst $new_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr rerouted
        }
    }
    report_line $report "buffers added $buffers, cells resized [llength $resized], nets routed again $rerouted"
    utl::teeStringBegin
    global_route -end_incremental -allow_congestion -verbose -congestion_report_file $build/reports/14_eco_congestion.rpt
    report_routing_table $report [utl::teeStringEnd]
    global_connect
    set violations [route_detail $report 14_eco]
    check_routed $report $violations
    filler_placement $fill_cells
    check_placement
    global_connect
    foreach net_name {VDD VSS} {
        if {![check_power_grid -net $net_name]} {
            error "$net_name does not reach every placed cell"
        }
    }
}

# Antenna check
# At both levels the stage stops unless every hardened-block pin has a
# diode or its tie cell within the reach, or a diode placed for it farther
# where the legalizer found no nearer site. At the top it also stops unless
# check_antennas, with the partition's gate areas read from its annotated
# abstract, lists no net.
set bare_pins [report_block_diodes $report "final"]
if {[llength $bare_pins] > 0} {
    error "[llength $bare_pins] hardened-block pins have no diode"
}
if {[llength $partitions] > 0} {
    set figured 0
    foreach partition $partitions {
        foreach mterm [[[ord::get_db] findMaster $partition] getMTerms] {
            incr figured [$mterm hasDefaultAntennaModel]
        }
    }
    utl::teeStringBegin
    check_antennas -report_file $build/reports/14_eco_antennas.rpt
    set antenna_nets [report_antennas $report [utl::teeStringEnd]]
    report_line $report "final antenna check: partition pins with a gate area $figured, nets listed by check_antennas $antenna_nets"
    if {$figured == 0} {
        error "the partition's abstract carries no antenna gate area"
    }
    if {$antenna_nets > 0} {
        error "check_antennas lists $antenna_nets nets"
    }
}

if {$changed} {
    # Final views
    # Written again only where the layout changed, before extraction, which
    # drops the router's patches.
    write_db      $build/final/$level.odb
    write_def     $build/final/$level.def
    write_verilog $build/final/$level.v
}
write_db $build/14_eco.odb
report_line $report "change and checkpoint [expr {[clock seconds] - $start}] s"

# Report
load_parasitics 14_eco
report_line $report "nets over a slew or load limit after the change: [dict size [nets_over_limits]]"
foreach corner $corners {
    report_slack $report "final" max $corner
}
foreach corner $corners {
    report_slack $report "final" min $corner
}
report_failing $report max 20 slow
report_failing $report min 20 [lindex $corners end]
sta::redirect_string_begin
report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
set timing [sta::redirect_string_end]

# Top to partition
# The worst path from a top register into a partition, with its clock
# paths expanded, shows the common-path pessimism credit for the clock's
# shared trunk.
if {[llength $partitions] > 0} {
    sta::redirect_string_begin
    set part [lindex [get_cells -filter "ref_name==[lindex $partitions 0]"] 0]
    report_checks -path_delay max -corner slow -from [get_pins */CLK] -to [get_pins -of_objects $part -filter "direction==input"] \
        -format full_clock_expanded -digits 3
    append timing [sta::redirect_string_end]
}
report_line $report $timing
report_line $report "stage time [expr {[clock seconds] - $start}] s"
close $report
