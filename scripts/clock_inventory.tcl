# ------------------------------------------------------------------------------
# clock_inventory.tcl   Clock-tree cells of a routed level, by origin
# ------------------------------------------------------------------------------

# Usage: DATABASE=X.odb LEVEL=rpd_part|parana_rpd [OUT_DIR= STDCELL_LIBERTY=
# MACRO_LIBERTY= PARTITION_LIBERTY=] openroad -no_init -no_splash -exit
# scripts/clock_inventory.tcl

# ------------------------------------------------------------------------------
# Name rules
# ------------------------------------------------------------------------------

# Origin of a tree cell by its instance name, first match wins. Each rule is
# a regular expression on the name, the level where it holds (or both), a
# glob on the master and the origin. A tree cell that no rule matches fails
# the script.
set origin_rules {
    {^clktree_(ring_clk_)?balance_}  both        *               balance_delay
    {^clktree_\w+_rebalance_}       parana_rpd  *               rebalance_delay
    {^clktree_pair_}                parana_rpd  *               pair_delay
    {^clktree_sram_trim_}           rpd_part    *               sram_trim
    {^clktree_sram_}                both        *               sram_delay
    {^clktree_\w+_leaf\d+_0_}       both        *               leaf
    {^clktree_}                     both        *               stage
    {^clk_port_buffer\d*$}          parana_rpd  *               port_buffer
    {^clk_chain_trunk_}             parana_rpd  *               chain_trunk
    {^clk_chain_delay_}             parana_rpd  *               chain_delay
    {^clk_chain_trim_}              parana_rpd  *               chain_trim
    {^clk_tap_trunk_\d+$}           parana_rpd  *               tap_trunk
    {^clk_tap_driver$}              parana_rpd  *               tap_driver
    {^clk_tap_delay_}               parana_rpd  *               tap_delay
    {^clk_tap_trim_}                parana_rpd  *               tap_trim
    {^clk_root_delay_}              parana_rpd  *               root_delay
    {^clk_root_trim_}               parana_rpd  *               root_trim
    {^clk_root_lift_\d+$}           parana_rpd  *               root_lift
    {^clk_port_\w+_\d+$}            parana_rpd  *               port_buffer
    {^clk_sram_trim_}               parana_rpd  *               sram_trim
    {^clkbuf_.+_delay_\d+$}         parana_rpd  *               leaf_padding
    {^clkbuf_leaf_\d+_}             both        *               leaf
    {^clkbuf_regs_\d+_}             both        *               register_root
    {^clkbuf_\d+_}                  both        *               trunk
    {^delaybuf_\d+_}                both        *               balance
    {^wire\d+$}                     both        *               clock_net_repair
    {(^|\.)u_(\w+_)?gate\.u_cell$}  both        sg13g2_slgcp_*  clock_gate
}

# Tree cells by master: the clock input and the output that the walk follows
set tree_masters {
    sg13g2_buf_*    A    X
    sg13g2_inv_*    A    Y
    sg13g2_slgcp_*  CLK  GCLK
}

# Loads that end the walk, by master and pin. A diode is a load and no sink.
# A flip-flop named spare_NN_KIND_K is a spare sink, listed apart, and must
# be on the clock of its kind.
set sink_rules {
    sg13g2_*df*     CLK       flip_flop
    RM_IHPSG13_*    A_CLK     sram
    RM_IHPSG13_*    B_CLK     sram
    rpd_part        clk       partition
    rpd_part        ring_clk  partition
    sg13g2_antenna* A         diode
}
set spare_clocks {dff clk hold_dff clk ring_dff ring_clk}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

