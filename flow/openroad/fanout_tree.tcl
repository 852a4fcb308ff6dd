# ------------------------------------------------------------------------------
# fanout_tree.tcl   Clock trees built from their loads
# ------------------------------------------------------------------------------

# Sourced by cts.tcl when a level sets cts_builder to fanout.

# Input capacitance (fF) of the tree's loads, typical corner
set tree_pin_capacitance {
    sg13g2_sdfrbpq_2/CLK                   2.94
    sg13g2_sdfrbp_2/CLK                    2.94
    sg13g2_slgcp_1/CLK                     4.98
    sg13g2_buf_2/A                         2.62
    sg13g2_buf_4/A                         3.70
    sg13g2_buf_8/A                         8.57
    sg13g2_buf_16/A                       17.05
    RM_IHPSG13_2P_512x32_c2_bm_bist/A_CLK  3.79
    RM_IHPSG13_2P_512x32_c2_bm_bist/B_CLK  3.79
    RM_IHPSG13_2P_256x32_c2_bm_bist/A_CLK  3.80
    RM_IHPSG13_2P_256x32_c2_bm_bist/B_CLK  3.80
    rpd_part/clk                          18.40
    rpd_part/ring_clk                     11.80
}

# Load (fF) that keeps each buffer's output slew near 0.2 ns at the slow
# corner, well inside the 0.5 ns clock slew limit
set tree_load_limit {
    sg13g2_buf_2   55
    sg13g2_buf_4  110
    sg13g2_buf_8  220
    sg13g2_buf_16 440
}

# Wire per um of half perimeter, with the clock's wire capacitance (fF/um)
set tree_wire_factor       1.5
set tree_wire_capacitance  0.145

# A load: {iterm x y capacitance}
proc tree_load {iterm} {
    set inst [$iterm getInst]
    set box  [$inst getBBox]
    set key  [[$inst getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $::tree_pin_capacitance $key]} {
        error "no clock pin capacitance for $key"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [dict get $::tree_pin_capacitance $key]]
}

# Parts of at most limit loads
# The loads are split in halves across their wider side until each part
# fits, with the halves' sizes in proportion to the parts that each needs.
# With a span (um), a part wider or taller than that is split too.
proc tree_parts {loads limit {span ""}} {
    set count [llength $loads]
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= $limit && ($span eq "" || $count == 1 || max($width, $height) <= $span)} {
        return [list $loads]
    }
    set axis   [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $loads]
    set parts  [expr {max(2, ($count + $limit - 1) / $limit)}]
    set left   [expr {int(round(double($count) * ($parts / 2) / $parts))}]
    if {$count <= $limit} {
        set values [lmap load $sorted {lindex $load $axis}]
        set left   1
        set gap    0.0
        for {set index 1} {$index < $count} {incr index} {
            set step [expr {[lindex $values $index] - [lindex $values [expr {$index - 1}]]}]
            if {$step > $gap} {
                set gap  $step
                set left $index
            }
        }
    }
    return [concat [tree_parts [lrange $sorted 0 [expr {$left - 1}]] $limit $span] \
                   [tree_parts [lrange $sorted $left end] $limit $span]]
}

