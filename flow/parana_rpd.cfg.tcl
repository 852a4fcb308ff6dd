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

# Timing repair
# Setup repair works on every failing endpoint and aims slightly past zero
# slack. The top's clock tree and hold repair wait for the partition's views
# from its own tree.
set setup_margin       0.05
set setup_tns_percent  100

# Scan chains
# The top's own chains. The partitions' chains are wired in RTL.
set scan_chains {
    clk       0
    ring_clk  1
}
set sync_first_stage  *sync_stage1*