proc fail {text} {
    puts "clock_inventory: FAIL, $text"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set level [setting LEVEL ""]
if {$level ni {rpd_part parana_rpd}} {
    fail "LEVEL must be rpd_part or parana_rpd, not '$level'"
}
set database [setting DATABASE build/$level/final/$level.odb]
set out_dir  [setting OUT_DIR build/power/$level]
set kit_srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set stdcell_liberty [setting STDCELL_LIBERTY $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set macro_liberty   [setting MACRO_LIBERTY [list \
    $kit_srams/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
    $kit_srams/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib]]
set partition_liberty [setting PARTITION_LIBERTY [expr {$level eq "parana_rpd" ? "build/rpd_part/views/rpd_part_typ.lib" : ""}]]

set libraries [concat [list $stdcell_liberty] $macro_liberty $partition_liberty]
foreach path [concat $libraries [list $database]] {
    if {![file isfile $path]} {
        fail "missing input $path"
    }
}
foreach path $libraries {
    if {[catch {read_liberty $path} message]} {
        fail "$path: $message"
    }
}
if {[catch {read_db $database} message]} {
    fail "$database: $message"
}
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    fail "$database holds block [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Lookups
# ------------------------------------------------------------------------------

proc origin_of {name master} {
    foreach {pattern rule_level master_glob origin} $::origin_rules {
        if {$rule_level in [list both $::level] && [string match $master_glob $master] && [regexp $pattern $name]} {
            return $origin
        }
    }
    fail "tree cell $name ($master) matches no name rule"
}

proc tree_pins {master} {
    foreach {glob input output} $::tree_masters {
        if {[string match $glob $master]} {
            return [list $input $output]
        }
    }
    return {}
}

proc sink_kind {name master pin} {
    foreach {glob sink_pin kind} $::sink_rules {
        if {[string match $glob $master] && $pin eq $sink_pin} {
            if {$kind eq "flip_flop" && [string match spare_* $name]} {
                return spare_flip_flop
            }
            return $kind
        }
    }
    return ""
}

# Clock of a spare flip-flop by the kind in its name
proc spare_clock {name} {
    if {![regexp {^spare_\d+_(\w+)_\d+$} $name -> kind] || ![dict exists $::spare_clocks $kind]} {
        fail "spare flip-flop $name has no flip-flop kind ([join [dict keys $::spare_clocks] {, }]) in its name"
    }
    return [dict get $::spare_clocks $kind]
}

# Input pin capacitance in fF, from the typical Liberty
set pin_caps [dict create]
proc pin_cap {master pin} {
    if {![dict exists $::pin_caps $master/$pin]} {
        set lib_pins [get_lib_pins -quiet */$master/$pin]
        if {[llength $lib_pins] != 1} {
            fail "[llength $lib_pins] Liberty pins $master/$pin in [join $::libraries {, }]"
        }
        set cap [get_property [lindex $lib_pins 0] capacitance]
        if {![string is double -strict $cap]} {
            fail "no capacitance for $master/$pin"
        }
        dict set ::pin_caps $master/$pin [expr {$cap * 1000.0}]
    }
    return [dict get $::pin_caps $master/$pin]
}

# Centerline length of the routed segments in um. The router's patches are
# left out, which puts the figure up to 2% below dbWire::getLength, whose
# value the Tcl binding does not return.
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    set length 0
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set segment [$shape cget -shape]
            if {![$segment isVia]} {
                incr length [$segment getLength]
            }
        }
    }
    return [expr {double($length) / $::dbu}]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# ------------------------------------------------------------------------------
# Walk
# ------------------------------------------------------------------------------