# Smallest buffer for a part, or the given master
proc tree_buffer {part x y {master ""}} {
    if {$master ne ""} {
        return $master
    }
    set xs [concat $x [lmap load $part {lindex $load 1}]]
    set ys [concat $y [lmap load $part {lindex $load 2}]]
    set wire [expr {$::tree_wire_factor * ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                                          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set load [expr {$wire * $::tree_wire_capacitance + [tcl::mathop::+ {*}[lmap load $part {lindex $load 3}]]}]
    foreach {cell limit} $::tree_load_limit {
        if {$load <= $limit} {
            return $cell
        }
    }
    return [lindex $::tree_load_limit end-1]
}

# One stage: a buffer for each part of the loads, at its centroid or at the
# anchor, on the net that drives them. Returns the new buffers' input pins
# as loads.
proc tree_stage {net loads prefix stage {master ""} {anchor ""}} {
    set inputs {}
    set index 0
    set span ""
    if {$stage eq "0" && [info exists ::cts_leaf_span]} {
        set span $::cts_leaf_span
    }
    foreach part [tree_parts $loads $::cts_cluster_size $span] {
        set x [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / [llength $part]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 2}]] / [llength $part]}]
        if {$anchor ne ""} {
            lassign $anchor x y
        }
        set cell [tree_buffer $part $x $y $master]
        set name ${prefix}_${stage}_$index
        set pins [lmap load $part {
            set iterm [lindex $load 0]
            get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }]
        # insert_buffer appends a number to the names that it is given
        set buffer [insert_buffer -net [get_nets [$net getName]] -load_pins $pins -buffer_cell $cell \
            -location [list $x $y] -buffer_name $name -net_name ${name}_net]
        set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
        if {$inst eq "NULL"} {
            error "insert_buffer made no $name"
        }
        lappend inputs [tree_load [$inst findITerm A]]
        incr index
    }
    return $inputs
}

# The whole tree under a net: leaf stages for each set of sinks, with its
# own master or sized, then stages until one buffer is left, whose input
# stays on the net. Joins add loads by stage: a load of stage 1 is driven
# together with the leaves' inputs. Stages go on up to the last join, if
# need be through single buffers. The last buffer stands at the anchor.
proc tree_build {net leaf_sets prefix anchor {joins {}}} {
    set last [expr {[dict size $joins] > 0 ? [tcl::mathfunc::max {*}[dict keys $joins]] : 0}]
    set loads {}
    set set_index 0
    foreach {sinks master} $leaf_sets {
        if {[llength $sinks] > 0} {
            set here ""
            if {$last == 0 && [llength $leaf_sets] == 2 && [llength $sinks] <= $::cts_cluster_size} {
                set here $anchor
            }
            lappend loads {*}[tree_stage $net $sinks ${prefix}_leaf$set_index 0 $master $here]
        }
        incr set_index
    }
    set stage 1
    while {true} {
        if {[dict exists $joins $stage]} {
            lappend loads {*}[dict get $joins $stage]
        }
        if {[llength $loads] <= 1 && $stage > $last} {
            break
        }
        set here ""
        if {[llength $loads] <= $::cts_cluster_size && $stage >= $last} {
            set here $anchor
        }
        set loads [tree_stage $net $loads $prefix $stage "" $here]
        incr stage
    }
    return [[lindex $loads 0 0] getInst]
}

# Mean slow-corner arrival over pins
proc tree_mean {pins} {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc tree_sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Register clock pins under a net, through the tree's buffers
proc tree_registers {net} {
    set registers {}
    foreach iterm [tree_sinks $net] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend registers {*}[tree_registers [[$inst findITerm X] getNet]]
        } else {
            lappend registers $iterm
        }
    }
    return $registers
}

# Clock loads of a net: its input pins other than those of antenna diodes,
# which a clock tree neither drives as sinks nor balances. Every test of a
# leaf's loads reads them here.
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"
                && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Trees of both clocks
