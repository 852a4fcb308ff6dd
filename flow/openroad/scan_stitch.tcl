# ------------------------------------------------------------------------------
# scan_stitch.tcl   Scan chains by clock domain, in placement order
# ------------------------------------------------------------------------------

source flow/openroad/load.tcl

read_db $build/4_global_place.odb
read_constraints

# Spare cells
source flow/openroad/spares.tcl

set block  [ord::get_db_block]
set report [open_report 5_scan_stitch]

# Clock domains
# A flip-flop's domain is the clock port that its CLK pin traces back to,
# through clock gates, buffers and inverters.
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

set members [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_chains $port]} {
        error "flip-flop [$inst getName] is clocked from '$port', which has no chain"
    }
    dict lappend members $port $inst
}

# A flip-flop's clock group is the clock gate that its CLK net comes from,
# or the domain's free tree.
proc clock_group {inst} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_*lgcp_* [[[$driver getInst] getMaster] getName]]} {
        return [[$driver getInst] getName]
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A flip-flop has a reset when its RESET_B pin is driven by logic, not by a
# tie cell: only then is its output, and so scan_out, known after reset.
proc has_reset {inst} {
    set net [[$inst findITerm RESET_B] getNet]
    if {$net eq "NULL" || [$net getBTermCount] > 0} {
        return [expr {$net ne "NULL"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    return [expr {[[[$driver getInst] getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}}]
}

# A flip-flop keeps a known value after reset only if its D input, traced back
# through the logic to flip-flops and ports, meets no macro output and no
# flip-flop without a reset: an SRAM's read data stays unknown in simulation
# until its words are written. Cones larger than cone_limit cells count as
# unknown.
set cone_limit 3000

proc known_after_reset {inst} {
    set pending [list [[$inst findITerm D] getNet]]
    set seen    [dict create]
    while {[llength $pending] > 0} {
        set net     [lindex $pending end]
        set pending [lreplace $pending end end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        if {[dict size $seen] > $::cone_limit} {
            return 0
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set master [$driver getMaster]
            if {[$master isBlock]} {
                return 0
            }
            if {[$master getName] in $::scan_masters} {
                if {![has_reset $driver]} {
                    return 0
                }
                continue
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
    return 1
}

# Chains
# Each chain starts at its scan_in pin and always takes the nearest flip-flop
# left, by Manhattan distance, of the current flip-flop's clock group while
# that group has any left. A gate's registers arrive up to 0.3 ns before the
# free tree's, and every step between the two needed hold buffers on the
# scan path (about 400 in the partition with the spares, against 140 when
# the chain walks each group through). The chain must end on a flip-flop with a reset
# whose value stays known after reset, so that scan_out is known, and not on
# a synchronizer's stage, a spare or a flip-flop that already drives a port, so the last flip-flop in the order that meets all of these is moved
# to the end.
set chain_file [open $build/5_scan_stitch.chains w]
dict for {port index} $scan_chains {
    if {![dict exists $members $port]} {
        error "no flip-flop in the $port domain"
    }
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set here_x [[$scan_in getBBox] xMin]
    set here_y [[$scan_in getBBox] yMin]

    set left {}
    set group_left [dict create]
    foreach inst [dict get $members $port] {
        set group [clock_group $inst]
        lappend left [list $inst {*}[center $inst] $group]
        dict incr group_left $group
    }
    set order {}
    set length 0
    set here_group "none"
    while {[llength $left] > 0} {
        set stay [expr {[dict exists $group_left $here_group] && [dict get $group_left $here_group] > 0}]
        set best       0
        set best_reach 1e18
        set position   0
        foreach entry $left {
            if {!$stay || [lindex $entry 3] eq $here_group} {
                set reach [expr {abs([lindex $entry 1] - $here_x) + abs([lindex $entry 2] - $here_y)}]
                if {$reach < $best_reach} {
                    set best_reach $reach
                    set best       $position
                }
            }
            incr position
        }
        set entry [lindex $left $best]
        set left  [lreplace $left $best $best]
        lappend order [lindex $entry 0]
        lassign [lrange $entry 1 3] here_x here_y here_group
        dict incr group_left $here_group -1
        set length [expr {$length + $best_reach}]
    }

    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
        set candidate [lindex $order $last]
        set q_net [[$candidate findITerm Q] getNet]
        if {![string match $sync_first_stage [$candidate getName]] && ![string match *sync_stage* [$candidate getName]]
                && ![string match spare_* [$candidate getName]]
                && [$q_net getBTermCount] == 0
                && [has_reset $candidate] && [known_after_reset $candidate]} {
            break
        }
    }
    if {$last < 0} {
        error "no flip-flop of the $port domain can end its chain"
    }
    set order [concat [lreplace $order $last $last] [list $candidate]]

    # Stitch
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_in_$index]
        $scan_in connect $net
    }
    set position 0
    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $net
        set net [[$inst findITerm Q] getNet]
        puts $chain_file "$index $position [$inst getName]"
        incr position
    }

    # Scan output
    # The port was tied low in RTL. It moves to the last Q, and the tie cell
    # left without a load goes.
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
                odb::dbInst_destroy $inst
            }
        }
        if {[$tied getITermCount] == 0 && [$tied getBTermCount] == 0} {
            odb::dbNet_destroy $tied
        }
    }

    report_line $report "chain $index ($port): [llength $order] flip-flops, scan_in\[$index\] to scan_out\[$index\], [format %.0f [ord::dbu_to_microns $length]] um between neighbours"
    report_line $report "  first [[lindex $order 0] getName], last [[lindex $order end] getName] (reset from net [[[[lindex $order end] findITerm RESET_B] getNet] getName])"
}
close $chain_file
close $report

write_db $build/5_scan_stitch.odb
