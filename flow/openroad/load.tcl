# ------------------------------------------------------------------------------
# load.tcl   Session setup shared by every OpenROAD stage
# ------------------------------------------------------------------------------

# Level and folders
# BUILD_DIR and SDC_FILE may point a session elsewhere. A level's partitions
# are read from beside its own folder.
set level      $::env(LEVEL)
set build      build/$level
set sdc_file   constraints/$level.func.sdc
if {[info exists ::env(BUILD_DIR)]} {
    set build $::env(BUILD_DIR)
}
if {[info exists ::env(SDC_FILE)]} {
    set sdc_file $::env(SDC_FILE)
}
set build_root [file dirname $build]

# Partition views
# The routed partition's by default. PARTITION_VIEW_DIR=abstract reads the
# placed partition's abstract instead, so that the top can be tried while
# the partition is still being routed.
set partition_views views
if {[info exists ::env(PARTITION_VIEW_DIR)]} {
    set partition_views $::env(PARTITION_VIEW_DIR)
}
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

source flow/$level.cfg.tcl
source build/cells/dont_use.tcl

# Scan twins
# Every flip-flop that the cell list leaves has a scan twin with the same
# function pins plus SCD (scan data) and SCE (scan enable).
set scan_twin {
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
}
set scan_masters [dict values $scan_twin]

# Corners
# Slow and fast by default. The abstract stage loads one corner a session,
# because a timing model written with several loaded gets the slow corner's
# clock-to-output at every corner.
set corners {slow fast}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    set corners $::env(CORNERS)
}
set corner_suffix {
    slow  {cells 1p08V_125C  sram 1p08V_125C}
    typ   {cells 1p20V_25C   sram 1p20V_25C}
    fast  {cells 1p32V_m40C  sram 1p32V_m55C}
}

define_corners {*}$corners
foreach corner $corners {
    set cells_suffix [dict get $corner_suffix $corner cells]
    set sram_suffix  [dict get $corner_suffix $corner sram]
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_${corner}_${cells_suffix}.lib
    foreach sram $srams {
        read_liberty -corner $corner $sram_kit/lib/${sram}_${corner}_${sram_suffix}.lib
    }
    foreach partition $partitions {
        read_liberty -corner $corner $build_root/$partition/$partition_views/${partition}_${corner}.lib
    }
}

# Constraints and parasitics
# Mode free reads the functional SDC with test_mode and scan_en left free, so
# that placement, the electrical repair and the partition's views see the
# scan and reset-bypass paths and buffer the test nets. Mode func holds both
# low by the SDC's case analysis, as sign-off's functional mode does, and
# timing repair runs in it. Mode shift reads the shift SDC. Once the clock
# stage has marked the block, ::clock_tree_built makes the SDC propagate the
# clocks and count port budgets from the registers' mean arrival. Any warning
# while the SDC is read, such as a name that matches nothing, stops the stage.
proc read_constraints {{mode free}} {
    global level sdc_file platform dont_use_cells
    set ::constraint_mode  $mode
    set ::free_test_ports  [expr {$mode eq "free"}]
    set ::clock_tree_built 0
    set block [ord::get_db_block]
    if {$block ne "NULL" && [odb::dbBoolProperty_find $block clock_tree_built] ne "NULL"} {
        set ::clock_tree_built 1
    }
    set file $sdc_file
    if {$mode eq "shift"} {
        set file constraints/$level.shift.sdc
    } elseif {$mode ni {free func}} {
        error "no constraint mode '$mode'"
    }
    utl::teeStringBegin
    read_sdc $file
    set messages [utl::teeStringEnd]
    if {[regexp -line {^\[(WARNING|ERROR) STA-\d+\].*$} $messages problem]} {
        error "$file: $problem"
    }
    source $platform/setRC.tcl
    set_dont_use $dont_use_cells
}