# Each clock gate's group gets its own tree first, whose last buffer stands
# beside the gate, so that the drive-1 gate sees a short net. The free sinks
# of each clock net then get their tree: the bank capture registers and the
# SRAM clock pins on leaves of cts_keep_leaf, the rest on sized leaves. Each
# gate joins that tree at the stage whose depth, at cts_stage_delay a stage,
# is nearest its own latency at the slow corner, so that gated and free
# registers fall together.
proc build_fanout_trees {report} {
    set block [ord::get_db_block]
    set_propagated_clock [all_clocks]
    set clk_net [[$block findBTerm clk] getNet]

    # Gated groups
    set gates {}
    set index 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::cts_gate_cell} {
            continue
        }
        if {[[$inst findITerm CLK] getNet] ne $clk_net} {
            error "clock gate [$inst getName] is not on the clk net"
        }
        set output [[$inst findITerm GCLK] getNet]
        set sinks  [lmap iterm [tree_sinks $output] {tree_load $iterm}]
        set box    [$inst getBBox]
        set anchor [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]]
        tree_build $output [list $sinks ""] clktree_gate$index $anchor
        lappend gates $inst
        incr index
    }

    # Gate latency
    # From the gate's output to its registers' mean, plus the gate's own
    # delay at the slow corner. The gate's input is still on the unbuffered
    # clock net here, whose slew would distort a measured gate delay.
    estimate_parasitics -placement
    set joins [dict create]
    foreach gate $gates {
        set registers [lmap iterm [tree_registers [[$gate findITerm GCLK] getNet]] {tree_sta_pin $iterm}]
        set latency   [expr {[tree_mean $registers] - [get_property [get_pins [$gate getName]/GCLK] arrival_max_rise] + $::cts_gate_delay}]
        set stage     [expr {max(1, int(round($latency / $::cts_stage_delay)))}]
        dict lappend joins $stage [tree_load [$gate findITerm CLK]]
        report_line $report [format "gate %s: %d registers, latency %.3f ns, joins stage %d" [$gate getName] [llength $registers] $latency $stage]
    }

    # Free trees
    # A partition's clock pin joins like a gate, at the stage nearest its
    # inner insertion from the partition's slow view.
    foreach port $::cts_ports {
        set net   [[$block findBTerm $port] getNet]
        set keep  {}
        set sized {}
        set macro_sinks [dict create]
        set port_joins  [expr {$port eq "clk" ? $joins : [dict create]}]
        foreach iterm [tree_sinks $net] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq $::cts_gate_cell} {
                continue
            }
            if {[[$inst getMaster] getName] in $::partitions} {
                set latency [partition_insertion [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
                set stage   [expr {max(1, int(round($latency / $::cts_stage_delay)))}]
                dict lappend port_joins $stage [tree_load $iterm]
                report_line $report [format "%s/%s: inner insertion %.3f ns, joins stage %d" [$inst getName] [[$iterm getMTerm] getName] $latency $stage]
            } elseif {[[$inst getMaster] isBlock]} {
                dict lappend macro_sinks [$inst getName] [tree_load $iterm]
            } elseif {[$inst getGroup] ne "NULL"} {
                lappend keep [tree_load $iterm]
            } else {
                lappend sized [tree_load $iterm]
            }
        }
        set leaf_sets [list $keep $::cts_keep_leaf $sized ""]
        dict for {macro sinks} $macro_sinks {
            lappend leaf_sets $sinks $::cts_keep_leaf
        }
        # The tree's last buffer stands beside the port, or where the level's
        # tree_anchor puts it
        set box    [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        set anchor [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                         [ord::dbu_to_microns [expr {[$box yMin] - 10000}]]]
        if {[llength [info procs tree_anchor]] > 0} {
            set anchor [tree_anchor $port]
        }
        set top [tree_build $net $leaf_sets clktree_$port $anchor $port_joins]
        report_line $report [format "%s: %d sinks on kept leaves, %d on sized leaves, top %s" $port [llength $keep] [llength $sized] [$top getName]]
    }

    # Gated registers against the free ones
    estimate_parasitics -placement
    set free_pins {}
    foreach pin [all_registers -clock_pins] {
        if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            continue
        }
        set driver [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]]
        if {[string match clktree_clk_* $driver]} {
            lappend free_pins $pin
        }
    }
    set free_mean [tree_mean $free_pins]
    foreach gate $gates {
        set registers [lmap iterm [tree_registers [[$gate findITerm GCLK] getNet]] {tree_sta_pin $iterm}]
        report_line $report [format "gate %s: registers %.3f ns from the free mean, on %s" [$gate getName] \
            [expr {[tree_mean $registers] - $free_mean}] [[[$gate findITerm CLK] getNet] getName]]
    }
}

