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
# The kit's SRAMs bring their supplies up on Metal4 only, so Metal5 straps
# cross those pins and join the core grid's lowest strap layer above.
set core_layer [lindex $core_straps 0]
define_pdn_grid -name sram -macro -cells $srams -grid_over_boundary
set below Metal4
foreach {layer strap} $sram_straps {
    lassign $strap width pitch offset
    add_pdn_stripe -grid sram -layer $layer -width $width -pitch $pitch -offset $offset
    add_pdn_connect -grid sram -layers [list $below $layer]
    set below $layer
}
add_pdn_connect -grid sram -layers [list $below $core_layer]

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
