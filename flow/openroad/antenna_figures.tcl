# ------------------------------------------------------------------------------
# antenna_figures.tcl   Antenna figures of an annotated LEF on a loaded block
# ------------------------------------------------------------------------------

# read_antenna_figures FILE copies the antenna figures of every pin of every
# macro in FILE, a LEF that flow/openroad/antenna_lef.py annotated, to the
# master of that name in the loaded database, which read the partition's
# abstract without them. It returns the number of pins given figures. A
# macro or pin that the database lacks, or a master that has figures
# already, stops the session, so figures are never added twice.
proc read_antenna_figures {file} {
    set db   [ord::get_db]
    set tech [ord::get_db_tech]
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel

    set master ""
    set mterm  ""
    set pins   0
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            MACRO {
                set master [$db findMaster [lindex $words 1]]
                if {$master eq "NULL"} {
                    error "$file: no master [lindex $words 1] in the database"
                }
            }
            PIN {
                if {$master eq ""} {
                    continue
                }
                set mterm [$master findMTerm [lindex $words 1]]
                if {$mterm eq "NULL"} {
                    error "$file: no pin [lindex $words 1] on [$master getName]"
                }
                set counted 0
            }
            END {
                if {$mterm ne "" && [lindex $words 1] eq [$mterm getName]} {
                    set mterm ""
                }
            }
            default {
                if {$mterm eq "" || ![regexp {^(ANTENNA\w+)\s+([0-9.eE+-]+)\s+LAYER\s+(\S+)\s*;$} [string trim $line] -> kind area layer_name]} {
                    continue
                }
                set layer [$tech findLayer $layer_name]
                if {$layer eq "NULL"} {
                    error "$file: no layer $layer_name"
                }
                if {!$counted} {
                    if {[$mterm hasDefaultAntennaModel]} {
                        error "[$master getName]/[$mterm getName] has antenna figures already"
                    }
                    incr pins
                    set counted 1
                }
                switch -- $kind {
                    ANTENNAGATEAREA {
                        if {![$mterm hasDefaultAntennaModel]} {
                            $mterm createDefaultAntennaModel
                        }
                        [$mterm getDefaultAntennaModel] addGateAreaEntry $area $layer
                    }
                    ANTENNADIFFAREA         { $mterm addDiffAreaEntry $area $layer }
                    ANTENNAPARTIALMETALAREA { $mterm addPartialMetalAreaEntry $area $layer }
                    ANTENNAPARTIALCUTAREA   { $mterm addPartialCutAreaEntry $area $layer }
                    default {
                        error "$file: unread antenna figure $kind"
                    }
                }
            }
        }
    }
    if {$pins == 0} {
        error "$file: no antenna figures"
    }
    return $pins
}