# Delay buffers in series before a pin
proc tree_delay {iterm count prefix} {
    set box  [[$iterm getInst] getBBox]
    set x    [ord::dbu_to_microns [$box xMin]]
    set y    [ord::dbu_to_microns [$box yMin]]
    set pin  [tree_sta_pin $iterm]
    for {set index 0} {$index < $count} {incr index} {
        set buffer [insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell $::cts_delay_buffer \
            -location [list $x $y] -buffer_name ${prefix}_$index -net_name ${prefix}_${index}_net]
        set pin [get_pins [get_full_name $buffer]/A]
    }
}

# Balance by delay
# Each group of registers that arrives early gets delay buffers before its
# leaf, or before its gate, as many as bring it nearest the latest group
# less cts_window at the slow corner, in three passes. In the last, each
# SRAM gets as many before its own leaf as bring it at least its lag from
# cts_sram_lag behind the registers' mean. A level may balance more clocks
# than clk (cts_balance_clocks), and may bring each group to at least the
# window's edge rather than nearest it (cts_balance_floor). With
# cts_balance_shared every leaf is a group, gated or not, and a delay that
# all groups under a tree cell need goes before that cell once.
proc balance_fanout_trees {report {clock clk}} {
    set block [ord::get_db_block]
    set added 0
    set floor  [expr {[info exists ::cts_balance_floor] && $::cts_balance_floor}]
    set shared [expr {[info exists ::cts_balance_shared] && $::cts_balance_shared}]
    foreach pass {1 2 3} {
        estimate_parasitics -placement
        set groups [dict create]
        set srams  [dict create]
        set flops  {}
        foreach pin [all_registers -clock_pins] {
            if {$clock ni [lmap name [get_property $pin clocks] {get_name $name}]} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            set cell    [get_cells -of_objects $pin]
            set driver  [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]]
            if {[get_property $cell ref_name] in $::partitions} {
                continue
            }
            if {[get_property $cell ref_name] in $::srams} {
                dict lappend srams $driver $arrival
                continue
            }
            lappend flops $arrival
            # a gated group is delayed at its gate
            set unit [$block findInst $driver]
            set gate [tree_gate_of $unit]
            if {$shared} {
                set gate ""
            }
            dict lappend groups [expr {$gate ne "" ? $gate : $driver}] $arrival
        }
        set mean   [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
        set late   [tcl::mathfunc::max {*}[lmap {unit arrivals} $groups {expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}}]]
        set target [expr {$late - $::cts_window}]
        set pass_added 0
        set counts [dict create]
        dict for {unit arrivals} $groups {
            set arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            if {$floor} {
                set count [expr {int(ceil(($target - $arrival) / $::cts_delay_step))}]
            } else {
                set count [expr {int(($target - $arrival) / $::cts_delay_step + 0.5)}]
            }
            dict set counts $unit [expr {max(0, $count)}]
        }
        if {$shared} {
            set counts [tree_shared_delays $counts]
        }
        dict for {unit count} $counts {
            if {$count <= 0} {
                continue
            }
            set inst  [$block findInst $unit]
            set input [expr {[[$inst getMaster] getName] eq $::cts_gate_cell ? "CLK" : "A"}]
            set name  clktree_balance_${pass}_$added
            if {$clock ne "clk"} {
                set name clktree_${clock}_balance_${pass}_$added
            }
            tree_delay [$inst findITerm $input] $count $name
            incr added $count
            incr pass_added $count
        }
        dict for {unit arrivals} $srams {
            if {$pass < 3} {
                break
            }
            set inst [$block findInst $unit]
            set lag  0.0
            foreach iterm [tree_sinks [[$inst findITerm X] getNet]] {
                set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                foreach {pattern value} $::cts_sram_lag {
                    if {[string match $pattern $name]} {
                        set lag [expr {max($lag, $value)}]
                    }
                }
            }
            set arrival [tcl::mathfunc::min {*}$arrivals]
            set count   [expr {int(ceil(($mean + $lag - $arrival) / $::cts_delay_step))}]
            if {$count <= 0} {
                continue
            }
            tree_delay [$inst findITerm A] $count clktree_sram_${pass}_$added
            incr added $count
            incr pass_added $count
        }
        if {$clock eq "clk"} {
            report_line $report [format "balance pass %d: register mean %.3f ns, latest group %.3f ns, %d delay buffers" $pass $mean $late $pass_added]
        } else {
            report_line $report [format "%s balance pass %d: register mean %.3f ns, latest group %.3f ns, %d delay buffers" $clock $pass $mean $late $pass_added]
        }
    }
}

