# ------------------------------------------------------------------------------
# scan_swap.tcl   Every flip-flop replaced by its scan twin
# ------------------------------------------------------------------------------

source flow/openroad/load.tcl

read_db $build/1_floorplan.odb
read_constraints

set db     [ord::get_db]
set block  [ord::get_db_block]
set report [open_report 2_scan_swap]

# Scan enable
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}

# Swap
# dbInst swapMaster refuses masters with more pins, so each flip-flop is
# rebuilt as a new instance of its twin on the same nets, and takes the old
# name, group and any placement. SCD is tied to the flip-flop's own Q until
# the chains are stitched after placement. The swap runs ahead of the power
# grid, since OpenROAD's own scan_replace crashes on this kit once a grid
# exists.
set swapped [dict create]
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $scan_twin $old_master]} {
        continue
    }
    set name   [$inst getName]
    set group  [$inst getGroup]
    set twin   [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $old_master]] ${name}_scan]
    set output NULL
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        [$twin findITerm $pin] connect $net
        if {$pin eq "Q"} {
            set output $net
        }
    }
    if {$output eq "NULL"} {
        error "flip-flop $name drives nothing on Q"
    }
    [$twin findITerm SCE] connect $scan_enable
    [$twin findITerm SCD] connect $output
    if {[$inst isPlaced]} {
        $twin setOrient [$inst getOrient]
        $twin setLocation {*}[$inst getLocation]
        $twin setPlacementStatus [$inst getPlacementStatus]
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    if {$group ne "NULL"} {
        $group addInst $twin
    }
    dict incr swapped $old_master
}

# Leftover sequential cells
# The clock gates are the only sequential cells allowed without a scan twin.
set leftover 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $master] && $master ni $scan_masters} {
        report_line $report "not a scan flip-flop: [$inst getName] ($master)"
        incr leftover
    }
    if {[string match sg13g2_dl* $master] && ![string match sg13g2_dlygate* $master]} {
        report_line $report "latch left: [$inst getName] ($master)"
        incr leftover
    }
}

# Report
dict for {master count} $swapped {
    report_line $report "$master -> [dict get $scan_twin $master]: $count"
}
report_line $report "flip-flops left without scan: $leftover"
close $report
if {$leftover > 0} {
    error "$leftover sequential cells have no scan twin"
}

write_db $build/2_scan_swap.odb
