# ------------------------------------------------------------------------------
# parana_rpd.cfg.tcl   Top-level settings for the OpenROAD stages
# ------------------------------------------------------------------------------

# Views
set srams      {RM_IHPSG13_2P_256x32_c2_bm_bist}
set partitions {rpd_part}

# Outline
# Two partition rows and the spine set the core height, and the die is 1.2
# wide to 1 tall. The spine is sized for the FIFO macro and its pin access,
# so the top's own utilization lands below the 52% target. The floorplan
# document derives both.
set utilization     0.52
set aspect_ratio    1.2
set core_margin     {4.80 3.78}
set spine_height    180.0
set column_channel  20.0
set strip_reach     300.0
set macro_halo      {5.0 3.78}

# Partition array
# Column, row and orientation for u_part0 to u_part3. Each partition is
# mirrored so that its bank column lies on the die's side and its port edge
# faces the spine. The register ring runs from the spine's east end through
# the south-east, south-west, north-west and north-east partitions.
set part_slots {
    {east  south  MY}
    {west  south  R0}
    {west  north  MX}
    {east  north  R180}
}

# Pins
# West and east edges, centered on the spine, from south to north.
set pin_layer       Metal3
set pin_pitch       1.68
set pin_edges {
    west {
        disp_ready disp_valid disp_last clk rst_n disp_data
    }
    east {
        plane_ready plane_valid plane_data
        ring_clk ring_rst_n ring_in_valid ring_in_sop ring_in_data
        ring_out_valid ring_out_sop ring_out_data
        test_mode scan_en scan_in scan_out
    }
}

# Routing
set signal_layer_min   Metal2
set signal_layer_max   TopMetal1
set layer_adjustments {
    Metal2     0.65
    Metal3     0.50
    Metal4     0.15
    Metal5     0.15
    TopMetal1  0.15
}

# Power grid
# Straps are given as width, pitch and offset in um. The TopMetal2 straps are
# wider than 5 um, so neighbours keep 5 um or more between them.
set grid_pin_layer   TopMetal2
set core_straps {
    TopMetal1  {2.2  50.4  12.6}
    TopMetal2  {6.0  60.0  15.0}
}
set sram_straps {
    Metal5     {2.0 16.8 4.2}
}

# Placement
set place_density   0.55

# Nets are buffered at this length (um) before global routing.
set max_wire_length      500

# Antenna diodes
# As in the partition. The partition's abstract carries no antenna figures,
# so each net across its edge also gets a diode beside the partition's pin
# and beside each gate that the partition drives.
set antenna_diode        sg13g2_antennanp
set antenna_iterations   5
set antenna_margin       30
set antenna_routes       3

# Detailed route
set route_end_iteration  64

# Filler cells
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Timing repair
# Slew and load are repaired 20% inside their limits from global routing on.
# As in the partition: setup aims 0.3 ns past zero slack at every stage,
# and hold is repaired after the tree with 0.08 ns of margin.
set setup_margin        0.3
set setup_tns_percent   100
set slew_margin         20
set hold_margin         0.08
set route_setup_margin  0.3

# Clock tree
# As in the partition. The builder balances the partitions' clock pins by
# the insertion delay that their timing views give, so the top's registers
# are clocked with the partitions' registers, not with their pins. Levels
# are balanced across the clock gates. The tree's branch points can fall on
# a partition, 550 um from the nearest row, so the legalizer may reach that
# far for the tree's buffers.
set cts_root_buffer       sg13g2_buf_16
set cts_tree_buffer       sg13g2_buf_16
set cts_leaf_buffer       sg13g2_buf_8
set cts_buffers           {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size      8
set cts_cluster_diameter  60
set cts_buffer_distance   100
set cts_options           {-balance_levels}
set cts_displacement      {3000 1200}
set hold_buffer_percent   40

# FIFO clock pins
# On the builder's macro tree the FIFO's clock pins came 0.4 ns after the
# registers that feed them, which its 0.94 ns hold time at the slow corner
# turned into 1.5 ns of hold repair on each input. They are taken off the
# clock before the tree and hung on the nearest leaf of the register tree
# that has room for them under the fanout limit of 8.
proc before_clock_tree {report} {
    set ::fifo_clock_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::srams} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
                lappend ::fifo_clock_pins $iterm
                $iterm disconnect
            }
        }
    }
    report_line $report "FIFO clock pins taken off the clock: [llength $::fifo_clock_pins]"
}