# Each net's loads are tree cells, whose output nets are walked next, or
# sinks. A load of any other kind, an unrouted tree net, a cell reached
# twice or a spare cell in the tree fails the script.
set rows       {}
set spare_rows {}
set visited    [dict create]
set sink_count [dict create]
set port_nets  [dict create]
foreach clock {clk ring_clk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "no port $clock in $level"
    }
    set queue [list [list [$port getNet] 0 0 $clock port]]
    dict set port_nets $clock [wire_length [$port getNet]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net depth gated driver driver_origin
        if {[llength [$net getBTerms]] > 1 || ($depth > 0 && [llength [$net getBTerms]] > 0)} {
            fail "clock net [$net getName] reaches a port"
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set name   [$inst getName]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            set pins   [tree_pins $master]
            if {[llength $pins] == 0} {
                set kind [sink_kind $name $master $pin]
                if {$kind eq ""} {
                    fail "$clock reaches $name/$pin ($master), neither tree cell nor sink"
                }
                if {$kind eq "spare_flip_flop"} {
                    set spare_clock [spare_clock $name]
                    if {$spare_clock ne $clock} {
                        fail "spare flip-flop $name is a sink of $clock, its kind belongs on $spare_clock"
                    }
                    lappend spare_rows [list [plain $name] $master $clock $depth $gated [plain $driver] $driver_origin]
                }
                dict incr sink_count "$clock $kind"
                continue
            }
            if {[string match spare_* $name]} {
                fail "spare cell $name ($master) is a cell of the $clock tree"
            }
            lassign $pins input output
            if {$pin ne $input} {
                fail "$clock reaches $name/$pin ($master), not its clock input $input"
            }
            if {[dict exists $visited $name]} {
                fail "$name is reached twice"
            }
            dict set visited $name 1
            set out_net [[$inst findITerm $output] getNet]
            if {$out_net eq "NULL"} {
                fail "$name/$output drives no net"
            }
            if {[$out_net getWire] eq "NULL"} {
                fail "tree net [$out_net getName] has no routed wire"
            }

            # Output net's loads
            set load_cap 0.0
            set fanout   0
            set sinks    [dict create flip_flop 0 spare_flip_flop 0 sram 0 partition 0]
            foreach load [$out_net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set load_master [[[$load getInst] getMaster] getName]
                set load_pin    [[$load getMTerm] getName]
                set load_cap [expr {$load_cap + [pin_cap $load_master $load_pin]}]
                incr fanout
                set kind [sink_kind [[$load getInst] getName] $load_master $load_pin]
                if {[dict exists $sinks $kind] && [llength [tree_pins $load_master]] == 0} {
                    dict incr sinks $kind
                }
            }
            set origin [origin_of $name $master]
            lappend rows [list [plain $name] $master $clock [expr {$depth + 1}] $gated [pin_cap $master $pin] \
                [wire_length $out_net] $load_cap $fanout \
                [dict get $sinks flip_flop] [dict get $sinks spare_flip_flop] [dict get $sinks sram] \
                [dict get $sinks partition] $origin]
            set behind [expr {$gated || [string match sg13g2_slgcp_* $master]}]
            lappend queue [list $out_net [expr {$depth + 1}] $behind $name $origin]
        }
    }
}

# Every flip-flop, spare flip-flop, SRAM clock pin and partition clock pin
# of the level must have been reached.
set expected [dict create flip_flop 0 spare_flip_flop 0 sram 0 partition 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        set kind [sink_kind [$inst getName] $master [[$iterm getMTerm] getName]]
        if {[dict exists $expected $kind]} {
            dict incr expected $kind
        }
    }
}
dict for {kind count} $expected {
    set reached 0
    foreach clock {clk ring_clk} {
        if {[dict exists $sink_count "$clock $kind"]} {
            incr reached [dict get $sink_count "$clock $kind"]
        }
    }
    if {$reached != $count} {
        fail "the trees reach $reached of the level's $count $kind clock pins"
    }
}

# ------------------------------------------------------------------------------
# Inventory
# ------------------------------------------------------------------------------

set channel [open $out_dir/clock_inventory.tsv w]
puts $channel [join {instance master clock depth gated input_cap_ff wire_um load_cap_ff fanout flip_flop_sinks spare_sinks
                     sram_sinks partition_sinks origin} \t]
foreach row $rows {
    lassign $row name master clock depth gated input_cap wire load_cap fanout flops spares srams parts origin
    puts $channel [join [list $name $master $clock $depth $gated [format %.3f $input_cap] [format %.2f $wire] \
        [format %.3f $load_cap] $fanout $flops $spares $srams $parts $origin] \t]
}
close $channel