# Constraint coverage
# check_setup returns 1 when every register is clocked and no combinational
# loop exists. Its list of unconstrained endpoints also names pins that only
# a set_max_delay bounds, such as a partition's reset pins at the top, so an
# endpoint counts as unconstrained only when it has no finite slack.
proc check_constraints {} {
    utl::teeStringBegin
    set clean [check_setup -verbose -no_clock -loops]
    set messages [utl::teeStringEnd]
    if {!$clean} {
        error "check_setup: [lindex [split [string trim $messages] \n] 0]"
    }
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints
    set messages [utl::teeStringEnd]
    set unconstrained {}
    foreach line [split $messages \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set object [get_pins -quiet $name]
        if {$object eq ""} {
            set object [get_ports -quiet $name]
        }
        set slack [get_property $object slack_max]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
            lappend unconstrained $name
        }
    }
    if {[llength $unconstrained] > 0} {
        error "[llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]"
    }
}

# Stage reports
proc open_report {name} {
    global build
    file mkdir $build/reports
    return [open $build/reports/$name.rpt w]
}

proc report_line {channel args} {
    puts $channel [join $args]
    puts [join $args]
}

# Channel members
# A buffer that a repair or the tree builder put in the bank column, west of
# the logic, serves the bank pins or capture registers of a pin channel. It
# joins the channel nearest to it vertically, and one that lies over a bank
# or its halo moves into that channel at the same x, where its wire runs:
# global routing finds no track over a bank. Left alone, the legalizer would
# take it to the logic column, up to 600 um from its pins.
proc join_channels {report} {
    set block    [ord::get_db_block]
    set channels {}
    foreach region [$block getRegions] {
        lappend channels [lindex [$region getBoundaries] 0] [lindex [$region getGroups] 0]
    }
    if {[llength $channels] == 0} {
        return
    }
    set column_east [tcl::mathfunc::max {*}[lmap {box group} $channels {$box xMax}]]
    set joined [dict create]
    set moved  [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        if {$x >= $column_east} {
            continue
        }
        set nearest ""
        set reach   ""
        foreach {box group} $channels {
            set distance [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
            if {$reach eq "" || $distance < $reach} {
                set reach   $distance
                set nearest [list $box $group]
            }
        }
        lassign $nearest box group
        if {$reach > 0 || $x < [$box xMin]} {
            set left [expr {min(max([$cell xMin], [$box xMin]), [$box xMax] - [$cell getDX])}]
            set low  [expr {min(max([$cell yMin], [$box yMin]), [$box yMax] - [$cell getDY])}]
            $inst setLocation $left $low
            dict incr moved [$group getName]
        }
        $group addInst $inst
        dict incr joined [$group getName]
    }
    foreach {box group} $channels {
        set name [$group getName]
        report_line $report "$name buffers joined [expr {[dict exists $joined $name] ? [dict get $joined $name] : 0}], moved in from the bank column [expr {[dict exists $moved $name] ? [dict get $moved $name] : 0}]"
    }
}

# Rebuffer chains
# Setup repair can string dozens of its rebuffer cells in series on a side
# path and then fail on that path (34 of them at 0.11 ns each after the
# tree). Chains longer than four are removed before the next repair round.
# remove_buffers with an empty list strips every buffer, the clock tree too,
# so it is called only with the names of cells that were found.
proc remove_rebuffer_chains {report} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
            continue
        }
        set chain [list [$inst getName]]
        set here  $inst
        while {true} {
            set next ""
            foreach load [[[$here findITerm X] getNet] getITerms] {
                if {[$load isInputSignal] && [string match rebuffer* [[$load getInst] getName]]} {
                    set next [$load getInst]
                }
            }
            if {$next eq ""} {
                break
            }
            lappend chain [$next getName]
            set here $next
        }
        if {[llength $chain] > 4} {
            lappend names {*}$chain
        }
    }
    report_line $report "rebuffer chains over four cells: [llength $names] cells removed"
    if {[llength $names] > 0} {
        remove_buffers {*}$names
    }
    return [llength $names]
}

