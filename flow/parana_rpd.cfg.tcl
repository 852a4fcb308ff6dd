# ------------------------------------------------------------------------------
# parana_rpd.cfg.tcl   Top-level settings for the OpenROAD stages
# ------------------------------------------------------------------------------

# Views
set srams      {RM_IHPSG13_2P_256x32_c2_bm_bist}
set partitions {rpd_part}

# Outline
# Two partition rows and the spine set the core height, and the die is 1.2
# wide to 1 tall. In the spine layout the FIFO lies at the spine's west end
# and the spine is sized for it. In the west layout the FIFO stands turned
# in a west strip with a pin corridor beside it, and the spine is the
# narrowest that leaves the strip that wide and holds the final cell area.
# Both miss the 52% target, and the floorplan document derives them.
set top_layout      spine
set utilization     0.52
set aspect_ratio    1.2
set core_margin     {4.80 3.78}
set spine_height    180.0
set column_channel  20.0
set strip_reach     300.0
set macro_halo      {5.0 3.78}
set fifo_corridor   45.0

# Final cell area
# The first full pass grew from 252,886 um2 at the floorplan to 351,977 um2
# after the tree and route repair, and routed without overflow with that
# at 64.4% of the area near the spine (the spine and the strips within
# strip_reach of it, less the FIFO). The west layout's spine is sized to
# the same growth at no more than final_density.
set final_growth    1.392
set final_density   0.65

# FIFO tie cells
# Fixed at the floorplan in the free site nearest their pins, within this
# reach (um).
set tie_reach       40.0

# FIFO orientation by layout
# FS in the spine, with its pins facing north. Turned to R90 in the west
# strip, which brings its pin edge to the east, facing the corridor.
set fifo_orients {
    spine  MX
    west   R90
}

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

# A turned FIFO's Metal4 supply pins run along x, parallel to the Metal5
# straps, so TopMetal1 straps cross them instead.
set sram_turned_straps {
    TopMetal1  {2.2 25.2 6.3}
}

# Placement
set place_density   0.55

# Nets are buffered at this length (um) before global routing.
set max_wire_length      500

# Antenna diodes
# As in the partition. Every partition input pin also has a diode on its
# top net, clock pins included, placed by query at global route and again
# after each later repair that buffers, for the pins that lost theirs.
set antenna_diode        sg13g2_antennanp
set antenna_iterations   5
set antenna_margin       30
set antenna_routes       3

# Partition input pins, and those of them without a diode on their net
proc partition_input_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::partitions} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getIoType] eq "INPUT"} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

proc pins_without_diode {pins} {
    set bare {}
    foreach iterm $pins {
        set protected 0
        foreach other [[$iterm getNet] getITerms] {
            if {[[[$other getInst] getMaster] getName] eq $::antenna_diode} {
                set protected 1
                break
            }
        }
        if {!$protected} {
            lappend bare $iterm
        }
    }
    return $bare
}

# Each pin without a diode on its net gets one at the pin, where the next
# legalization finds it a site, so a net with several such pins gets one
# beside each. Returns the new diodes.
proc place_partition_diodes {report label} {
    set block   [ord::get_db_block]
    set master  [[ord::get_db] findMaster $::antenna_diode]
    set pins    [partition_input_pins]
    set targets [pins_without_diode $pins]
    set diodes  {}
    set index   0
    foreach iterm $targets {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
        }
        while {[$block findInst partition_diode_$index] ne "NULL"} {
            incr index
        }
        set diode [odb::dbInst_create $block $master partition_diode_$index]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect [$iterm getNet]
        lappend diodes $diode
    }
    report_line $report "partition input pins [llength $pins], diodes placed $label [llength $diodes]"
    return $diodes
}

# Detailed route
set route_end_iteration  64

# Filler cells
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Timing repair
# Slew and load are repaired 20% inside their limits from global routing on.
# As in the partition, setup aims 0.3 ns past zero slack at every stage.
# Hold is repaired after the tree with 0.12 ns of margin, 0.04 ns more than
# in the partition, because the partition's views read about 0.04 ns more
# hold slack on boundary paths than its flat netlist does (0.068 ns against
# 0.027 ns at the fast corner in run full-pass).
set setup_margin        0.3
set setup_tns_percent   100
set slew_margin         20
set hold_margin         0.12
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
    set ::fifo_clock_pins      {}
    set ::partition_clock_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $::srams} {
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
                    lappend ::fifo_clock_pins $iterm
                    $iterm disconnect
                }
            }
        } elseif {$master in $::partitions} {
            set iterm [$inst findITerm clk]
            set ::partition_clock_net [$iterm getNet]
            lappend ::partition_clock_pins $iterm
            $iterm disconnect
        }
    }
    report_line $report "FIFO clock pins taken off the clock: [llength $::fifo_clock_pins]"
    report_line $report "partition clock pins taken off the clock: [llength $::partition_clock_pins]"
}

