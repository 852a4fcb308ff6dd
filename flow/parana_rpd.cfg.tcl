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
# As in the partition. Every input pin of a partition or of the FIFO,
# clock pins included, and every gate that one of their outputs drives has
# a diode beside it, placed by query at global route and again after each
# later repair that buffers (block_diodes.tcl).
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
# Both trees are built from their loads by the partition's builder: stages
# of at most eight loads, each on the smallest buffer for its load and wire,
# so that the top's leaves are the partitions' sizes and both levels scale
# alike between corners. Each clock gate, and each partition's ring_clk pin
# by its inner insertion, joins the free tree at the stage nearest its own
# latency, at about 0.40 ns a stage at the slow corner. A leaf spans at
# most 150 um, since a gate's registers can lie 1 mm apart and one of them
# then ran 0.1 ns behind its leaf. Every leaf, gated or not, is brought to
# at least the latest leaf less 0.1 ns at the slow corner, a delay that all
# leaves under a tree cell need going before that cell once. Registers that
# talk to each other across leaves are then brought within 0.07 ns where
# their leaves allow, so that a top path loses no more than 0.1 ns to skew
# once routed. The partitions' clk pins are driven by the tap below, off
# the tree.
set cts_builder          fanout
set cts_ports            {clk ring_clk}
set cts_balance_clocks   {clk ring_clk}
set cts_balance_floor    1
set cts_balance_shared   1
set cts_cluster_size     8
set cts_leaf_span        150.0
set cts_keep_leaf        ""
set cts_gate_cell        sg13g2_slgcp_1
set cts_gate_delay       0.25
set cts_stage_delay      0.40
set cts_delay_buffer     sg13g2_buf_2
set cts_delay_step       0.12
set cts_window           0.1
set cts_pair_target      0.07
set cts_sram_lag {
    u_ingress.u_sram.u_macro/*  0.03
}
set cts_displacement     {3000 1200}
set hold_buffer_percent  40

# Shared trunk
# One sg13g2_buf_16 beside the clk pin drives a chain of buffers along the
# spine's north edge to the split at the center of the partitions' clk pins,
# where the top tree's root and the partition tap start. The chain holds the
# delay that both branches need, so it is common to every path between the
# top and a partition and the common-path pessimism removal takes back its
# derates. The tap holds only the difference between the top tree's
# insertion and the partitions' own. A trunk along the spine's middle
# detoured round the FIFO's pins to 0.38 pF on its first span.
set port_buffer          sg13g2_buf_16
set chain_buffer         sg13g2_buf_8
set chain_spacing        300.0
set chain_delay_buffer   sg13g2_buf_4
set tap_driver_buffer    sg13g2_buf_8
set tap_delay_buffer     sg13g2_buf_4
set port_diode           sg13g2_antennanp

# Insertion targets
# The SoC balances its tree to the block's flat mean clk insertion, release
# 1.1's 3.217 ns at the slow corner. The top session reads the top's
# registers about 0.03 ns earlier than the flat session does (run
# release-1.2), so the chain brings their mean to 3.19 ns. The partitions'
# registers ran 0.10 ns behind the top's in the flat session when the tap
# aimed their pins at the top's mean less the partition's view insertion
# (run release-1.2), so the tap aims tap_offset earlier. The FIFO's clock
# pins lag the top's mean by at least fifo_lag.
set clock_mean_target    3.19
set tap_offset           -0.10
set fifo_lag             0.03
set clock_delay_passes   3

proc before_clock_tree {report} {
    set ::partition_clock_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::partitions} {
            set iterm [$inst findITerm clk]
            lappend ::partition_clock_pins $iterm
            $iterm disconnect
        }
    }
    if {[llength $::partition_clock_pins] == 0} {
        error "no partition clock pins to tap"
    }
    report_line $report "partition clock pins taken off the clock: [llength $::partition_clock_pins]"
}

# Center of the partitions' clk pins, and the y of the spine's north edge
proc partition_pin_center {} {
    set x_sum 0
    set y_sum 0
    set north_y 0
    foreach iterm $::partition_clock_pins {
        lassign [$iterm getAvgXY] found x y
        incr x_sum $x
        incr y_sum $y
        set north_y [expr {max($north_y, $y)}]
    }
    set count [llength $::partition_clock_pins]
    return [list [ord::dbu_to_microns [expr {$x_sum / $count}]] [ord::dbu_to_microns [expr {$y_sum / $count}]] \
                 [expr {[ord::dbu_to_microns $north_y] - 6.0}]]
}

# A site beside a port's pin, inside the core
proc port_site {port} {
    set block [ord::get_db_block]
    set box   [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set core  [$block getCoreArea]
    set x     [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 20000)}]
    set y     [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 20000)}]
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc tree_anchor {port} {
    if {$port eq "clk"} {
        return [lrange [partition_pin_center] 0 1]
    }
    return [port_site $port]
}

# The tree's last buffer, the one load of the net that feeds it
proc tree_root {port} {
    set net  [[[ord::get_db_block] findBTerm $port] getNet]
    set pins [input_loads [get_nets [$net getName]]]
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        if {[string match clktree_${port}_* [get_full_name $cell]]} {
            return $cell
        }
    }
    error "no tree root on the $port port's net"
}

proc input_loads {net} {
    return [get_pins -of_objects $net -filter "direction==input"]
}

proc after_clock_tree {report} {
    set block [ord::get_db_block]
    detailed_placement -max_displacement $::cts_displacement
    estimate_parasitics -placement

    # ring_clk
    # The tree's last buffer stands beside the pin and becomes the pin's
    # sg13g2_buf_16.
    set root [tree_root ring_clk]
    report_line $report "ring_clk: [get_full_name $root] beside the pin, [get_property $root ref_name] made $::port_buffer"
    if {[get_property $root ref_name] ne $::port_buffer} {
        replace_cell $root $::port_buffer
        estimate_parasitics -placement
    }

    # clk port buffer and chain
    set root      [tree_root clk]
    set root_pin  [get_pins [get_full_name $root]/A]
    lassign [port_site clk] port_x port_y
    insert_buffer -net [get_nets -of_objects $root_pin] -load_pins $root_pin -buffer_cell $::port_buffer \
        -location [list $port_x $port_y] -buffer_name clk_port_buffer -net_name clk_port_net
    lassign [partition_pin_center] center_x center_y trunk_y
    set steps [expr {max(1, int(ceil(abs($center_x - $port_x) / $::chain_spacing)))}]
    for {set index 1} {$index < $steps} {incr index} {
        set x [expr {$port_x + $index * ($center_x - $port_x) / $steps}]
        insert_buffer -net [get_nets -of_objects $root_pin] -load_pins $root_pin -buffer_cell $::chain_buffer \
            -location [list $x $trunk_y] -buffer_name clk_chain_trunk_$index -net_name clk_chain_trunk_${index}_net
    }

    # Partition tap
    set split  [$block findNet [get_full_name [get_nets -of_objects $root_pin]]]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $::tap_driver_buffer] clk_tap_driver]
    [$driver findITerm A] connect $split
    set tap [odb::dbNet_create $block clk_tap_driver_net]
    $tap setSigType CLOCK
    [$driver findITerm X] connect $tap
    $driver setLocation [ord::microns_to_dbu $center_x] [ord::microns_to_dbu $center_y]
    $driver setPlacementStatus PLACED
    foreach iterm $::partition_clock_pins {
        $iterm connect $tap
    }

    # Port diodes
    foreach port {clk ring_clk} {
        lassign [port_site $port] x y
        set diode [odb::dbInst_create $block [[ord::get_db] findMaster $::port_diode] ${port}_port_diode]
        [$diode findITerm A] connect [[$block findBTerm $port] getNet]
        $diode setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$y + 5.0}]]
        $diode setPlacementStatus PLACED
    }
    global_connect
    detailed_placement -max_displacement $::cts_displacement
    report_line $report [format "clk: %s beside the pin, %d chain buffers to the split at %.1f, %.1f um" \
        $::port_buffer [expr {$steps - 1}] $center_x $center_y]
    align_clock_tree $report
}

# Mean of the partition's inner insertion at a pin, min and max rise in its
# slow view
proc partition_insertion {partition {port clk}} {
    set file $::build_root/$partition/$::partition_views/${partition}_slow.lib
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$port\")" $text]
    set end   [string first {pin(} $text [expr {$start + 1}]]
    set block [string range $text $start $end]
    if {$start < 0 || ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $block -> low]
            || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $block -> high]} {
        error "$file gives no clock tree path of pin $port"
    }
    return [expr {($low + $high) / 2.0}]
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
        if {[get_property $cell ref_name] in $::partitions || [get_property $cell ref_name] in $::srams
                || "clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            continue
        }
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Delay buffers in series, each driving what the last one drove
# A macro's delay goes beside its pin, not at its corner: the FIFO's corner
# lies 350 um from its clock pins.
proc insert_delays {pins count master prefix} {
    set cell  [get_cells -of_objects [lindex $pins 0]]
    set inst  [[ord::get_db_block] findInst [get_full_name $cell]]
    set box   [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set box [[$inst findITerm [get_property [lindex $pins 0] lib_pin_name]] getBBox]
    }
    set place [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    for {set index 0} {$index < $count} {incr index} {
        set buffer [insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
            -buffer_cell $master -buffer_name ${prefix}_$index -location $place]
        set pins [get_pins [get_full_name $buffer]/A]
    }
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

# The top tree's root, below the split and any delay buffers before it
proc clk_tree_root {} {
    foreach load [split_loads] {
        set cell [get_full_name [get_cells -of_objects $load]]
        while {[string match clk_root_* $cell]} {
            set cell [get_full_name [get_cells -of_objects [lindex [input_loads [get_nets -of_objects [get_pins $cell/X]]] 0]]]
        }
        if {[string match clktree_clk_* $cell]} {
            return $cell
        }
    }
    error "no top tree root below the split"
}

# Loads of the split: the heads of the tap and of the top tree's branch
proc split_loads {} {
    set head  [get_pins clk_tap_driver/A]
    set chain [delay_chain $head clk_tap_*]
    if {[llength $chain] > 0} {
        set head [get_pins [lindex $chain end]/A]
    }
    return [input_loads [get_nets -of_objects $head]]
}

# Alignment at the slow corner
# The tap gets delay buffers before its driver until the partitions' pins
# meet the top registers' mean less the partition's inner insertion, or the
# tree's root gets them where the tap alone is late. The chain then gets
# delay buffers at the split until the top registers' mean meets the
# target. Each pass reads the arrivals again.
proc align_clock_tree {report} {
    set insertion [partition_insertion [lindex $::partitions 0]]
    set tap_count   0
    set root_count  0
    set chain_count 0
    for {set pass 1} {$pass <= $::clock_delay_passes} {incr pass} {
        estimate_parasitics -placement
        set step  0.12
        set late  [expr {[tap_arrival] - ([top_clock_mean] - $insertion + $::tap_offset)}]
        set count [expr {int(round(abs($late) / $step))}]
        if {$count > 0 && $late < 0} {
            insert_delays [get_pins clk_tap_driver/A] $count $::tap_delay_buffer clk_tap_delay_$pass
            incr tap_count $count
        } elseif {$count > 0} {
            insert_delays [get_pins [clk_tree_root]/A] $count $::tap_delay_buffer clk_root_delay_$pass
            incr root_count $count
        }
        detailed_placement -max_displacement $::cts_displacement
        estimate_parasitics -placement
        set short [expr {$::clock_mean_target - [top_clock_mean]}]
        set added [expr {max(0, int(round($short / $step)))}]
        if {$added > 0} {
            insert_delays [split_loads] $added $::chain_delay_buffer clk_chain_delay_$pass
            incr chain_count $added
        }
        detailed_placement -max_displacement $::cts_displacement
        report_line $report [format "clock alignment pass %d: partition pins %.3f ns off their target, top mean %.3f ns short of %.3f, %d tap, %d root and %d chain delay buffers" \
            $pass $late $short $::clock_mean_target $tap_count $root_count $chain_count]
        if {$count == 0 && $added == 0} {
            break
        }
    }
    estimate_parasitics -placement
    set pins {}
    foreach iterm $::partition_clock_pins {
        set name [[$iterm getInst] getName]/clk
        lappend pins [format "%s %.3f" $name [get_property [get_pins $name] arrival_max_rise]]
    }
    report_line $report [format "clock alignment: top registers' mean %.3f ns, partition inner insertion %.3f ns, pins %s" \
        [top_clock_mean] $insertion [join $pins {, }]]
}

# Clock trim
# Placement estimates put delay buffers off their extracted delays by up to
# 0.4 ns, and the global routes' estimate moved by 0.25 ns between two
# routes of one placement. The route repair therefore trims the tap, the
# chain and the FIFO's clock pins on the routed stage's extraction at the
# slow corner, through the resizer's own commands, since edits made through
# the database left its parasitics inconsistent (EST-0104). Delay buffers
# that are taken off go nearest the loads first.
set clock_trim_step  0.12

# Delay buffers in series, nearest the loads first, leave the net: their
# loads move to the farthest one's input net. The resizer's remove_buffers
# stopped the incremental global router here (GRT-0013, a net not present
# when it merged two nets' routes), while these database edits only mark
# the nets for the router's next incremental round.
proc bypass_buffers {names} {
    set block  [ord::get_db_block]
    set first  [$block findInst [lindex $names 0]]
    set last   [$block findInst [lindex $names end]]
    set output [[$first findITerm X] getNet]
    set input  [[$last findITerm A] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $first} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    foreach name $names {
        set inst [$block findInst $name]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend nets [$iterm getNet]
                $iterm disconnect
            }
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {$net ne $input && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
}

proc trim_count {chain pin target_shift} {
    set best  0
    set reach [expr {abs($target_shift)}]
    set index 0
    foreach name $chain {
        incr index
        set saving [expr {[get_property $pin arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
        if {abs($target_shift + $saving) < $reach} {
            set best  $index
            set reach [expr {abs($target_shift + $saving)}]
        }
    }
    return $best
}

proc trim_clock_tree {report} {
    set changed {}
    set step    $::clock_trim_step

    # The resizer legalizes each buffer that it inserts, and its legalizer
    # crashes (in pointOffMacro) unless a legalization has run in the session.
    detailed_placement -max_displacement $::cts_displacement

    # Leaves
    # The routed tree's leaves spread about twice as far as the placement's
    # estimate gave them, so they are balanced again first.
    uplevel #0 source flow/openroad/fanout_tree.tcl
    uplevel #0 source flow/openroad/skew_loss.tcl
    foreach clock $::cts_balance_clocks {
        rebalance_leaves $report $clock
    }
    repair_skew_pairs $report 1 0

    # Partition tap
    set insertion [partition_insertion [lindex $::partitions 0]]
    set mean      [top_clock_mean]
    set reference $mean
    set arrival   [tap_arrival]
    set fifo_pins [dict create]
    foreach pin [all_registers -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $::srams} {
            dict set fifo_pins [get_full_name $pin] [get_property $pin arrival_max_rise]
        }
    }
    set late      [expr {$arrival - ($mean - $insertion + $::tap_offset)}]
    set tap_pin   [get_pins clk_tap_driver/A]
    set chain     [delay_chain $tap_pin clk_tap_*]
    set taken     0
    set added     0
    set rooted    0
    if {$late > 0 && [llength $chain] > 0} {
        set taken [trim_count $chain $tap_pin [expr {-$late}]]
        if {$taken > 0} {
            set names [lrange $chain 0 [expr {$taken - 1}]]
            set late  [expr {$late - ([get_property $tap_pin arrival_max_rise] - [get_property [get_pins [lindex $names end]/A] arrival_max_rise])}]
            bypass_buffers $names
            lappend changed clk_tap_driver/A
        }
    }
    if {$late < 0} {
        set added [expr {int(round(-$late / $step))}]
        if {$added > 0} {
            insert_delays $tap_pin $added $::tap_delay_buffer clk_tap_trim
            lappend changed clk_tap_driver/A
        }
    } else {
        set rooted [expr {int(round($late / $step))}]
        if {$rooted > 0} {
            set root [clk_tree_root]
            insert_delays [get_pins $root/A] $rooted $::tap_delay_buffer clk_root_trim
            set mean [expr {$mean + $rooted * $step}]
            lappend changed $root/A
        }
    }

    # Chain
    set short  [expr {$::clock_mean_target - $mean}]
    set heads  [split_loads]
    set chain  [delay_chain [lindex $heads 0] clk_chain_*]
    set chain  [lsearch -all -inline $chain clk_chain_delay_*]
    set chained 0
    set cut     0
    if {$short < 0 && [llength $chain] > 0} {
        set cut [trim_count $chain [lindex $heads 0] $short]
        if {$cut > 0} {
            set names [lrange $chain 0 [expr {$cut - 1}]]
            set mean  [expr {$mean - ([get_property [lindex $heads 0] arrival_max_rise] - [get_property [get_pins [lindex $names end]/A] arrival_max_rise])}]
            bypass_buffers $names
        }
    } elseif {$short > 0} {
        set chained [expr {int(round($short / $step))}]
        if {$chained > 0} {
            insert_delays $heads $chained $::chain_delay_buffer clk_chain_trim
            set mean [expr {$mean + $chained * $step}]
        }
    }
    if {$cut > 0 || $chained > 0} {
        foreach pin $heads {
            lappend changed [get_full_name $pin]
        }
    }

    # FIFO clock pins, against their arrival before the changes above
    set sram_added 0
    dict for {name fifo_arrival} $fifo_pins {
        set count [expr {int(($reference + $::fifo_lag - $fifo_arrival) / $step + 0.3)}]
        if {$count > 0} {
            insert_delays [get_pins $name] $count $::tap_delay_buffer clk_sram_trim_$sram_added
            incr sram_added $count
            lappend changed $name
        }
    }
    report_line $report [format "clock trim: partition pins %.3f ns, tap delay buffers %d taken off, %d added, %d before the tree's root" \
        $arrival $taken $added $rooted]
    report_line $report [format "clock trim: top mean %.3f ns against %.3f, chain delay buffers %d taken off, %d added, before FIFO clock pins %d" \
        $mean $::clock_mean_target $cut $chained $sram_added]
    return $changed
}

# Spare cells
# Clusters cover the placed logic to within spare_cover (um), inside the
# specification's spare_reach, since the tree, hold and repair buffers come
# later and legalization spreads each cluster. Clusters within
# spare_ring_reach of the ring_clk registers' mean carry a ring_clk
# flip-flop, which keeps the ring tree within the 665 um that its registers
# span: with one in every cluster it crossed the die, and its insertion rose
# from 0.74 to 1.38 ns to 0.97 to 1.78 ns at the tree stage.
set spare_reach       200.0
set spare_cover       175.0
set spare_pin_clearance 150.0
set spare_ring_reach  600.0
# The same clusters also carry a clk flip-flop whose reset is tied high
# (spare_hold), as the held registers of the ring node's handshakes have it.
# A spare flip-flop on the free clk tree draws about 4.5 uW, twice a logic
# register's mean.
set spare_hold        1

# Scan chains
# The top's own chains. The partitions' chains are wired in RTL.
set scan_chains {
    clk       0
    ring_clk  1
}
set sync_first_stage  *sync_stage1*
