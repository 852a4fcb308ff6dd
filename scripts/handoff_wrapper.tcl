# ------------------------------------------------------------------------------
# handoff_wrapper.tcl   Top's LEF and Liberty read in a wrapper design
# ------------------------------------------------------------------------------

# Usage: VIEWS=DIR WORK=DIR CORNER=slow|typ|fast BOUNDARY=FILE openroad
# -no_init -no_splash -exit scripts/handoff_wrapper.tcl
#
# The wrapper is written from the port list of the delivered netlist, so a
# port that the LEF or the Liberty lacks stops the link.

proc fail {text} {
    puts "handoff_wrapper: FAIL, $text"
    exit 1
}

proc require_file {path} {
    if {![file isfile $path]} {
        fail "missing file $path"
    }
    return $path
}

set views  $::env(VIEWS)
set work   $::env(WORK)
set corner $::env(CORNER)
set supply_layer TopMetal2

# Ports of the delivered netlist
set channel [open [require_file $views/parana_rpd.v]]
set text [read $channel]
close $channel
set header [string range $text 0 [string first "\n wire " $text]]
set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $header]
if {[llength $declarations] == 0} {
    fail "no port declarations in $views/parana_rpd.v"
}
set ports {}
set bits  {}
foreach {whole direction range name} $declarations {
    lappend ports [list $direction [string trim $range] $name]
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
        for {set bit $low} {$bit <= $high} {incr bit} {
            lappend bits "$name\[$bit\]"
        }
    } else {
        lappend bits $name
    }
}

# Wrapper
file mkdir $work
set wrapper $work/parana_rpd_wrapper.v
set channel [open $wrapper w]
puts $channel "module parana_rpd_wrapper ([join [lmap port $ports {lindex $port 2}] {, }]);"
foreach port $ports {
    lassign $port direction range name
    puts $channel "  [string trim "$direction $range"] $name;"
}
puts $channel "  parana_rpd u_block ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
puts $channel "endmodule"
close $channel

# Views and link
# The SDC's driving cell needs the kit's cell views. The top's late model
# is the maximum library and its early model the minimum one, as the SoC
# reads them.
set cell_suffix {slow slow_1p08V_125C  typ typ_1p20V_25C  fast fast_1p32V_m40C}
if {![dict exists $cell_suffix $corner]} {
    fail "unknown corner $corner"
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef [require_file $views/parana_rpd.lef]
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_suffix $corner].lib
read_liberty -max [require_file $views/parana_rpd_$corner.lib]
read_liberty -min [require_file $views/parana_rpd_${corner}_early.lib]
read_verilog $wrapper
if {[catch {link_design parana_rpd_wrapper} message]} {
    fail "link: $message"
}

# Pins
# The LEF's pins, both models' and the netlist's ports must be the same
# set, with the supplies on TopMetal2 in the LEF.
set master [[ord::get_db] findMaster parana_rpd]
if {[$master getType] ne "BLOCK"} {
    fail "the LEF's parana_rpd is of class [$master getType], not BLOCK"
}
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne $supply_layer} {
                    fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    lappend lef_pins $name
}
if {[lsort $supplies] ne {VDD VSS}} {
    fail "the LEF's supply pins are '$supplies', not VDD and VSS"
}

proc liberty_signals {library} {
    set cell [get_lib_cells -quiet $library/parana_rpd]
    if {$cell eq ""} {
        fail "no cell parana_rpd in library $library"
    }
    set pins {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend pins [get_name [$members next]]
            }
            $members finish
        } else {
            lappend pins [get_name $port]
        }
    }
    $iterator finish
    return [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $pins VDD] VSS]
}
set liberty_signals [liberty_signals parana_rpd_$corner]
set early_signals   [liberty_signals parana_rpd_${corner}_early]

foreach {label list} [list LEF $lef_pins Liberty $liberty_signals "early Liberty" $early_signals] {
    set missing {}
    set extra   {}
    foreach bit $bits {
        if {$bit ni $list} {
            lappend missing $bit
        }
    }
    foreach bit $list {
        if {$bit ni $bits} {
            lappend extra $bit
        }
    }
    if {[llength $missing] > 0 || [llength $extra] > 0} {
        fail "$label pins differ from the netlist's ports: missing '[lrange $missing 0 4]', extra '[lrange $extra 0 4]'"
    }
}

