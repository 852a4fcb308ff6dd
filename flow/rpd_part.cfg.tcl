# ------------------------------------------------------------------------------
# rpd_part.cfg.tcl   Vote partition settings for the OpenROAD stages
# ------------------------------------------------------------------------------

# Views
set srams      {RM_IHPSG13_2P_512x32_c2_bm_bist}
set partitions {}

# Outline
# The core holds the synthesized cells at the starting utilization beside
# the four bank footprints, and the die is 1.2 wide to 1 tall. The cells are
# counted without synthesis buffers, with every flip-flop as its scan twin
# and one tie cell for each tied pin. The floorplan document derives the
# outline.
set utilization     0.53
set aspect_ratio    1.2
set core_margin     {4.80 3.78}

# Bank column
# The banks stand on the west edge from south to north as FS, N, FS, N, so
# that each pair faces across a pin channel. A channel holds only its two
# banks' A_DOUT capture registers and the tie cells and buffers of their pins.
# About 180 nets of read data, write data, addresses and controls leave each
# channel through its mouth on the horizontal layers, Metal3 and Metal5,
# since global routing finds no Metal5 track over a bank. At 60 um the
# channels overflowed; the 20 um added to each come out of the strip between
# the pairs, so the outline is unchanged.
# The banks' signal pins lie 0.51 um apart on Metal2 at the pin edge. A row
# whose rail ran within 1 um of that edge got the grid's via stacks right in
# front of the pins, and the detailed router left Metal2 shorts to VDD at
# each one. The halo keeps rows 2 um from every bank edge, which moves the
# rails in front of banks 1 and 2 one row away.
set bank_orients    {MX R0 MX R0}
set channel_height  80.0
set macro_halo      {5.0 2.0}

# Pins
# North edge, from the north-east corner westward, with clk at the corner.
set pin_layer       Metal4
set pin_pitch       2.88
set pin_corner_gap  9.6
set pin_edges {
    north {
        clk rst_n cmd_valid cmd_op cmd_data cmd_credit
        rsp_valid rsp_kind rsp_data part_id test_mode scan_en scan_in scan_out
        ring_clk ring_rst_n ring_in_valid ring_in_sop ring_in_data
        ring_out_valid ring_out_sop ring_out_data
    }
}

# Routing
# Global-route capacity taken off each layer, most on the crowded lower
# layers, which shortens detailed routing here.
set signal_layer_min   Metal2
set signal_layer_max   Metal5
set layer_adjustments {
    Metal2  0.65
    Metal3  0.50
    Metal4  0.15
    Metal5  0.15
}

# Nets are buffered at this length (um) before global routing.
set max_wire_length      500

# Antenna diodes
# The margin tightens each ratio by 30% at global route, where the wires
# are still shorter than the detailed router will draw them. Each repair
# after detailed routing costs another detailed route.
set antenna_diode        sg13g2_antennanp
set antenna_iterations   5
set antenna_margin       30
set antenna_routes       3

# Detailed route
set route_end_iteration  64

# Filler cells
# Plain fill only, since the kit's decap cells can break Metal1 spacing
# (M1.b).
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Power grid
# Straps are given as width, pitch and offset in um.
set grid_pin_layer   TopMetal1
set core_straps {
    TopMetal1  {3.0 50.4 12.6}
}
set sram_straps {
    Metal5     {2.0 16.8 4.2}
}

# Placement
set place_density   0.75

# Timing repair
# Slew and load are repaired 20% inside their limits from global routing on.
# Setup repair aims 0.3 ns past zero slack at every stage. The routed
# partition read up to 0.4 ns worse at slow than its placement with the tree
# had, so a smaller margin left failing endpoints that repair on the
# extracted routes only partly recovered. Hold is repaired after the tree
# with 0.08 ns of margin, since a margin of 0.03 ns came out at 0.043 ns on
# the routed layout.
set setup_margin        0.3
set setup_tns_percent   100
set slew_margin         20
set hold_margin         0.08
set route_setup_margin  0.3

# Clock tree
# Built from its loads for power (fanout_tree.tcl): stages of at most eight
# loads, each on the smallest buffer that keeps its slew near 0.2 ns at the
# slow corner, and the last beside the clock pin. The bank capture registers
# and the SRAM clock pins keep the sg13g2_buf_8 leaves that they had from
# the tool's builder, because the bank turnaround path has little setup
# margin. Each clock gate drives one buffer beside it and joins the free
# tree at the stage nearest its own latency, at about 0.28 ns a stage.
# Groups then get sg13g2_buf_2 delay buffers, about 0.12 ns each, up to the
# latest group less a 0.22 ns window, and each SRAM until it lags the
# registers' mean by its lag. Release 1.1's routed partition has each SRAM
# 0.075 to 0.091 ns behind the mean, and these keep it about that far
# behind after routing.
set cts_builder       fanout
set cts_ports         {clk ring_clk}
set cts_cluster_size  8
set cts_keep_leaf     sg13g2_buf_8
set cts_gate_cell     sg13g2_slgcp_1
set cts_gate_delay    0.25
set cts_stage_delay   0.28
set cts_delay_buffer  sg13g2_buf_2
set cts_delay_step    0.12
set cts_window        0.22
set cts_sram_lag {
    u_bank0.u_sram.u_macro/*  0.10
    u_bank1.u_sram.u_macro/*  0.10
    u_bank2.u_sram.u_macro/*  0.09
    u_bank3.u_sram.u_macro/*  0.09
}

# Spare cells
# Clusters cover the placed logic to within spare_cover (um), inside the
# specification's spare_reach, since the tree, hold and repair buffers come
# later and legalization spreads each cluster. Clusters within
# spare_ring_reach of the ring node carry a ring_clk flip-flop too.
set spare_reach       200.0
set spare_cover       175.0
set spare_ring_reach  300.0

# Clock trim
# Routing brings some SRAM leaves forward against the registers: release
# 1.3 left banks 0 and 1 only 0.037 and 0.050 ns behind the mean. The route
# repair therefore reads each bank SRAM's lag on the routed stage's
# extraction at the slow corner and puts delay buffers before its leaf
# until it lags by at least release 1.1's figure (0.091, 0.091, 0.076 and
# 0.075 ns) plus 5 ps for the routes that the repair changes.
set route_sram_lag {
    u_bank0.u_sram.u_macro  0.096
    u_bank1.u_sram.u_macro  0.096
    u_bank2.u_sram.u_macro  0.081
    u_bank3.u_sram.u_macro  0.080
}

# The resizer legalizes each buffer that it inserts, and at the top its
# legalizer crashed (in pointOffMacro) unless a legalization had run in the
# session. The route repair finds the new buffers' nets as changed cells,
# so no pins are returned.
proc trim_clock_tree {report} {
    detailed_placement -max_displacement {2000 400}
    uplevel #0 source flow/openroad/fanout_tree.tcl
    rebalance_srams $report clk
    return {}
}

proc report_clock_trim {report} {
    set lags [lmap {name lag} [sram_lags clk] {format "%s %.3f ns" $name $lag}]
    report_line $report "clk SRAM lag on the repaired extraction: [join $lags {, }]"
}

# Scan chains
# Clock port of each chain's domain, and the chain's scan_in and scan_out bit.
set scan_chains {
    clk       0
    ring_clk  1
}
set sync_first_stage  *sync_stage1*
