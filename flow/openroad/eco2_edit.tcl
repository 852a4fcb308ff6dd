# ------------------------------------------------------------------------------
# eco2_edit.tcl   ECO 2 pin connections on the routed top
# ------------------------------------------------------------------------------

# START is the base's final database and CHANGES the assignment stage's
# connection list.
source flow/openroad/load.tcl

read_db $::env(START)

set block  [ord::get_db_block]
set report [open_report eco2_edit]
set start  [clock seconds]

# Rules
# Spare cells change their data pins, other cells only data inputs that
# the change reaches, and a port may change its net. The pins below keep
# the base's clock, reset and scan wiring.
set spare_pattern  spare_*
set held_pins      {CLK RESET_B SCE SCD}
set frozen_layers  {Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}

source flow/openroad/eco2_wires.tcl

proc pin_name {term} {
    if {[string match *dbITerm $term]} {
        return "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    return [$term getName]
}

proc pin_center {term} {
    if {[string match *dbITerm $term]} {
        lassign [$term getAvgXY] found x y
        if {!$found} {
            set box [[$term getInst] getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        return [list $x $y]
    }
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

# Each line is "pin SPARE PIN NET" for a pin of a spare cell, "data
# INSTANCE PIN NET" for a data input of any other cell, "port PORT NET", or
# "rename NET NAME". Renames come first. A net that does not exist yet is
# created.
set channel [open $::env(CHANGES)]
set lines [split [read $channel] \n]
close $channel

set lost   [dict create]
set gained [dict create]
set edits  0
foreach line $lines {
    if {[lindex $line 0] eq "rename"} {
        lassign $line -> old_name new_name
        set net [$block findNet $old_name]
        if {$net eq "NULL" || [$block findNet $new_name] ne "NULL"} {
            error "cannot rename net $old_name to $new_name"
        }
        $net rename $new_name
        report_line $report "net $old_name renamed $new_name"
    }
}
foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set kind [lindex $line 0]
    if {$kind eq "rename"} {
        continue
    }
    if {$kind in {pin data}} {
        lassign $line -> inst_name pin net_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "no instance $inst_name"
        }
        if {$kind eq "pin" && ![string match $spare_pattern $inst_name]} {
            error "$inst_name is no spare cell"
        }
        if {$pin in $held_pins} {
            error "$inst_name/$pin is a clock, reset or scan pin"
        }
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} {
            error "no pin $inst_name/$pin"
        }
        if {$kind eq "data" && ![$term isInputSignal]} {
            error "$inst_name/$pin is no data input"
        }
    } elseif {$kind eq "port"} {
        lassign $line -> port net_name
        set term [$block findBTerm $port]
        if {$term eq "NULL"} {
            error "no port $port"
        }
    } else {
        error "$::env(CHANGES): cannot read '$line'"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        report_line $report "new net $net_name"
    }
    set old [$term getNet]
    if {$old eq $net} {
        continue
    }

    # Spare cells carry dont_touch, which odb enforces on their pins too: it
    # is lifted for the change alone and set again.
    set held [expr {$kind ne "port" && [$inst isDoNotTouch]}]
    if {$held} {
        $inst setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        $term disconnect
        dict lappend lost [$old getName] [pin_name $term]
    }
    $term connect $net
    if {$held} {
        $inst setDoNotTouch 1
    }
    dict lappend gained $net_name [pin_name $term]
    report_line $report "[pin_name $term]: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> $net_name"
    incr edits
}
report_line $report "pins connected anew: $edits"

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------

# A net that lost pins keeps its wire less the elements that led only to
# them, which must lie on the free layers. Where its kept pins were joined
# through a lost one, a net on the free layers alone is routed again whole.
# A net that gained pins is routed again whole where its wire lies on the
# free layers; one that reaches a frozen layer keeps its wire and gets a
# branch from its existing pin nearest to the new ones (the anchor). A net
# without a wire is routed whole.
proc frozen_elements {elements} {
    set frozen {}
    foreach element $elements {
        foreach layer [element_layers $element] {
            if {$layer in $::frozen_layers} {
                lappend frozen $element
                break
            }
        }
    }
    return $frozen
}

proc find_term {name} {
    set block [ord::get_db_block]
    if {[string first / $name] >= 0} {
        return [$block findITerm $name]
    }
    return [$block findBTerm $name]
}

set plan    {}
set touched [lsort -unique [concat [dict keys $lost] [dict keys $gained]]]
foreach net_name $touched {
    set net      [$block findNet $net_name]
    set new_pins [expr {[dict exists $gained $net_name] ? [dict get $gained $net_name] : {}}]
    set old_pins {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        if {[pin_name $term] ni $new_pins} {
            lappend old_pins [pin_name $term]
        }
    }
    set elements {}
    if {[$net getWire] ne "NULL"} {
        set elements [wire_elements [$net getWire]]
    }

    # Tie nets
    # A tie net that lost spare inputs is routed again whole: its trunk runs
    # over the spares' other pins, where the new routes need their access.
    set tied 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [string match sg13g2_tie* [[[$term getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {$tied && [dict exists $lost $net_name] && [llength $elements] > 0 && [llength [frozen_elements $elements]] == 0} {
        odb::dbWire_destroy [$net getWire]
        set elements {}
        report_line $report "$net_name: lost [join [dict get $lost $net_name] {, }], a tie net routed again whole"
    }

    # Pruning
    if {[dict exists $lost $net_name] && [llength $elements] > 0} {
        set lost_boxes [join [lmap name [dict get $lost $net_name] {term_boxes [find_term $name]}]]
        set kept_boxes [join [lmap name $old_pins {term_boxes [find_term $name]}]]
        set kept       [expr {[llength $old_pins] >= 2 ? [prune_elements $elements $kept_boxes $lost_boxes] : {}}]
        if {$kept ne "-1"} {
            set removed [lmap element $elements {expr {$element in $kept ? [continue] : $element}}]
            if {[llength [frozen_elements $removed]] > 0} {
                error "$net_name: the elements that led to its lost pins reach a frozen layer"
            }
            report_line $report "$net_name: lost [join [dict get $lost $net_name] {, }], [llength $removed] of [llength $elements] wire elements removed"
            if {[llength $kept] > 0} {
                encode_elements $net $kept
            } elseif {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            set elements $kept
        } else {
            if {[llength [frozen_elements $elements]] > 0} {
                error "$net_name: its kept pins are joined through a lost pin, and its wire reaches a frozen layer"
            }
            report_line $report "$net_name: lost [join [dict get $lost $net_name] {, }], its kept pins are joined through them, routed again whole"
            odb::dbWire_destroy [$net getWire]
            set elements {}
        }
    }

    # Routes and branches
    set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
    if {[llength $new_pins] == 0 || $pins < 2} {
        if {[llength $elements] == 0 && $pins >= 2} {
            lappend plan [list route $net_name]
        }
        continue
    }
    if {[llength $elements] == 0 || [llength $old_pins] == 0 || [llength [frozen_elements $elements]] == 0} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend plan [list route $net_name]
        report_line $report "$net_name: $pins pins, routed whole"
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach name $new_pins {
        lassign [pin_center [find_term $name]] x y
        incr sum_x $x
        incr sum_y $y
    }
    set center_x [expr {$sum_x / [llength $new_pins]}]
    set center_y [expr {$sum_y / [llength $new_pins]}]
    set anchor   ""
    set reach    ""
    foreach name $old_pins {
        lassign [pin_center [find_term $name]] x y
        set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {$reach eq "" || $distance < $reach} {
            set reach  $distance
            set anchor $name
        }
    }
    lappend plan [list branch $net_name $anchor $new_pins]
    report_line $report [format "%s: wire of %d elements kept, branch from %s to %s (%.1f um)" \
        $net_name [llength $elements] $anchor [join $new_pins {, }] [ord::dbu_to_microns $reach]]
}

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

write_db  $build/eco2_edit.odb
write_def $build/eco2_edit.def
set channel [open $build/eco2_nets.tcl w]
foreach entry $plan {
    puts $channel $entry
}
close $channel
report_line $report "nets routed whole [llength [lsearch -all -index 0 $plan route]], nets with a branch [llength [lsearch -all -index 0 $plan branch]]"
report_line $report "stage time [expr {[clock seconds] - $start}] s"
close $report