# Timing through the Liberty
# The functional SDC of this corner names only ports and clocks, so it
# applies to the wrapper unchanged. The model carries the block's derates,
# so the SDC's are taken off its instance, as the SoC must take its own off
# the block. For each clock, the worst boundary setup and hold, and the
# worst setup and hold at each output, must come within 2% of that
# clock's period of the netlist's own, which the netlist's read-back wrote
# to BOUNDARY, and never be more than 0.03 ns more optimistic.
read_sdc [require_file $views/parana_rpd.func.$corner.sdc]
set_timing_derate -early 1.0 -cell_delay [get_cells u_block]
set_timing_derate -late  1.0 -cell_delay [get_cells u_block]
source scripts/boundary_slack.tcl
set liberty [boundary_slack]

set netlist {}
set channel [open [require_file $::env(BOUNDARY)]]
foreach line [split [string trim [read $channel]] \n] {
    dict set netlist [lrange $line 0 end-1] [lindex $line end]
}
close $channel

set optimism 0.03
set passed 1
puts "handoff_wrapper $corner: [llength $bits] signal pins, supplies on $supply_layer"
foreach clock [lsort -unique [lmap key [concat [dict keys $netlist] [dict keys $liberty]] {lindex $key 0}]] {
    set tolerance [expr {0.02 * [get_property [get_clocks $clock] period]}]
    set figures {}
    set verdict PASS
    foreach side {max min} label {setup hold} {
        set key [list $clock $side]
        if {![dict exists $netlist $key] || ![dict exists $liberty $key]} {
            set verdict FAIL
            append figures [format "%s on the %s alone; " $label [expr {[dict exists $netlist $key] ? "netlist" : "Liberty"}]]
            continue
        }
        set through [dict get $liberty $key]
        set own     [dict get $netlist $key]
        if {abs($through - $own) > $tolerance || $through - $own > $optimism} {
            set verdict FAIL
        }
        append figures [format "%s %+.3f ns (netlist %+.3f), " $label $through $own]
    }
    if {$verdict eq "FAIL"} {
        set passed 0
    }
    puts [format "handoff_wrapper %s %s: boundary through the Liberty %sallowed difference %.3f ns, at most %.3f ns more optimistic: %s" \
        $corner $clock $figures $tolerance $optimism $verdict]

    # Each output
    # Ports over the bounds are listed below the summary line, which gives
    # the range of Liberty less netlist and the port that exceeds most.
    set ports {}
    foreach key [concat [dict keys $netlist] [dict keys $liberty]] {
        if {[llength $key] == 3 && [lindex $key 0] eq $clock} {
            lappend ports [lindex $key 2]
        }
    }
    set ports [lsort -unique $ports]
    if {[llength $ports] == 0} {
        continue
    }
    set ranges {}
    set over   {}
    set worst  {-1e9 none}
    foreach port $ports {
        foreach side {max min} label {setup hold} {
            set key [list $clock $side $port]
            if {![dict exists $netlist $key] || ![dict exists $liberty $key]} {
                lappend over [format "%s %s on the %s alone" $port $label [expr {[dict exists $netlist $key] ? "netlist" : "Liberty"}]]
                continue
            }
            set through    [dict get $liberty $key]
            set own        [dict get $netlist $key]
            set difference [expr {$through - $own}]
            dict lappend ranges $label $difference
            set excess [expr {max(abs($difference) - $tolerance, $difference - $optimism)}]
            set text   [format "%s %s %+.3f ns (netlist %+.3f)" $port $label $through $own]
            if {$excess > 0} {
                lappend over $text
            }
            if {$excess > [lindex $worst 0]} {
                set worst [list $excess $text]
            }
        }
    }
    set figures ""
    foreach label {setup hold} {
        if {[dict exists $ranges $label]} {
            set values [dict get $ranges $label]
            append figures [format "%s %+.3f to %+.3f ns, " $label [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
    }
    if {[llength $over] > 0} {
        set passed 0
    }
    puts [format "handoff_wrapper %s %s outputs: %d ports, Liberty less netlist %sworst %s, allowed difference %.3f ns, at most %.3f ns more optimistic: %d over: %s" \
        $corner $clock [llength $ports] $figures [lindex $worst 1] $tolerance $optimism [llength $over] \
        [expr {[llength $over] > 0 ? "FAIL" : "PASS"}]]
    foreach text $over {
        puts "  over: $text"
    }
}
if {[dict size $liberty] == 0} {
    puts "handoff_wrapper $corner: FAIL, no boundary path timed through the Liberty"
    set passed 0
}
exit [expr {$passed ? 0 : 1}]
