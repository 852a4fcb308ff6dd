# ------------------------------------------------------------------------------
# block_diodes.tcl   Antenna diodes beside the pins of hardened blocks
# ------------------------------------------------------------------------------

# Sourced by the stages from global routing on, at both levels. A hardened
# block is an SRAM, or at the top a partition. check_antennas and
# repair_antennas judge a net by this level's wiring and the gate areas in
# the block's LEF, but in the GDS the block's own wiring behind an input
# pin joins the net too (an SRAM's takes up to 41% of the ratio limit), and
# a driver or a diode protects a gate only from the metal layer that joins
# it to that gate. A block's output driver joins the gates outside it only
# through the top wire, so it may protect none of them on the lower layers.
# Each input pin of a block therefore gets a diode beside it, and so does
# each gate input that a block's output drives. A pin whose driver is a tie
# cell beside it (the floorplan gives every tied pin a tie cell of its own)
# has that cell's diffusion on a short single-load net in place of a diode.
# A pin counts as protected when a diode on its net, or such a tie cell,
# lies within block_diode_reach um of it. A pin whose net already has a
# diode of this file's (block_diode_N) beyond the reach, where the
# legalizer could place it only, gets no second one, since that would land
# as far, and is reported with its distance; the stricter antenna check on
# the GDS (scripts/antenna_gds.py) judges those nets.

set block_diode_reach 40.0

# Pins that need a diode beside them, as a list of {iterm kind}, kind being
# "block input" or "gate from block".
proc block_diode_targets {} {
    set targets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set type [[$iterm getMTerm] getIoType]
            if {$type eq "INPUT"} {
                lappend targets [list $iterm "block input"]
            } elseif {$type eq "OUTPUT"} {
                foreach load [$net getITerms] {
                    set load_inst [$load getInst]
                    set master    [$load_inst getMaster]
                    if {[$master isBlock] || [$master getName] eq $::antenna_diode} {
                        continue
                    }
                    if {[[$load getMTerm] getIoType] eq "INPUT"} {
                        lappend targets [list $load "gate from block"]
                    }
                }
            }
        }
    }
    return $targets
}

# Distance (um) from a pin to the center of an instance
proc block_pin_distance {iterm inst} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
    }
    set box [$inst getBBox]
    set dx  [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x)}]
    set dy  [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    return [ord::dbu_to_microns [expr {round($dx + $dy)}]]
}

# The protection nearest a pin: {distance kind}, kind "diode" or "tie", or
# {} where its net has neither.
proc block_pin_protection {iterm} {
    set best {}
    set net  [$iterm getNet]
    foreach other [$net getITerms] {
        set inst [$other getInst]
        set name [[$inst getMaster] getName]
        if {$name eq $::antenna_diode} {
            set kind diode
        } elseif {$name in {sg13g2_tielo sg13g2_tiehi} && [llength [$net getITerms]] == 2} {
            set kind tie
        } else {
            continue
        }
        set distance [block_pin_distance $iterm $inst]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $kind]
        }
    }
    return $best
}

# A diode of this file's on the pin's net, or NULL
proc block_pin_own_diode {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] getName] eq $::antenna_diode && [string match block_diode_* [$inst getName]]} {
            return $inst
        }
    }
    return NULL
}

# Targets without a diode or tie cell within the reach
proc bare_block_pins {targets} {
    set bare {}
    foreach target $targets {
        set protection [block_pin_protection [lindex $target 0]]
        if {$protection eq "" || [lindex $protection 0] > $::block_diode_reach} {
            lappend bare $target
        }
    }
    return $bare
}

# Bare targets whose net has no diode of this file's yet
proc block_pins_needing_diodes {targets} {
    set needing {}
    foreach target [bare_block_pins $targets] {
        if {[block_pin_own_diode [lindex $target 0]] eq "NULL"} {
            lappend needing $target
        }
    }
    return $needing
}

# Each such target gets a diode at its pin, or for a block's pin just
# outside the block's edge nearest the pin, where the next legalization
# finds it a site. Returns the new diodes.
proc place_block_diodes {report label} {
    set block   [ord::get_db_block]
    set master  [[ord::get_db] findMaster $::antenna_diode]
    set row     [$master getHeight]
    set width   [$master getWidth]
    set targets [block_diode_targets]
    set bare    [block_pins_needing_diodes $targets]
    set diodes  {}
    set index   0
    foreach target $bare {
        set iterm [lindex $target 0]
        lassign [$iterm getAvgXY] found x y
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set box   [$inst getBBox]
            set edges [list \
                [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - 2 * $width}] $y] \
                [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $width}] $y] \
                [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - 2 * $row}]] \
                [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $row}]]]
            set nearest ""
            foreach {distance point} $edges {
                if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                    set nearest [list $distance $point]
                }
            }
            lassign [lindex $nearest 1] x y
        }
        while {[$block findInst block_diode_$index] ne "NULL"} {
            incr index
        }
        set diode [odb::dbInst_create $block $master block_diode_$index]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect [$iterm getNet]
        lappend diodes $diode
    }
    set inputs [llength [lsearch -all -index 1 $targets "block input"]]
    report_line $report "hardened-block pins: block inputs $inputs, gates from a block [expr {[llength $targets] - $inputs}], diodes placed $label [llength $diodes]"
    return $diodes
}

# Summary after legalization: pins protected by a diode and by a tie cell
# within the reach, the farthest of those, and the pins whose net has a
# diode of this file's only beyond the reach, with the distance to the
# nearest diode. Returns the targets that have neither.
proc report_block_diodes {report label} {
    set targets [block_diode_targets]
    set counts  [dict create diode 0 tie 0]
    set far     0.0
    set beyond  {}
    set bare    {}
    foreach target $targets {
        set iterm      [lindex $target 0]
        set protection [block_pin_protection $iterm]
        if {$protection ne "" && [lindex $protection 0] <= $::block_diode_reach} {
            lassign $protection distance kind
            dict incr counts $kind
            set far [expr {max($far, $distance)}]
            continue
        }
        if {[block_pin_own_diode $iterm] ne "NULL"} {
            lappend beyond [list $target [lindex $protection 0]]
        } else {
            lappend bare $target
        }
    }
    report_line $report "hardened-block pins $label: [llength $targets], a diode within $::block_diode_reach um [dict get $counts diode], a tie cell within it [dict get $counts tie], farthest [format %.1f $far] um; a diode only farther [llength $beyond], neither [llength $bare]"
    foreach entry [lsort -real -decreasing -index 1 $beyond] {
        lassign $entry target distance
        lassign $target iterm kind
        report_line $report "  nearest diode at [format %.1f $distance] um ($kind): [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
    }
    foreach target $bare {
        lassign $target iterm kind
        set protection [block_pin_protection $iterm]
        set where [expr {$protection eq "" ? "none on the net" : "nearest [format %.1f [lindex $protection 0]] um"}]
        report_line $report "  without a diode ($kind): [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName], $where"
    }
    return $bare
}