# Spare flip-flops with the tree cell that drives each
set channel [open $out_dir/clock_spares.tsv w]
puts $channel [join {instance master clock depth gated driver driver_origin} \t]
foreach row [lsort -index 0 $spare_rows] {
    puts $channel [join $row \t]
}
close $channel

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

proc add {table key cap wire} {
    upvar $table totals
    if {![dict exists $totals $key]} {
        dict set totals $key {0 0.0 0.0}
    }
    lassign [dict get $totals $key] count cap_sum wire_sum
    dict set totals $key [list [expr {$count + 1}] [expr {$cap_sum + $cap}] [expr {$wire_sum + $wire}]]
}

set by_origin [dict create]
set by_depth  [dict create]
set by_clock  [dict create]
set by_gating [dict create]
foreach row $rows {
    lassign $row name master clock depth gated input_cap wire load_cap fanout flops spares srams parts origin
    add by_origin [list $clock $origin $master] $input_cap $wire
    add by_depth  [list $clock $depth] $input_cap $wire
    add by_clock  $clock $input_cap $wire
    add by_gating [list $clock [expr {$gated ? "gated" : "free"}]] $input_cap $wire
}

set lines {}
lappend lines "clock_inventory $level: $database"
lappend lines ""
lappend lines [format "%-9s %-17s %-16s %6s %12s %12s" clock origin master cells "input fF" "wire um"]
foreach key [lsort -index 0 [lsort -index 1 [lsort -index 2 [dict keys $by_origin]]]] {
    lassign [dict get $by_origin $key] count cap wire
    lappend lines [format "%-9s %-17s %-16s %6d %12.1f %12.0f" {*}$key $count $cap $wire]
}
lappend lines ""
lappend lines [format "%-9s %5s %6s %12s %12s" clock depth cells "input fF" "wire um"]
foreach key [lsort -index 0 [lsort -integer -index 1 [dict keys $by_depth]]] {
    lassign [dict get $by_depth $key] count cap wire
    lappend lines [format "%-9s %5d %6d %12.1f %12.0f" {*}$key $count $cap $wire]
}
lappend lines ""
lappend lines [format "%-9s %-6s %6s %12s %12s" clock branch cells "input fF" "wire um"]
foreach key [lsort [dict keys $by_gating]] {
    lassign [dict get $by_gating $key] count cap wire
    lappend lines [format "%-9s %-6s %6d %12.1f %12.0f" {*}$key $count $cap $wire]
}
lappend lines ""
foreach clock {clk ring_clk} {
    set sinks {}
    foreach kind {flip_flop spare_flip_flop sram partition diode} {
        set count [expr {[dict exists $sink_count "$clock $kind"] ? [dict get $sink_count "$clock $kind"] : 0}]
        lappend sinks "$count $kind"
    }
    lassign [expr {[dict exists $by_clock $clock] ? [dict get $by_clock $clock] : {0 0.0 0.0}}] count cap wire
    lappend lines [format "%s: %d tree cells, input %.1f fF, output wire %.0f um, port net %.0f um; loads %s" \
        $clock $count $cap $wire [dict get $port_nets $clock] [join $sinks {, }]]
}

foreach clock {clk ring_clk} {
    set spares  [lsearch -all -inline -index 2 $spare_rows $clock]
    set drivers [lsort -unique [lmap row $spares {lindex $row 5}]]
    set origins [dict create]
    foreach row $spares {
        dict incr origins [lindex $row 6]
    }
    set by_origin_text [lmap origin [lsort [dict keys $origins]] {format "%d %s" [dict get $origins $origin] $origin}]
    lappend lines [format "%s: %d spare flip-flops on %d tree cells, behind %s" $clock [llength $spares] [llength $drivers] \
        [expr {[llength $spares] ? [join $by_origin_text {, }] : "none"}]]
}

set channel [open $out_dir/clock_summary.txt w]
foreach line $lines {
    puts $line
    puts $channel $line
}
close $channel
puts "clock_inventory $level: [llength $rows] tree cells written to $out_dir/clock_inventory.tsv,\
    [llength $spare_rows] spare flip-flops to $out_dir/clock_spares.tsv"