proc after_clock_tree {report} {
    place_port_buffers $report
    hang_fifo_clock_pins $report
    delay_free_leaves $report
    build_partition_tap $report
}

# Port buffers
# repair_clock_nets left the tree's first buffers on each clock port 600 to
# 1,400 um from the pin, and the port's own net then reached 0.55 ns of
# slew at the slow corner. Each gets a buffer of its own master beside the
# pin to drive that wire, so that the pin sees the same cells as before and
# the tree below stays as built. Moving the tree's buffers to the pin
# instead lengthened the net between the tree's roots, delayed the gated
# registers by 0.16 ns and cost about 900 more hold buffers.
proc place_port_buffers {report} {
    set block [ord::get_db_block]
    detailed_placement -max_displacement $::cts_displacement
    foreach port {clk ring_clk} {
        set bterm [$block findBTerm $port]
        set box   [[lindex [$bterm getBPins] 0] getBBox]
        set core  [$block getCoreArea]
        set x     [ord::dbu_to_microns [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 20000)}]]
        set y     [ord::dbu_to_microns [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 20000)}]]
        set index 0
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]
                    || [string match clk_tap_* [$inst getName]]} {
                continue
            }
            set pin [get_pins [$inst getName]/A]
            set buffer [insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
                -buffer_cell [[$inst getMaster] getName] -location [list $x $y] \
                -buffer_name clk_port_${port}_$index -net_name clk_port_${port}_${index}_net]
            report_line $report "[get_full_name $buffer] beside the $port pin drives [$inst getName]"
            incr index
        }
    }
    detailed_placement -max_displacement $::cts_displacement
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

# Partition tap
# The four partitions' clock pins meet at the die center, off the builder's
# tree. A trunk of buffers runs from the clk port along the spine's middle
# to a driver at the center that takes all four pins, and delay buffers
# before that driver bring the pins to the top registers' mean arrival at
# the slow corner less the partition's mean inner insertion from its slow
# view. The partitions' registers then fall amid the top's.
# The first trunk buffer is the cell at the clk pin, whose master sets the
# pin's capacitance and antenna gate area in the block's views, so it stays
# sg13g2_buf_16. The other trunk buffers drive 300 um of wire and the next
# input, about 55 fF, and the driver the four partition pins and their
# branches, about 130 fF, so sg13g2_buf_8 keeps both near 0.2 ns at the slow
# corner.
set tap_port_buffer     sg13g2_buf_16
set tap_trunk_buffer    sg13g2_buf_8
set tap_driver_buffer   sg13g2_buf_8
set tap_trunk_spacing   300.0
set tap_delay_buffer    sg13g2_buf_4

# The tap may aim tap_offset behind that target. The leaner partitions'
# trees scale more from the slow to the fast corner than the top's (their
# slow insertion is 2.35 times their fast, against 2.16 in release 1.1), so
# partitions aligned at the slow corner run early at the fast one, and the
# top's tree-stage hold repair took 1,953 buffers against release 1.1's
# 1,719 (0.22 ns behind: 1,648). Routed, 0.11 ns behind still took 2,245
# hold buffers against 2,087, and it put the partitions 0.255 ns behind the
# top's registers, which led the FIFO's clock pins 0.161 ns ahead of the
# flat mean and moved that mean 0.08 ns; 0.17 ns gave a 0.815 ns window
# (dev builds). The tap therefore aims at the target itself.
set tap_offset          0.0
set tap_delay_limit     16

# Mean of the partition's inner clk insertion, min and max, in its slow view
proc partition_insertion {partition} {
    set file $::build_root/$partition/$::partition_views/${partition}_slow.lib
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first {pin("clk")} $text]
    set end   [string first {pin(} $text [expr {$start + 1}]]
    set block [string range $text $start $end]
    if {$start < 0 || ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $block -> low]
            || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $block -> high]} {
        error "$file gives no clock tree path of pin clk"
    }
    return [expr {($low + $high) / 2.0}]
}