# Shared delays
# A delay that every group under a tree cell needs goes before that cell
# once, rather than before each group. Each cell takes the least count of
# the groups under it, less what the cells above it already give.
proc tree_parent {name} {
    set inst   [[ord::get_db_block] findInst $name]
    set input  [expr {[[$inst getMaster] getName] eq $::cts_gate_cell ? "CLK" : "A"}]
    set driver [[[$inst findITerm $input] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set up [$driver getInst]
    if {[[$up getMaster] getName] ne $::cts_gate_cell && ![string match clktree_* [$up getName]]} {
        return ""
    }
    return [$up getName]
}

proc tree_shared_delays {counts} {
    set least  [dict create]
    set parent [dict create]
    dict for {unit count} $counts {
        set node $unit
        while {$node ne ""} {
            if {![dict exists $least $node] || $count < [dict get $least $node]} {
                dict set least $node $count
            }
            if {![dict exists $parent $node]} {
                dict set parent $node [tree_parent $node]
            }
            set node [dict get $parent $node]
        }
    }
    set shared [dict create]
    dict for {node count} $least {
        set up [dict get $parent $node]
        set own [expr {$count - ($up eq "" ? 0 : [dict get $least $up])}]
        if {$own > 0} {
            dict set shared $node $own
        }
    }
    return $shared
}

# The gate above a leaf, through single-load buffers of its tree, if any
proc tree_gate_of {inst} {
    while {true} {
        set net [[$inst findITerm A] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq $::cts_gate_cell} {
            return [$inst getName]
        }
        if {![string match clktree_gate* [$inst getName]]} {
            return ""
        }
    }
}

# Whether a leaf clocks an SRAM, whose lag the balance sets
proc tree_drives_macro {inst} {
    foreach iterm [tree_sinks [[$inst findITerm X] getNet]] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

# Pair repair
# Leaves balanced by their means can still leave a register more than the
# skew limit after one that it captures from, where leaves of one stage lie
# apart. A leaf whose registers capture from a later leaf by more than
# cts_pair_target gets one delay buffer, where the registers that it
# launches into can take the delay, in up to three passes. A leaf whose
# registers launch into an earlier leaf by more than that loses a delay
# buffer that serves it alone, or gets the next larger buffer. Leaves of
# SRAMs keep the lag that the balance gives them. On a routed layout it
# runs on the session's parasitics, without estimates. Needs skew_loss.tcl.
proc repair_skew_pairs {report {passes 3} {estimate 1}} {
    set block [ord::get_db_block]
    set added 0
    set leaf_of [dict create]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        if {$estimate} {
            estimate_parasitics -placement
        }
        set rows [skew_loss_rows clock_pins unclocked traced by_clock]
        set need   [dict create]
        set launch [dict create]
        foreach row $rows {
            lassign $row clocks from to - - loss
            foreach pin [list $from $to] {
                if {![dict exists $leaf_of $pin]} {
                    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]
                    dict set leaf_of $pin [get_full_name [get_cells -of_objects $driver]]
                }
            }
            set capture_leaf [dict get $leaf_of $to]
            set launch_leaf  [dict get $leaf_of $from]
            if {$capture_leaf eq $launch_leaf} {
                continue
            }
            if {![dict exists $need $capture_leaf] || $loss > [dict get $need $capture_leaf]} {
                dict set need $capture_leaf $loss
            }
            if {![dict exists $launch $launch_leaf] || $loss > [dict get $launch $launch_leaf]} {
                dict set launch $launch_leaf $loss
            }
        }
        # Early captures get a delay buffer before their leaf
        set count 0
        set held  0
        dict for {leaf loss} $need {
            if {$loss <= $::cts_pair_target} {
                continue
            }
            set inst [$block findInst $leaf]
            if {$inst eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]] || [tree_drives_macro $inst]
                    || ([dict exists $launch $leaf] && [dict get $launch $leaf] + $::cts_delay_step > $::cts_pair_target)} {
                incr held
                continue
            }
            tree_delay [$inst findITerm A] 1 clktree_pair_${pass}_$added
            incr added
            incr count
        }

        # Late launches lose a delay buffer that serves their leaf alone, or
        # else get the next larger leaf buffer. On the extraction no buffer
        # is removed: the incremental global router stops (GRT-0013) when a
        # buffer that the same session inserted goes again.
        if {$estimate} {
            estimate_parasitics -placement
        }
        set removed {}
        set larger  {}
        dict for {leaf loss} $launch {
            if {$loss <= $::cts_pair_target} {
                continue
            }
            set inst [$block findInst $leaf]
            if {$inst eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]] || [tree_drives_macro $inst]} {
                continue
            }
            set captured [expr {[dict exists $need $leaf] ? [dict get $need $leaf] : -1e9}]
            set above [[[$inst findITerm A] getNet] getFirstOutput]
            if {$estimate && $above ne "NULL" && [regexp {^clktree_\w*(balance|pair)_} [[$above getInst] getName]]
                    && [llength [tree_sinks [$above getNet]]] == 1
                    && $captured + $::cts_delay_step <= $::cts_pair_target} {
                lappend removed [[$above getInst] getName]
                continue
            }
            set master [dict get {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16 ""} [[$inst getMaster] getName]]
            if {$master ne "" && $captured + 0.04 <= $::cts_pair_target} {
                lappend larger $leaf $master
            }
        }
        if {[llength $removed] > 0} {
            remove_buffers {*}$removed
            if {$estimate} {
                estimate_parasitics -placement
            }
        }
        foreach {leaf master} $larger {
            replace_cell [get_cells $leaf] $master
            if {$estimate} {
                estimate_parasitics -placement
            }
        }
        set sized [expr {[llength $larger] / 2}]
        report_line $report [format "pair repair pass %d: worst loss %.3f ns, %d leaves delayed, %d held, %d delay buffers removed, %d leaves sized up" \
            $pass [lindex $rows 0 5] $count $held [llength $removed] $sized]
        if {$count == 0 && [llength $removed] == 0 && $sized == 0} {
            break
        }
    }
}