# Slack figures
# Setup or hold at one corner with the SDC's derates and uncertainty. The
# timer gives seconds.
proc report_slack {report label side corner} {
    set check [dict get {max setup min hold} $side]
    set worst [expr {1e9 * [sta::worst_slack_scene $corner $side]}]
    set total [expr {1e9 * [sta::total_negative_slack_scene_cmd $corner $side]}]
    report_line $report "$label, $check at $corner in $::constraint_mode mode: worst slack [format %.3f $worst] ns, WNS [format %.3f [expr {min(0.0, $worst)}]] ns, TNS [format %.3f $total] ns"
}

proc report_setup {report label} {
    report_slack $report $label max slow
}

# Failing endpoints
# The worst endpoints at a corner, one path each, grouped by where the
# path starts and ends and by the check that it fails.
proc report_failing {report side count {corner slow}} {
    set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count $count \
        -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack -slack_max 0]
    set paths [lrange $paths 0 [expr {$count - 1}]]
    set groups [dict create]
    foreach path $paths {
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        set from  [expr {[$start is_top_level_port] ? "input" : "register"}]
        set to    [expr {[$end is_top_level_port] ? "output" : "register"}]
        set check [$path check_role]
        if {[$path is_path_delay]} {
            set check "max delay"
        }
        set clock [get_property $path endpoint_clock]
        if {$clock ne ""} {
            set clock [get_name $clock]
        }
        set line [format "    %8.3f  %s -> %s" [get_property $path slack] [get_full_name $start] [get_full_name $end]]
        dict lappend groups "$from to $to, $check, $clock" $line
    }
    report_line $report "[llength $paths] worst failing endpoints ([dict get {max setup min hold} $side] at $corner) in $::constraint_mode mode, by path type"
    dict for {type lines} $groups {
        report_line $report "  $type: [llength $lines]"
        foreach line $lines {
            report_line $report $line
        }
    }
}

# Utilization
# Standard-cell area over the core less the macro footprints.
proc report_utilization {report} {
    set block      [ord::get_db_block]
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
}

# Congestion
# A global route of the legal placement, kept out of the checkpoint. The
# overflow of each gcell goes to reports/STAGE_congestion.rpt.
proc report_congestion {report stage} {
    global build layer_adjustments
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    utl::teeStringBegin
    global_route -allow_congestion -verbose -congestion_report_file $build/reports/${stage}_congestion.rpt
    report_routing_table $report [utl::teeStringEnd]
}

# Usage and overflow by layer from the global router's final table
proc report_routing_table {report routing} {
    set table [string range $routing [string first "Final congestion report" $routing] end]
    foreach line [split $table \n] {
        if {[regexp {^(Layer|Metal\d|TopMetal\d|Total)\s} $line] || [string match "*Total wirelength*" $line]} {
            report_line $report $line
        }
    }
}

# Antenna figures from the output of check_antennas
proc report_antennas {report messages} {
    set nets ""
    set pins ""
    regexp {Found (\d+) net violations} $messages -> nets
    regexp {Found (\d+) pin violations} $messages -> pins
    if {$nets eq "" || $pins eq ""} {
        error "check_antennas gave no count of violations"
    }
    report_line $report "antenna violations: $nets nets, $pins pins"
    return $nets
}

# Detailed route
# The router takes the session's thread count. Its violation count after
# each iteration goes to the report, so a route that does not converge shows
# there as well as in the log. Wires longer than the global routes can break
# an antenna ratio again, so each later round adds diodes where the routed
# wires break one and routes again. Returns the router's last count.
proc route_detail {report stage} {
    global build route_end_iteration antenna_diode antenna_routes
    set round 1
    while {true} {
        set start [clock seconds]
        utl::teeStringBegin
        detailed_route \
            -output_drc      $build/reports/${stage}_drc.rpt \
            -droute_end_iter $route_end_iteration \
            -verbose         1
        set messages [utl::teeStringEnd]
        set iteration ""
        set counts {}
        foreach line [split $messages \n] {
            if {[regexp {Start (\d+)\S* .*iteration} $line -> iteration]} {
                continue
            }
            if {$iteration ne "" && [regexp {Number of violations = (\d+)} $line -> violations]} {
                lappend counts "$iteration:$violations"
                set iteration ""
            }
        }
        if {[llength $counts] == 0} {
            error "detailed_route reported no violation count"
        }
        set violations [lindex [split [lindex $counts end] :] 1]
        report_line $report "route $round, violations after each iteration: [join $counts {, }]"
        report_line $report "route $round took [expr {[clock seconds] - $start}] s"

        utl::teeStringBegin
        check_antennas -report_file $build/reports/${stage}_antennas.rpt
        set antenna_nets [report_antennas $report [utl::teeStringEnd]]
        if {$antenna_nets == 0 || $round > $antenna_routes} {
            break
        }
        repair_antennas $antenna_diode
        check_placement
        global_connect
        incr round
    }
    return $violations
}