proc tap_buffer {name master net x y} {
    set block [ord::get_db_block]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $net
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$inst findITerm X] connect $out
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# Partition pins' latest arrival, and the top's clk sinks' mean arrival
proc tap_arrival {} {
    set arrival 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::partitions} {
            set arrival [expr {max($arrival, [get_property [get_pins [$inst getName]/clk] arrival_max_rise])}]
        }
    }
    return $arrival
}

proc top_clock_mean {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $::partitions
                || "clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            continue
        }
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Loads of the top tree's root, on the net of the clk port's own buffer, so
# that delay buffers there leave the cells at the clk pin as they are.
# Diodes stay where they are.
proc tree_root_pins {} {
    foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [string match clk_tap_* [$inst getName]]
                || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set pins {}
        foreach load [[[$inst findITerm X] getNet] getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne $::antenna_diode} {
                lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            }
        }
        return $pins
    }
    error "no buffer of the top's tree on the clk port's net"
}

# Delay buffers in series before the tree's root, each beside the root
proc delay_tree_root {count prefix} {
    set pins [tree_root_pins]
    for {set index 0} {$index < $count} {incr index} {
        set box [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [lindex $pins 0]]]] getBBox]
        set buffer [insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
            -buffer_cell $::tap_delay_buffer -buffer_name ${prefix}_$index \
            -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]]
        set pins [get_pins [get_full_name $buffer]/A]
    }
    return [get_full_name [lindex $pins 0]]
}

proc build_partition_tap {report} {
    set block [ord::get_db_block]
    if {[llength $::partition_clock_pins] == 0} {
        error "no partition clock pins to tap"
    }

    set_propagated_clock [all_clocks]
    set insertion [partition_insertion [lindex $::partitions 0]]

    # Center of the four pins, and the trunk along the spine's middle
    set x_sum 0
    set y_sum 0
    set north_y 0
    foreach iterm $::partition_clock_pins {
        lassign [$iterm getAvgXY] found x y
        incr x_sum $x
        incr y_sum $y
        set north_y [expr {max($north_y, $y)}]
    }
    set north_y [ord::dbu_to_microns $north_y]
    set count    [llength $::partition_clock_pins]
    set center_x [ord::dbu_to_microns [expr {$x_sum / $count}]]
    set center_y [ord::dbu_to_microns [expr {$y_sum / $count}]]
    set port     [$block findBTerm clk]
    set port_x   [ord::dbu_to_microns [[$port getBBox] xMin]]
    set net      $::partition_clock_net
    # The first trunk buffer stands at the port, so that the port's own net
    # stays short. The trunk runs along the spine's north edge, clear of the
    # FIFO and of the wiring at its pins, where a trunk along the middle
    # detoured to 0.38 pF on its first span.
    set trunk_y  [expr {$north_y - 6.0}]
    set steps    [expr {max(1, int(ceil(($center_x - $port_x) / $::tap_trunk_spacing)))}]
    set places   [list [expr {$port_x + 20.0}]]
    for {set index 1} {$index < $steps} {incr index} {
        lappend places [expr {$port_x + $index * ($center_x - $port_x) / $steps}]
    }
    set index 1
    foreach x $places {
        set inst [tap_buffer clk_tap_trunk_$index [expr {$index == 1 ? $::tap_port_buffer : $::tap_trunk_buffer}] $net $x $trunk_y]
        set net  [[$inst findITerm X] getNet]
        incr index
    }
    set driver [tap_buffer clk_tap_driver $::tap_driver_buffer $net $center_x $center_y]
    foreach iterm $::partition_clock_pins {
        $iterm connect [[$driver findITerm X] getNet]
    }
    detailed_placement -max_displacement $::cts_displacement

    # Delay buffers
    # Where the pins come early, buffers go before the center driver. Where
    # the trunk alone is late, they go before the tree's root instead, so
    # that every top register moves later by their delay. Each pass adds
    # the whole buffers' delays that fit, legalizes them and reads again.
    set step      0.11
    set inserted  0
    foreach pass {1 2 3 4} {
        estimate_parasitics -placement
        set arrival [tap_arrival]
        set top_now [top_clock_mean]
        set target  [expr {$top_now - $insertion + $::tap_offset}]
        set count   [expr {int(abs($target - $arrival) / $step + ($pass > 1 ? 0.3 : 0.0))}]
        set count   [expr {min($::tap_delay_limit - $inserted, $count)}]
        for {set index 0} {$index < $count} {incr index} {
            if {$arrival < $target} {
                insert_buffer -net [get_nets -of_objects [get_pins clk_tap_driver/A]] -load_pins [get_pins clk_tap_driver/A] \
                    -buffer_cell $::tap_delay_buffer -buffer_name clk_tap_delay_$inserted
            } else {
                delay_tree_root 1 clk_root_delay_$inserted
            }
            incr inserted
        }
        detailed_placement -max_displacement $::cts_displacement
        if {$count == 0} {
            break
        }
    }
    set top_mean [top_clock_mean]
    estimate_parasitics -placement
    set pins {}
    foreach iterm $::partition_clock_pins {
        set name [[$iterm getInst] getName]/clk
        lappend pins [format "%s %.3f" $name [get_property [get_pins $name] arrival_max_rise]]
    }
    report_line $report [format "partition tap: top registers' mean %.3f ns, partition inner insertion %.3f ns, target %.3f ns at the slow corner" $top_mean $insertion [expr {$top_mean - $insertion + $::tap_offset}]]
    report_line $report "partition tap: [llength $places] trunk buffers, $inserted delay buffers, pins [join $pins {, }]"
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clk_root_delay_* [$inst getName]]} {
            report_line $report "partition tap: delay before the tree's root [$inst getName]"
        }
    }
}

