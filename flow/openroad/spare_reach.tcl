# ------------------------------------------------------------------------------
# spare_reach.tcl   Distance from placed logic to spare clusters
# ------------------------------------------------------------------------------

# Logic cells are every standard cell but spares and fill. A cluster's
# point is the mean centre of its cells, which share the prefix spare_NN_.
proc spare_logic_points {block} {
    set points {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match spare_* [$inst getName]]
                || [string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        lappend points [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                             [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $inst]
    }
    return $points
}

proc spare_clusters {block} {
    set sums [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend sums $cluster [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                         [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    set clusters [dict create]
    dict for {cluster centers} $sums {
        set x 0.0
        set y 0.0
        foreach center $centers {
            set x [expr {$x + [lindex $center 0]}]
            set y [expr {$y + [lindex $center 1]}]
        }
        dict set clusters $cluster [list [expr {$x / [llength $centers]}] [expr {$y / [llength $centers]}] [llength $centers]]
    }
    return $clusters
}

# Returns the farthest logic cell's distance (um) and name.
proc spare_farthest {block} {
    set centers [dict values [spare_clusters $block]]
    set worst      0.0
    set worst_name ""
    if {[llength $centers] == 0} {
        return [list 1e9 "no cluster"]
    }
    foreach point [spare_logic_points $block] {
        lassign $point x y inst
        set nearest 1e18
        foreach center $centers {
            set distance [expr {hypot($x - [lindex $center 0], $y - [lindex $center 1])}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst      $nearest
            set worst_name [$inst getName]
        }
    }
    return [list $worst $worst_name]
}
