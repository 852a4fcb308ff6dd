# ------------------------------------------------------------------------------
# power_estimate.tcl   Workload power of a placed level, for tree trials
# ------------------------------------------------------------------------------

# Usage: DATABASE=X.odb ACTIVITY=build/signoff/LEVEL/activity/activity.tcl
# [LEVEL=rpd_part|parana_rpd SPEF=X.spef] openroad -no_init -no_splash -exit scripts/power_estimate.tcl
#
# The sign-off power check needs a routed layout. This reads a database from
# any stage after the tree at the typical corner, with placement parasitics
# unless a SPEF is given, and takes the switching activity that an earlier
# sign-off run recorded on the workload. Pins that that run did not have,
# such as a new tree's, get their activity propagated from the clocks and
# the recorded pins. On release 1.1's routed partition with its own SPEF it
# gives 39.40 mW against the check's 39.43 mW.

proc fail {text} {
    puts "power_estimate: FAIL, $text"
    exit 1
}

foreach name {DATABASE ACTIVITY} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        fail "no file in $name"
    }
}

# Views
# LEVEL=parana_rpd reads the top with the partition's typical view.
set level rpd_part
if {[info exists ::env(LEVEL)] && $::env(LEVEL) ne ""} {
    set level $::env(LEVEL)
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if {$level eq "rpd_part"} {
    read_liberty $srams/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
} elseif {$level eq "parana_rpd"} {
    read_liberty $srams/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
    read_liberty build/rpd_part/views/rpd_part_typ.lib
} else {
    fail "unknown level $level"
}
read_db $::env(DATABASE)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# Recorded activity
namespace eval ::so {}
source $::env(ACTIVITY)

# Tree cells, walked from the clock ports
set block [ord::get_db_block]
set tree  [dict create]
proc walk {net} {
    global tree
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set name [string map {\\ {}} [$inst getName]]
        if {[dict exists $tree $name] || ![regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]]} {
            continue
        }
        dict set tree $name 1
        foreach output {X Y GCLK} {
            set out [$inst findITerm $output]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                walk [$out getNet]
            }
        }
    }
}
foreach port {clk ring_clk} {
    walk [[$block findBTerm $port] getNet]
}

# Power by class
set sums   [dict create]
set counts [dict create]
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    if {[dict exists $tree $name]} {
        set class "tree $cell"
    } elseif {[string match *dfrbp* $cell]} {
        set class flip-flops
    } elseif {[string match hold* $name]} {
        set class "hold buffers"
    } elseif {[string match RM_* $cell]} {
        set class SRAMs
    } else {
        set class other
    }
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    dict incr counts $class
    foreach part {internal switching total} {
        dict set sums $class $part [expr {([dict exists $sums $class $part] ? [dict get $sums $class $part] : 0.0) + [set $part]}]
    }
}

set all  0.0
set tree_total 0.0
puts [format "%-24s %6s %9s %9s %9s" class cells internal switching "total mW"]
foreach class [lsort [dict keys $sums]] {
    set total [dict get $sums $class total]
    set all   [expr {$all + $total}]
    if {[string match tree* $class]} {
        set tree_total [expr {$tree_total + $total}]
    }
    puts [format "%-24s %6d %9.3f %9.3f %9.3f" $class [dict get $counts $class] \
        [expr {[dict get $sums $class internal] * 1e3}] [expr {[dict get $sums $class switching] * 1e3}] [expr {$total * 1e3}]]
}
puts [format "power_estimate: %.3f mW, clock trees %.3f mW" [expr {$all * 1e3}] [expr {$tree_total * 1e3}]]