# Clock trim
# Placement estimates put the delay buffers of free leaves and the partition
# tap off their extracted delays by up to 0.4 ns, in opposite directions,
# and the global routes' estimate moved by 0.25 ns between two routes of one
# placement. The route repair therefore trims both on the routed stage's
# extraction at the slow corner, through the resizer's own commands, since
# edits made through the database left its parasitics inconsistent
# (EST-0104). A free group whose delay buffers bring it past the undelayed
# registers' mean loses the buffers nearest its registers, as many as bring
# it nearest that mean. The tap then gains or loses delay buffers before
# its center driver to meet the new mean less the partition's insertion.
proc clock_sinks {} {
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $::partitions
                || "clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            continue
        }
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
        lappend sinks [list $pin [get_full_name $driver] [get_property $pin arrival_max_rise]]
    }
    return $sinks
}

# Delay buffers in series before a pin, nearest first
proc delay_chain {pin pattern} {
    set chain {}
    while {true} {
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
        if {![string match $pattern [get_full_name $driver]]} {
            return $chain
        }
        lappend chain [get_full_name $driver]
        set pin [get_pins [get_full_name $driver]/A]
    }
}

# Release 1.1's flat mean at the slow corner was 3.217 ns (run
# release-1.1). The partitions' registers run 0.13 to 0.25 ns behind the
# top's at this extraction (dev builds), which puts the flat mean about
# 0.15 ns behind the top registers' mean, so these aim at 3.04 ns. A root
# delay buffer adds about 0.13 ns.
set clock_mean_target  3.04
set clock_root_step    0.13
set fifo_lag           0.10

