# ------------------------------------------------------------------------------
# pdn.tcl   Power grid with macro grids for the SRAMs and partitions
# ------------------------------------------------------------------------------

source flow/openroad/load.tcl

read_db $build/2_scan_swap.odb
read_constraints

set report [open_report 3_pdn]

# Supply connections
# The SRAMs' VDD! and VDDARRAY! both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails under the cells, then each strap layer of the level, every
# layer joined to the one below it.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
set below Metal1
foreach {layer strap} $core_straps {
    lassign $strap width pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
    add_pdn_connect -grid core -layers [list $below $layer]
    set below $layer
}

# SRAM grids
# The kit's SRAMs bring their supplies up on Metal4 only, so straps of the
# next layer across those pins join them to the core grid. On an upright
# SRAM the pins run along y and Metal5 straps cross them. On a turned one
# they run along x, parallel to Metal5, so TopMetal1 straps cross them,
# reach the pins through stacked vias and join the core grid's next layer
# up, since the core's own straps on their layer stop at the macro.
set core_layer [lindex $core_straps 0]
define_pdn_grid -name sram -macro -cells $srams -orient {R0 R180 MX MY} -grid_over_boundary
set below Metal4
foreach {layer strap} $sram_straps {
    lassign $strap width pitch offset
    add_pdn_stripe -grid sram -layer $layer -width $width -pitch $pitch -offset $offset
    add_pdn_connect -grid sram -layers [list $below $layer]
    set below $layer
}
add_pdn_connect -grid sram -layers [list $below $core_layer]

if {[info exists sram_turned_straps]} {
    define_pdn_grid -name sram_turned -macro -cells $srams -orient {R90 R270 MXR90 MYR90} -grid_over_boundary
    set below Metal4
    foreach {layer strap} $sram_turned_straps {
        lassign $strap width pitch offset
        add_pdn_stripe -grid sram_turned -layer $layer -width $width -pitch $pitch -offset $offset
        add_pdn_connect -grid sram_turned -layers [list $below $layer]
        set below $layer
    }
    set above [lsearch -exact $core_straps $below]
    if {$above < 0} {
        add_pdn_connect -grid sram_turned -layers [list $below $core_layer]
    } elseif {$above + 2 < [llength $core_straps]} {
        add_pdn_connect -grid sram_turned -layers [list $below [lindex $core_straps [expr {$above + 2}]]]
    }
}

# Partition grids
# A hardened partition brings its grid up as TopMetal1 pins, which the top's
# TopMetal2 straps join by vias alone.
foreach partition $partitions {
    define_pdn_grid -name $partition -macro -cells $partition -grid_over_boundary
    add_pdn_connect -grid $partition -layers {TopMetal1 TopMetal2}
}

pdngen

# Report
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set wires 0
    foreach swire [$net getSWires] {
        incr wires [llength [$swire getWires]]
    }
    set pins 0
    foreach bterm [$net getBTerms] {
        incr pins [llength [$bterm getBPins]]
    }
    set connected [check_power_grid -floorplanning -net $net_name]
    report_line $report "$net_name special wires $wires, pin shapes $pins, [expr {$connected ? "connected" : "NOT CONNECTED"}]"
    if {!$connected} {
        error "$net_name grid has unconnected shapes or macro pins"
    }
}
close $report

write_db $build/3_pdn.odb
