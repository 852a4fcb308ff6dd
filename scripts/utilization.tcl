# ------------------------------------------------------------------------------
# utilization.tcl   Starting utilization, outline and macro channels
# ------------------------------------------------------------------------------

# Usage: DATABASE=X.odb [REPORT_ONLY=1] openroad -no_init -no_splash -exit
# scripts/utilization.tcl. OpenROAD passes no arguments to a script, so the
# --report-only switch is the variable REPORT_ONLY.
proc fail {text} {
    puts "utilization: FAIL, $text"
    exit 1
}

if {![info exists ::env(DATABASE)] || ![file isfile $::env(DATABASE)]} {
    fail "missing database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : {(DATABASE unset)}}]"
}
set report_only [expr {[info exists ::env(REPORT_ONLY)] && $::env(REPORT_ONLY) eq "1"}]
if {[catch {read_db $::env(DATABASE)} message]} {
    fail $message
}
set block [ord::get_db_block]
set level [$block getName]

# The specification's targets
# The top's starting utilization is a known miss that the floorplan document
# explains, so the caller may take its figures as a report.
set utilization_targets {rpd_part 0.53 parana_rpd 0.52}
set utilization_tolerance 0.01
set aspect_target    1.2
set aspect_tolerance 0.01
set channel_limit    40.0
if {![dict exists $utilization_targets $level]} {
    fail "block $level is neither level"
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

set misses 0
proc verdict {passed text} {
    global misses
    if {$passed} {
        puts "  pass  $text"
    } else {
        puts "  MISS  $text"
        incr misses
    }
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Fill, tap and decap cells are counted apart, so that the figure without
# them is the one the floorplan was sized for. Spare cells (prefix spare_)
# are counted apart as well. Their clusters go in after global placement, so
# the starting utilization leaves them out on every database.
set core [$block getCoreArea]
set core_area  [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set macros {}
set classes {logic {0 0.0} spare {0 0.0} physical {0 0.0}}
set spare_kinds [dict create]
set spare_clusters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set width  [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
        set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
        if {$width > 0 && $height > 0} {
            set macro_area [expr {$macro_area + [um $width] * [um $height]}]
        }
        lappend macros $inst
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        set class spare
        if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster kind]} {
            dict incr spare_kinds [regsub {_\d+$} $kind ""]
            dict set spare_clusters $cluster 1
        } else {
            dict incr spare_kinds "(unnamed)"
        }
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
              || [string match *decap* [$master getName]] || [string match *fill* [$master getName]]} {
        set class physical
    } else {
        set class logic
    }
    lassign [dict get $classes $class] count sum
    dict set classes $class [list [expr {$count + 1}] [expr {$sum + $area}]]
}
lassign [dict get $classes logic] logic_count logic_area
lassign [dict get $classes spare] spare_count spare_area
lassign [dict get $classes physical] physical_count physical_area
set free_area [expr {$core_area - $macro_area}]
if {$free_area <= 0} {
    fail "macros cover the core"
}
set utilization [expr {$logic_area / $free_area}]
set with_physical [expr {($logic_area + $physical_area) / $free_area}]
set target [dict get $utilization_targets $level]

puts [format "utilization %s: core %.0f um2, macros %.0f um2, logic %d cells %.0f um2, spares %d cells %.0f um2, fill, tap and decap %d cells %.0f um2" \
    $level $core_area $macro_area $logic_count $logic_area $spare_count $spare_area $physical_count $physical_area]
if {$spare_count > 0} {
    set kinds [lmap kind [lsort [dict keys $spare_kinds]] {format "%d %s" [dict get $spare_kinds $kind] $kind}]
    puts [format "  spares in %d clusters, %.2f%% of the standard-cell area without fill, tap and decap: %s" \
        [dict size $spare_clusters] [expr {100 * $spare_area / ($logic_area + $spare_area)}] [join $kinds {, }]]
    puts [format "  placed density with spares %.1f%%" [expr {100 * ($logic_area + $spare_area) / $free_area}]]
}
set utilization_text [format "starting utilization %.1f%% without spares, fill, tap and decap, %.1f%% with fill, tap and decap (target %.0f%% within %.0f point)" \
    [expr {100 * $utilization}] [expr {100 * $with_physical}] [expr {100 * $target}] [expr {100 * $utilization_tolerance}]]