proc trim_clock_tree {report} {
    set sinks   [clock_sinks]
    set changed {}

    # The resizer legalizes each buffer that it inserts, and its legalizer
    # crashes (in pointOffMacro) unless a legalization has run in the session.
    detailed_placement -max_displacement $::cts_displacement

    # Reference
    set plain {}
    foreach sink $sinks {
        if {![string match *_delay_* [lindex $sink 1]]} {
            lappend plain [lindex $sink 2]
        }
    }
    set reference [expr {[tcl::mathop::+ {*}$plain] / [llength $plain]}]

    # Free groups
    set groups [dict create]
    foreach sink $sinks {
        if {[string match *_delay_* [lindex $sink 1]]} {
            dict lappend groups [lindex $sink 1] $sink
        }
    }
    set arrivals $plain
    set removed  0
    set shifts   [dict create]
    dict for {driver members} $groups {
        set first   [lindex $members 0]
        set chain   [delay_chain [lindex $first 0] *_delay_*]
        set best    0
        set reach   [expr {abs([lindex $first 2] - $reference)}]
        set index   0
        foreach name $chain {
            incr index
            set arrival [get_property [get_pins $name/A] arrival_max_rise]
            if {abs($arrival - $reference) < $reach} {
                set best  $index
                set reach [expr {abs($arrival - $reference)}]
            }
        }
        set shift 0.0
        if {$best > 0} {
            set shift [expr {[lindex $first 2] - [get_property [get_pins [lindex $chain [expr {$best - 1}]]/A] arrival_max_rise]}]
            set names [lrange $chain 0 [expr {$best - 1}]]
            remove_buffers {*}$names
            incr removed [llength $names]
            foreach member $members {
                lappend changed [get_full_name [lindex $member 0]]
            }
        }
        foreach member $members {
            lappend arrivals [expr {[lindex $member 2] - $shift}]
        }
        dict set shifts $driver $shift
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

    # FIFO clock pins
    # Each hangs on the nearest register leaf, which can run 0.2 ns ahead of
    # the registers' mean, and the SRAM lead on the flat flip-flop mean is
    # held to release 1.1's 0.067 ns at the slow corner. The flat mean runs
    # behind the top's own by the partitions' lateness, so a pin more than
    # 0.7 of a buffer's delay ahead of the top's mean plus fifo_lag gets
    # delay buffers of its own.
    set sram_added 0
    foreach sink $sinks {
        lassign $sink pin driver arrival
        if {[get_property [get_cells -of_objects $pin] ref_name] ni $::srams} {
            continue
        }
        if {[dict exists $shifts $driver]} {
            set arrival [expr {$arrival - [dict get $shifts $driver]}]
        }
        set count [expr {int(($mean + $::fifo_lag - $arrival) / 0.13 + 0.3)}]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
                -buffer_cell $::tap_delay_buffer -buffer_name clk_sram_trim_$sram_added
            incr sram_added
        }
        if {$count > 0} {
            lappend changed [get_full_name $pin]
        }
    }

    # Mean insertion
    # The SoC balances its own tree to the block's clk insertion, so the
    # top's registers are brought up to clock_mean_target by delay buffers
    # before the tree's root, and the partitions follow through the tap.
    set lifted [expr {max(0, int(($::clock_mean_target - $mean) / $::clock_root_step + 0.5))}]
    if {$lifted > 0} {
        lappend changed [delay_tree_root $lifted clk_root_lift]
        set mean [expr {$mean + $lifted * $::clock_root_step}]
    }

    # Partition tap
    set insertion [partition_insertion [lindex $::partitions 0]]
    set pin       [get_pins clk_tap_driver/A]
    set arrival   [tap_arrival]
    set target    [expr {$mean - $insertion + $::tap_offset}]
    set chain     [delay_chain $pin clk_tap_delay_*]
    set added     0
    set taken     0
    if {$arrival > $target && [llength $chain] > 0} {
        set best  0
        set reach [expr {abs($arrival - $target)}]
        set index 0
        foreach name $chain {
            incr index
            set saving [expr {[get_property $pin arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
            if {abs($arrival - $saving - $target) < $reach} {
                set best  $index
                set reach [expr {abs($arrival - $saving - $target)}]
            }
        }
        if {$best > 0} {
            set names [lrange $chain 0 [expr {$best - 1}]]
            set saved [expr {[get_property $pin arrival_max_rise] - [get_property [get_pins [lindex $names end]/A] arrival_max_rise]}]
            remove_buffers {*}$names
            set taken [llength $names]
            lappend changed clk_tap_driver/A
        }
    } elseif {$arrival < $target} {
        set step 0.13
        if {[llength $chain] > 0} {
            set name [lindex $chain 0]
            set step [expr {[get_property $pin arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
        }
        set added [expr {int(($target - $arrival) / $step + 0.5)}]
        set load  $pin
        for {set index 0} {$index < $added} {incr index} {
            insert_buffer -net [get_nets -of_objects $load] -load_pins $load \
                -buffer_cell $::tap_delay_buffer -buffer_name clk_tap_trim_$index
            set load [get_pins [get_full_name [get_cells -of_objects \
                [get_pins -of_objects [get_nets -of_objects $load] -filter "direction==output"]]]/A]
        }
    }
    # Where the tap stays late with no delay of its own left, the tree's root
    # takes delay buffers instead, which move every top register later.
    set late [expr {$arrival - $target}]
    if {$taken > 0} {
        set late [expr {$late - $saved}]
    }
    set rooted 0
    set root_count [expr {int($late / 0.13 + 0.4)}]
    if {$root_count > 0} {
        lappend changed [delay_tree_root $root_count clk_root_trim]
        set rooted $root_count
    }
    report_line $report [format "clock trim: undelayed registers' mean %.3f ns, %d delay buffers taken off %d free groups, new mean %.3f ns" \
        $reference $removed [dict size $groups] $mean]
    report_line $report [format "clock trim: partition pins at %.3f ns against %.3f ns, tap delay buffers %d taken off, %d added" \
        $arrival $target $taken $added]
    report_line $report "clock trim: delay buffers added before the tree's root $lifted for the mean insertion, $rooted for the tap, before FIFO clock pins $sram_added"
    return $changed
}

# Scan chains
# The top's own chains. The partitions' chains are wired in RTL.
set scan_chains {
    clk       0
    ring_clk  1
}
set sync_first_stage  *sync_stage1*