proc after_clock_tree {report} {
    hang_fifo_clock_pins $report
    delay_free_leaves $report
}

proc hang_fifo_clock_pins {report} {
    set block [ord::get_db_block]
    set leaves {}
    foreach inst [$block getInsts] {
        if {[string match clkbuf_leaf_*_clk_regs [$inst getName]]} {
            lappend leaves $inst
        }
    }
    foreach iterm $::fifo_clock_pins {
        lassign [$iterm getAvgXY] found x y
        set best ""
        set reach ""
        foreach leaf $leaves {
            set net [[$leaf findITerm X] getNet]
            if {[$net getITermCount] > 7} {
                continue
            }
            set box [$leaf getBBox]
            set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
            if {$reach eq "" || $distance < $reach} {
                set reach $distance
                set best  $net
            }
        }
        if {$best eq ""} {
            error "no leaf of the register tree can take [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        $iterm connect $best
        report_line $report "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName], [format %.0f [ord::dbu_to_microns $reach]] um away"
    }
}

# Free leaves
# A register behind a clock gate is clocked through the gate and its own
# subtree, about 0.45 ns after the free registers, and the builder's level
# balancing leaves that gap. The partitions' registers, clocked by their pin
# and their inner tree, fall with the gated ones. Each leaf that clocks only
# free registers and FIFO pins gets buffers in series, as many as bring its
# arrival at the slow corner nearest the gated registers' mean.
set leaf_delay_buffer  sg13g2_buf_4
set leaf_delay_limit   10

proc delay_free_leaves {report} {
    set block [ord::get_db_block]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    # Arrivals of gated registers, and the free leaves of clk
    # A register is free when a leaf of the clk register tree drives its
    # clock pin, and gated when anything else in the clk domain does.
    set free_leaf {^clkbuf_leaf_\d+_clk_regs$}
    set gated     {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || "clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            continue
        }
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {![regexp $free_leaf [get_full_name [get_cells -of_objects $driver]]]} {
            lappend gated [get_property $pin arrival_max_rise]
        }
    }
    # Free registers by the cell that drives their clock pin
    set groups [dict create]
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {([get_property $cell is_macro] && [get_property $cell ref_name] ni $::srams)
                || "clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            continue
        }
        set driver [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]]
        if {[regexp $free_leaf $driver] || [string match clkbuf_*_clk_regs $driver]} {
            dict lappend groups $driver $pin
        }
    }
    if {[llength $gated] == 0 || [dict size $groups] == 0} {
        error "no gated registers or no free leaves to balance"
    }
    set target [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}]

    # Buffers in series
    # Each goes right before the group's registers, so that a leaf that also
    # clocks a gate keeps the gate's timing. Each pass legalizes the new
    # buffers and reads the arrivals again, and adds a buffer only where the
    # group is more than 0.7 of a buffer's delay (0.11 ns at the slow
    # corner) early, so that no group ends late.
    set step     0.11
    set inserted 0
    set added    [dict create]
    foreach pass {1 2 3} {
        estimate_parasitics -placement
        set pass_added 0
        dict for {name sinks} $groups {
            set arrival [get_property [lindex $sinks 0] arrival_max_rise]
            set done    [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
            set count   [expr {min($::leaf_delay_limit - $done, max(0, int(($target - $arrival) / $step + 0.3)))}]
            for {set index $done} {$index < $done + $count} {incr index} {
                insert_buffer -net [get_nets -of_objects [lindex $sinks 0]] -load_pins $sinks \
                    -buffer_cell $::leaf_delay_buffer -buffer_name ${name}_delay_$index
                incr inserted
                incr pass_added
            }
            dict set added $name [expr {$done + $count}]
        }
        detailed_placement -max_displacement $::cts_displacement
        if {$pass_added == 0} {
            break
        }
    }
    report_line $report [format "free register groups %d, buffers added %d, gated registers' mean %.3f ns" [dict size $groups] $inserted $target]
}

# Scan chains
# The top's own chains. The partitions' chains are wired in RTL.
set scan_chains {
    clk       0
    ring_clk  1
}
set sync_first_stage  *sync_stage1*