# Balance on the extraction
# After routing, each leaf of a clock whose registers arrive more than
# cts_window before the latest leaf gets delay buffers before it, shared
# above the leaves as in the balance, in one pass on the session's
# parasitics. SRAM leaves and partitions are left as they are. Returns the
# count of buffers added.
proc rebalance_leaves {report clock} {
    set block  [ord::get_db_block]
    set groups [dict create]
    foreach pin [all_registers -clock_pins] {
        if {$clock ni [lmap name [get_property $pin clocks] {get_name $name}]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $::partitions || [get_property $cell ref_name] in $::srams} {
            continue
        }
        set driver [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]]
        dict lappend groups $driver [get_property $pin arrival_max_rise]
    }
    set means  [dict map {unit arrivals} $groups {expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}}]
    set late   [tcl::mathfunc::max {*}[dict values $means]]
    set early  [tcl::mathfunc::min {*}[dict values $means]]
    set counts [dict map {unit mean} $means {expr {max(0, int(ceil(($late - $::cts_window - $mean) / $::cts_delay_step)))}}]
    set added  0
    dict for {unit count} [tree_shared_delays $counts] {
        set inst  [$block findInst $unit]
        set input [expr {[[$inst getMaster] getName] eq $::cts_gate_cell ? "CLK" : "A"}]
        tree_delay [$inst findITerm $input] $count clktree_${clock}_rebalance_$added
        incr added $count
    }
    report_line $report [format "%s on the extraction: %d leaves from %.3f to %.3f ns, %d delay buffers" \
        $clock [dict size $means] $early $late $added]
    return $added
}

