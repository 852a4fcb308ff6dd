# ------------------------------------------------------------------------------
# clock_views.tcl   Clock-tree path figures written into a Liberty view
# ------------------------------------------------------------------------------

# Usage: LEVEL=parana_rpd|rpd_part CORNER= LIBERTY= OUT= FIGURES=
# [EARLY_LIBERTY= EARLY_OUT=] [TOP_NETLIST= PART_NETLIST= TOP_SPEF=
# PART_SPEF=] sta -no_init -no_splash -exit flow/openroad/clock_views.tcl
#
# Run from the project's root in sta, after write_timing_model has written
# LIBERTY. At the top, write_timing_model picks the extreme sink by its
# full latency, the partition's clock-tree path included, but writes only
# the delay to the partition's pin, so its figures disagree with each other
# and with the flat tree (run record Clock views, section 1). The figures
# are therefore read here, flat over both levels for the top and over the
# partition alone for rpd_part, and replace the ones in LIBERTY, and in
# the early model EARLY_LIBERTY where one is given.

set held_commands {set_driving_cell set_timing_derate}
source scripts/flat_session.tcl
source scripts/tree_figures.tcl

set clocks  {clk ring_clk}
set figures [tree_figures $clocks]
write_tree_figures $::env(FIGURES) $level $corner $clocks $figures

# Liberty
# Each clock pin has one min_clock_tree_path and one max_clock_tree_path
# arc, each with a scalar rise and fall, as write_timing_model writes them.
# Any other shape stops the session.
set scope [expr {$level eq "parana_rpd" ? "flat over both levels' netlists and parasitics" : "over the partition's own netlist and parasitics"}]
set note "  /* min_clock_tree_path and max_clock_tree_path of clk and ring_clk: earliest and latest arrival\
at every flip-flop and SRAM clock pin behind the pin, $scope, at this corner, without derates\
and without a driver; written by flow/openroad/clock_views.tcl */"
set models [list $::env(LIBERTY) $::env(OUT)]
if {[info exists ::env(EARLY_LIBERTY)]} {
    lappend models $::env(EARLY_LIBERTY) $::env(EARLY_OUT)
}
foreach {liberty out} $models {
    set channel [open $liberty]
    set text [read $channel]
    close $channel

    foreach clock $clocks {
        set start [string first "pin(\"$clock\") \{" $text]
        if {$start < 0} {
            error "$liberty has no pin $clock"
        }
        set end [string first "\n    \}\n" $text $start]
        set block [string range $text $start $end]
        foreach side {min max} {
            set pattern [format {(timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*("\);)} $side]
            set rise [format %.5f [dict get $figures [list $clock rise] $side]]
            set fall [format %.5f [dict get $figures [list $clock fall] $side]]
            if {[regsub -all $pattern $block "\\1$rise\\2$fall\\3" block] != 1} {
                error "$liberty: pin $clock has no single ${side}_clock_tree_path arc with scalar rise and fall"
            }
        }
        set text [string replace $text $start $end $block]
    }

    # The note follows the library's opening line.
    if {![regsub {^(library \([^)]*\) \{\n)} $text "\\1$note\n" text]} {
        error "$liberty does not open with a library group"
    }

    set channel [open $out.new w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $out.new $out
}
puts [format "clock_views %s %s: %s" $level $corner [join [lmap clock $clocks {
    format "%s rise %.3f to %.3f, fall %.3f to %.3f ns" $clock \
        [dict get $figures [list $clock rise] min] [dict get $figures [list $clock rise] max] \
        [dict get $figures [list $clock fall] min] [dict get $figures [list $clock fall] max]
}] {; }]]
