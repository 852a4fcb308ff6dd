# ------------------------------------------------------------------------------
# congestion_image.tcl   Global-route congestion map of the repaired level
# ------------------------------------------------------------------------------

source flow/openroad/load.tcl

read_db $build/7_repair.odb

# Global route
# The same layer adjustments as the stage reports, kept out of the checkpoint.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

# Congestion
# Usage over capacity in percent for each gcell and signal layer, from the
# router's heat map, which needs the GUI's session. The map counts blocked
# tracks as used, so a bank reads as full; the picture is drawn here instead,
# with the macros from the database.
set signal_layers {}
set collect 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getName] eq $signal_layer_min} {
        set collect 1
    }
    if {$collect && [$layer getType] eq "ROUTING"} {
        lappend signal_layers [$layer getName]
    }
    if {[$layer getName] eq $signal_layer_max} {
        break
    }
}
set dump_file $build/reports/congestion_heatmap.csv
set cells [dict create]
foreach layer $signal_layers {
    gui::set_heatmap Routing Layer $layer
    gui::set_heatmap Routing Type Congestion
    gui::set_heatmap Routing rebuild
    gui::dump_heatmap Routing $dump_file
    set channel [open $dump_file]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] x0 y0 x1 y1 value
        dict lappend cells [list $x0 $y0 $x1 $y1] $value
    }
    close $channel
}
file delete $dump_file

# Colours
# Red where any layer overflows, else by the mean over the layers: green up
# to 50%, yellow to 75%, orange above. Macros are grey.
set block  [ord::get_db_block]
set die    [$block getDieArea]
set width  [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set scale  [expr {640.0 / $width}]
set columns [expr {int(ceil($width * $scale))}]
set rows    [expr {int(ceil($height * $scale))}]
set pixels  [lrepeat $rows [lrepeat $columns {255 255 255}]]

proc paint {box colour} {
    upvar pixels pixels rows rows columns columns scale scale
    lassign $box x0 y0 x1 y1
    set left   [expr {int($x0 * $scale)}]
    set right  [expr {min($columns, int($x1 * $scale))}]
    set bottom [expr {int($y0 * $scale)}]
    set top    [expr {min($rows, int($y1 * $scale))}]
    for {set row $bottom} {$row < $top} {incr row} {
        set line [lindex $pixels [expr {$rows - 1 - $row}]]
        for {set column $left} {$column < $right} {incr column} {
            lset line $column $colour
        }
        lset pixels [expr {$rows - 1 - $row}] $line
    }
}

set overflowing 0
set overflow_boxes {}
dict for {box values} $cells {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {[tcl::mathfunc::max {*}$values] > 100.0} {
        lappend overflow_boxes $box
        incr overflowing
    } elseif {$mean < 50.0} {
        paint $box {120 200 90}
    } elseif {$mean < 75.0} {
        paint $box {240 220 80}
    } else {
        paint $box {245 150 50}
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        paint [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] {110 110 110}
    }
}
foreach box $overflow_boxes {
    paint $box {220 0 0}
}
puts "gcells with overflow: $overflowing"

# Picture
# A plain RGB PNG: each row is one filter byte and its pixels.
proc png_chunk {type data} {
    set body $type$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set raw ""
foreach line $pixels {
    append raw [binary format c 0]
    foreach pixel $line {
        append raw [binary format ccc {*}$pixel]
    }
}
set png [binary format c8 {137 80 78 71 13 10 26 10}]
append png [png_chunk IHDR [binary format IIccccc $columns $rows 8 2 0 0 0]]
append png [png_chunk IDAT [zlib compress $raw 9]]
append png [png_chunk IEND ""]
set channel [open $build/congestion.png wb]
puts -nonewline $channel $png
close $channel
exit