# Every signal net with more than one pin must have a wire.
proc check_routed {report violations} {
    set open_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
            lappend open_nets [$net getName]
        }
    }
    report_line $report "router violations $violations, unrouted nets [llength $open_nets]"
    if {[llength $open_nets] > 0} {
        error "[llength $open_nets] nets have no wire, first [lindex $open_nets 0]"
    }
}

# Parasitics
# A routed block is extracted with the kit's rules, which are nominal. As in
# sign-off, the capacitance is then scaled by 1.12 for the slow corner's
# max RC and by 0.88 for the fast corner's min RC, through the SPEF unit.
# Extraction drops the router's patches from the database, so a stage
# extracts only after it has written its checkpoint. Global routes are
# estimated from their guides, and a placed block from its placement.
set rc_rules  $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set rc_scale  {slow 1.12  typ 1.0  fast 0.88}

proc load_parasitics {{name ""}} {
    global build corners rc_rules rc_scale
    set routed 0
    set guided 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
        if {!$guided && [llength [$net getGuides]] > 0} {
            set guided 1
        }
    }
    if {!$routed} {
        estimate_parasitics [expr {$guided ? "-global_routing" : "-placement"}]
        return
    }
    if {$name eq ""} {
        error "a routed block needs a name for its parasitics"
    }
    file mkdir $build/parasitics
    set nominal $build/parasitics/$name.spef
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $rc_rules
    write_spef $nominal
    set channel [open $nominal]
    set text [read $channel]
    close $channel
    foreach corner $corners {
        set scale [dict get $rc_scale $corner]
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
            error "$nominal has no capacitance unit of 1 PF to scale"
        }
        set channel [open $build/parasitics/$name.$corner.spef w]
        puts -nonewline $channel $scaled
        close $channel
    }
    read_parasitics $name
}

# The scaled parasitics that an earlier session wrote under NAME
proc read_parasitics {name} {
    global build corners
    foreach corner $corners {
        read_spef -corner $corner $build/parasitics/$name.$corner.spef
    }
}

# Clock tree figures
# Late arrival of the rising edge at each register and SRAM clock pin of a
# clock at the slow corner. The SRAM lead is the flip-flops' mean less the
# earliest SRAM pin. Clock gates are no sinks.
proc report_clock_tree {report} {
    foreach clock [all_clocks] {
        set name  [get_name $clock]
        set flops {}
        set srams {}
        set sram_pins {}
        foreach pin [all_registers -clock_pins] {
            if {$name ni [lmap each [get_property $pin clocks] {get_name $each}]} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend srams $arrival
                lappend sram_pins [get_full_name $pin] $arrival
            } else {
                lappend flops $arrival
            }
        }
        if {[llength $flops] == 0} {
            continue
        }
        set all  [concat $flops $srams]
        set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
        set line [format "clock %s: %d flip-flops, insertion %.3f to %.3f ns, skew %.3f ns, flip-flop mean %.3f ns" \
            $name [llength $flops] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
            [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] $mean]
        if {[llength $srams] > 0} {
            append line [format ", %d SRAM pins at %.3f to %.3f ns, SRAM lead %.3f ns" [llength $srams] \
                [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams] [expr {$mean - [tcl::mathfunc::min {*}$srams]}]]
        }
        report_line $report $line
        foreach {pin arrival} $sram_pins {
            report_line $report [format "  %s at %.3f ns, lead %.3f ns" $pin $arrival [expr {$mean - $arrival}]]
        }
    }
}
