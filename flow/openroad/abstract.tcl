# ------------------------------------------------------------------------------
# abstract.tcl   LEF and Liberty views of the partition
# ------------------------------------------------------------------------------

# SOURCE names the database and VIEWS the folder: the repaired placement and
# abstract/ by default, from which the top starts, or the routed partition
# and views/ for the hand-off.
source flow/openroad/load.tcl

set source_db $build/7_repair.odb
set views_dir $build/abstract
if {[info exists ::env(SOURCE)]} {
    set source_db $::env(SOURCE)
}
if {[info exists ::env(VIEWS)]} {
    set views_dir $::env(VIEWS)
}
read_db $source_db

# Constraints
# write_timing_model counts a port's driving cell into every arc, so the
# views are written from the SDC with its set_driving_cell left out.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# Timing model
# A placed partition's parasitics are estimated and its clocks are ideal, so
# views written from it are estimates. A routed one is extracted at this
# corner, with the clock tree propagated.
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
    error "the abstract stage takes one corner a session, not '$corners'"
}
load_parasitics views_$corner
set_clock_latency -source 0 [all_clocks]
file mkdir $views_dir
write_timing_model -library_name ${level}_$corner -cell_name $level $views_dir/${level}_$corner.lib

# Parasitics
# A routed block's extraction at this corner joins the views, for flat
# timing of the top. A placed block has none, since it is estimated.
set spef $build/parasitics/views_$corner.$corner.spef
if {[file exists $spef]} {
    file copy -force $spef $views_dir/${level}_$corner.spef
}

# Physical view
# Written once, in the slow corner's session. Every layer that the partition
# uses is blocked over its whole area. On the pin layer the blockage stops
# short of the north edge, where it leaves each pin a notch of twice the
# layer's spacing, so the top can reach the pins from outside. write_abstract_lef also states no symmetry, and the top
# places the partition mirrored, so SYMMETRY X Y follows the class.
if {$corner eq "slow"} {
    set lef_file $views_dir/$level.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    set block     [ord::get_db_block]
    set layer     [[ord::get_db_tech] findLayer $pin_layer]
    set clearance [expr {2 * [ord::dbu_to_microns [$layer getSpacing]]}]
    set die_top   [ord::dbu_to_microns [[$block getDieArea] yMax]]
    set pin_boxes {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $pin_layer} {
                    continue
                }
                if {[$box yMax] != [[$block getDieArea] yMax]} {
                    error "pin [$bterm getName] is not on the north edge"
                }
                lappend pin_boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]]
            }
        }
    }
    set pin_boxes [lsort -real -index 0 $pin_boxes]

    set channel [open $lef_file]
    set text [read $channel]
    close $channel
    set obs_start [string first "\n  OBS" $text]
    set pattern [format {LAYER %s ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $pin_layer]
    if {$obs_start < 0 || ![regexp -start $obs_start $pattern $text whole left bottom right top]} {
        error "no blockage on $pin_layer in $lef_file"
    }
    set band [expr {[lindex [lsort -real -index 2 $pin_boxes] 0 2] - $clearance}]
    set rects [list [list $left $bottom $right $band]]
    set from $left
    foreach pin $pin_boxes {
        lassign $pin pin_left pin_right
        lappend rects [list $from $band [expr {$pin_left - $clearance}] $top]
        set from [expr {$pin_right + $clearance}]
    }
    lappend rects [list $from $band $right $top]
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
