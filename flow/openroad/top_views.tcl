# ------------------------------------------------------------------------------
# top_views.tcl   LEF, Liberty and SPEF views of the top level
# ------------------------------------------------------------------------------

# One corner a session, from the final database, as the partition's views
# are written. SOURCE names the database and VIEWS the folder, and LIBERTY
# the timing model's file if it goes elsewhere. The slow corner's session
# also writes the LEF.
source flow/openroad/load.tcl

set views_dir $::env(VIEWS)
read_db $::env(SOURCE)

# Constraints
# write_timing_model counts a port's driving cell into every arc, so the
# views are written from the SDC with its set_driving_cell left out.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# Timing model
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
    error "the top's views take one corner a session, not '$corners'"
}
load_parasitics views_$corner
set_clock_latency -source 0 [all_clocks]
file mkdir $views_dir
set liberty_file $views_dir/${level}_$corner.lib
if {[info exists ::env(LIBERTY)]} {
    set liberty_file $::env(LIBERTY)
}
file mkdir [file dirname $liberty_file]
write_timing_model -library_name ${level}_$corner -cell_name $level $liberty_file

# Parasitics
file copy -force $build/parasitics/views_$corner.$corner.spef $views_dir/${level}_$corner.spef

if {$corner eq "slow"} {
    # Physical view
    # Every layer that the top uses is blocked over its whole area. On the pin
    # layer the blockage leaves each pin a notch of twice the layer's spacing
    # on its three inner sides, open to the die edge, so that the SoC can reach
    # the pins from outside. The supply pins are the TopMetal2 straps.
    set lef_file $views_dir/$level.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    set block     [ord::get_db_block]
    set die       [$block getDieArea]
    set layer     [[ord::get_db_tech] findLayer $pin_layer]
    set clearance [expr {2 * [ord::dbu_to_microns [$layer getSpacing]]}]

    # Notches by edge, as {bottom top depth}
    set notches {west {} east {}}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $pin_layer} {
                    continue
                }
                set low  [expr {[ord::dbu_to_microns [$box yMin]] - $clearance}]
                set high [expr {[ord::dbu_to_microns [$box yMax]] + $clearance}]
                if {[$box xMin] == [$die xMin]} {
                    dict lappend notches west [list $low $high [expr {[ord::dbu_to_microns [$box xMax]] + $clearance}]]
                } elseif {[$box xMax] == [$die xMax]} {
                    dict lappend notches east [list $low $high [expr {[ord::dbu_to_microns [$box xMin]] - $clearance}]]
                } else {
                    error "pin [$bterm getName] is on neither the west nor the east edge"
                }
            }
        }
    }

    set channel [open $lef_file]
    set text [read $channel]
    close $channel
    set obs_start [string first "\n  OBS" $text]
    set pattern [format {LAYER %s ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $pin_layer]
    if {$obs_start < 0 || ![regexp -start $obs_start $pattern $text whole left bottom right top]} {
        error "no blockage on $pin_layer in $lef_file"
    }

    # The blockage is cut into bands at every notch edge. In each band it runs
    # from the deepest west notch to the deepest east notch that spans the band.
    set cuts [list $bottom $top]
    dict for {edge list} $notches {
        foreach notch $list {
            lassign $notch low high
            lappend cuts [expr {max($bottom, min($top, $low))}] [expr {max($bottom, min($top, $high))}]
        }
    }
    set cuts [lsort -real -unique $cuts]
    set rects {}
    foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
        set from $left
        set to   $right
        foreach notch [dict get $notches west] {
            if {[lindex $notch 0] <= $low && [lindex $notch 1] >= $high} {
                set from [expr {max($from, [lindex $notch 2])}]
            }
        }
        foreach notch [dict get $notches east] {
            if {[lindex $notch 0] <= $low && [lindex $notch 1] >= $high} {
                set to [expr {min($to, [lindex $notch 2])}]
            }
        }
        if {$from < $to} {
            lappend rects [list $from $low $to $high]
        }
    }
    set blockage "LAYER $pin_layer ;"
    foreach rect $rects {
        append blockage "\n     RECT  [join [lmap value $rect {format %.3f $value}]] ;"
    }
    set text [string replace $text $obs_start end [string map [list $whole $blockage] [string range $text $obs_start end]]]
    set text [regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;"]

    set channel [open $lef_file w]
    puts -nonewline $channel $text
    close $channel
}