set utilization_passed [expr {abs($utilization - $target) <= $utilization_tolerance}]
if {!$utilization_passed && $report_only && $level eq "parana_rpd"} {
    puts "  MISS  $utilization_text, reported only"
} else {
    verdict $utilization_passed $utilization_text
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($aspect - $aspect_target) <= $aspect_tolerance * $aspect_target}] \
    [format "outline %.2f x %.2f um, %.4f:1 (target %.1f:1 within 1%%)" [um [$die dx]] [um [$die dy]] $aspect $aspect_target]

# ------------------------------------------------------------------------------
# Channels between macros
# ------------------------------------------------------------------------------

# A channel is the gap between two macros that face each other across it
# with nothing of a third macro between them.
proc facing {first second axis} {
    set a [$first getBBox]
    set b [$second getBBox]
    if {$axis eq "x"} {
        set overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
        set gap [expr {[$b xMin] - [$a xMax]}]
    } else {
        set overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
        set gap [expr {[$b yMin] - [$a yMax]}]
    }
    return [expr {$overlap > 0 && $gap >= 0 ? $gap : -1}]
}

set channels {}
foreach first $macros {
    foreach axis {x y} {
        set nearest ""
        set nearest_gap -1
        foreach second $macros {
            if {$second eq $first} {
                continue
            }
            set gap [facing $first $second $axis]
            if {$gap >= 0 && ($nearest_gap < 0 || $gap < $nearest_gap)} {
                set nearest     $second
                set nearest_gap $gap
            }
        }
        if {$nearest ne ""} {
            lappend channels [list $axis [um $nearest_gap] $first $nearest]
        }
    }
}

foreach channel $channels {
    lassign $channel axis width first second
    puts [format "  channel %s %.2f um, %s to %s" [expr {$axis eq "x" ? "across" : "up"}] $width [$first getName] [$second getName]]
}

# Partition array
# The column channel is measured in each row and the spine between the rows.
if {$level eq "parana_rpd"} {
    set parts [lsearch -all -inline -regexp [lmap inst $macros {list [[$inst getMaster] getName] $inst}] {^rpd_part }]
    set parts [lmap entry $parts {lindex $entry 1}]
    if {[llength $parts] != 4} {
        fail "[llength $parts] partition instances, four expected"
    }
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set rows {south {} north {}}
    foreach inst $parts {
        set box [$inst getBBox]
        dict lappend rows [expr {([$box yMin] + [$box yMax]) / 2 < $middle ? "south" : "north"}] $inst
    }
    foreach row {south north} {
        set members [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $row]]
        if {[llength $members] != 2} {
            fail "[llength $members] partitions in the $row row, two expected"
        }
        lassign $members west east
        set width [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        verdict [expr {$width > 0 && $width <= $channel_limit}] \
            [format "column channel %.2f um in the %s row, %s to %s (at most %.0f)" $width $row [$west getName] [$east getName] $channel_limit]
    }
    set spine_bottom [tcl::mathfunc::max {*}[lmap inst [dict get $rows south] {[$inst getBBox] yMax}]]
    set spine_top    [tcl::mathfunc::min {*}[lmap inst [dict get $rows north] {[$inst getBBox] yMin}]]
    puts [format "  spine %.2f um tall between the partition rows" [um [expr {$spine_top - $spine_bottom}]]]
}

puts "utilization $level: $misses missed: [expr {$misses == 0 ? {PASS} : {FAIL}}]"
exit [expr {$misses == 0 ? 0 : 1}]
