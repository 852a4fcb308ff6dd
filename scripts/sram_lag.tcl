# ------------------------------------------------------------------------------
# sram_lag.tcl   Bank SRAM clock lag behind each partition's registers
# ------------------------------------------------------------------------------

# Usage: [CORNER=slow MODE=func TOP_NETLIST= PART_NETLIST= TOP_PARASITICS=
# PART_PARASITICS= OUT_DIR=] sta -no_init -no_splash -exit scripts/sram_lag.tcl

proc fail {text} {
    puts "sram_lag: FAIL, $text"
    exit 1
}

if {[catch {source scripts/flat_session.tcl} message]} {
    fail $message
}
set label "sram_lag $mode $corner"
set out_dir [setting OUT_DIR build/checks/sram_lag/${mode}_$corner]
file mkdir $out_dir

# Release 1.1's lag of each bank's SRAM behind its partition's flip-flop
# mean at the slow corner (run release-1.1), in ns. The bank path into the
# SRAM write port was closed with these, so no bank may lag less.
set reference {
    slow  {0 0.091  1 0.091  2 0.076  3 0.075}
}
if {![dict exists $reference $corner]} {
    fail "no reference lag at the $corner corner"
}
set banks [dict get $reference $corner]

# Arrivals
# The late arrival of the rising clk edge with the SDC's derates, as the
# flat clock-tree check reads it, at every flip-flop and SRAM clock pin of
# each partition instance. A bank's SRAM counts at its earlier clock pin.
set flops [dict create]
set srams [dict create]
foreach pin [all_registers -clock_pins] {
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        continue
    }
    set name [get_full_name $pin]
    set part [lindex [split $name /] 0]
    if {$part ni $parts} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e20} {
        fail "no clock arrival at $name"
    }
    if {[regexp {^[^/]+/u_bank(\d+)\.u_sram\.u_macro/[AB]_CLK$} $name -> bank]} {
        if {![dict exists $srams $part $bank] || $arrival < [dict get $srams $part $bank]} {
            dict set srams $part $bank $arrival
        }
    } elseif {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        fail "SRAM clock pin $name belongs to no bank"
    } else {
        dict lappend flops $part $arrival
    }
}

# Lag by instance and bank
set misses {}
set channel [open $out_dir/lag.tsv w]
puts $channel [join {instance bank flip_flop_mean_ns sram_ns lag_ns reference_ns} \t]
foreach part $parts {
    if {![dict exists $flops $part]} {
        close $channel
        fail "clk reaches no flip-flop in $part"
    }
    set arrivals [dict get $flops $part]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set lags {}
    dict for {bank floor} $banks {
        if {![dict exists $srams $part $bank]} {
            close $channel
            fail "clk reaches no SRAM clock pin of $part bank $bank"
        }
        set lag [expr {[dict get $srams $part $bank] - $mean}]
        puts $channel [join [list $part $bank [format %.4f $mean] [format %.4f [dict get $srams $part $bank]] \
            [format %.4f $lag] $floor] \t]
        lappend lags [format %.3f $lag]
        if {$lag < $floor - 0.0005} {
            lappend misses [format "%s bank %d lags its flip-flop mean by %.3f ns, under release 1.1's %.3f" \
                $part $bank $lag $floor]
        }
    }
    puts [format "  %s: %d flip-flops, mean %.3f ns, bank SRAMs lag by %s ns" $part [llength $arrivals] $mean [join $lags {, }]]
}
close $channel
if {[dict size $srams] != [llength $parts]} {
    fail "SRAM clock pins found in [dict size $srams] of [llength $parts] partitions"
}

foreach miss $misses {
    puts "  MISS $miss"
}
puts [format "%s: %d banks in %d partitions against release 1.1's %s ns, %d under: %s" $label \
    [expr {[dict size $banks] * [llength $parts]}] [llength $parts] [join [dict values $banks] {, }] [llength $misses] \
    [expr {[llength $misses] == 0 ? "PASS" : "FAIL"}]]
exit [expr {[llength $misses] == 0 ? 0 : 1}]