# SRAM lag
# Each SRAM's earliest clock pin of a clock less the mean of the clock's
# register pins, late and rising at the slow corner, as the SRAM lag check
# reads it. Returns {instance lag ...}, and with a variable's name puts
# {instance {pin ...} ...} in it.
proc sram_lags {clock {pins_name ""}} {
    if {$pins_name ne ""} {
        upvar $pins_name sram_pins
    }
    set sram_pins [dict create]
    set flops {}
    set srams [dict create]
    foreach pin [all_registers -clock_pins] {
        if {$clock ni [lmap name [get_property $pin clocks] {get_name $name}]} {
            continue
        }
        set cell    [get_cells -of_objects $pin]
        set arrival [get_property $pin arrival_max_rise]
        if {[get_property $cell ref_name] in $::partitions} {
            continue
        }
        if {[get_property $cell ref_name] ni $::srams} {
            lappend flops $arrival
            continue
        }
        set name [get_full_name $cell]
        dict lappend sram_pins $name $pin
        if {![dict exists $srams $name] || $arrival < [dict get $srams $name]} {
            dict set srams $name $arrival
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    return [dict map {name arrival} $srams {expr {$arrival - $mean}}]
}

# SRAM balance on the extraction
# After routing, each SRAM that lags the registers' mean by less than its
# figure in route_sram_lag gets delay buffers before its leaf, as many as
# bring it to that figure at cts_delay_step each, on the session's
# parasitics. A second pass reads the lag again on the new cells' estimate
# and adds one more where a buffer gave less than the step. An SRAM whose
# leaf drives other loads is left as it is. Returns the count of buffers
# added.
proc rebalance_srams {report clock} {
    set block [ord::get_db_block]
    set added 0
    foreach pass {1 2} {
        set pass_added 0
        set lines {}
        dict for {name lag} [sram_lags $clock sram_pins] {
            set floor ""
            foreach {pattern value} $::route_sram_lag {
                if {[string match $pattern $name]} {
                    set floor $value
                }
            }
            if {$floor eq ""} {
                lappend lines [format "%s %.3f ns" $name $lag]
                continue
            }
            set count [expr {max(0, int(ceil(($floor - $lag) / $::cts_delay_step)))}]
            lappend lines [format "%s %.3f ns against %.3f" $name $lag $floor]
            if {$count == 0} {
                continue
            }
            set leaves [lsort -unique [lmap pin [dict get $sram_pins $name] {
                get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
            }]]
            set leaf [$block findInst [lindex $leaves 0]]
            set loads {}
            if {[llength $leaves] == 1 && [string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
                set loads [lsort -unique [lmap iterm [tree_sinks [[$leaf findITerm X] getNet]] {[$iterm getInst] getName}]]
            }
            if {$loads ne [list $name]} {
                lappend lines "$name left as it is, since its leaf drives other loads"
                continue
            }
            tree_delay [$leaf findITerm A] $count clktree_sram_trim_${pass}_$added
            incr added $count
            incr pass_added $count
        }
        report_line $report [format "%s SRAM lag on the extraction, pass %d: %s; %d delay buffers" \
            $clock $pass [join $lines {, }] $pass_added]
        if {$pass_added == 0} {
            break
        }
    }
    return $added
}
