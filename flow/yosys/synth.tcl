# ------------------------------------------------------------------------------
# synth.tcl   Synthesis of one level to approved cells
# ------------------------------------------------------------------------------

yosys -import

set level     $::env(LEVEL)
set threads   [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set out_dir   [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/$level/synth"}]
set cells_dir build/cells
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

file mkdir $out_dir

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Mapping uses the slow corner, where the clock must close.
set cell_lib  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_libs [list \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]

read_liberty -lib $cell_lib
foreach lib $sram_libs {
    read_liberty -lib $lib
}

# Cell list
source $cells_dir/dont_use.tcl
set dont_use {}
foreach cell $dont_use_cells {
    lappend dont_use -dont_use $cell
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The top level sees the hardened partition as a black box. An ECO names
# its patched copy of the RTL in RTL_DIR.
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set rtl [lsort [glob $rtl_dir/*.v]]
set slang_options [list --top $level -j $threads --ignore-assertions]
if {$level eq "parana_rpd"} {
    lappend slang_options --blackboxed-module rpd_part
}

# Trial sizes override the partition's lane count
if {$level eq "rpd_part" && [info exists ::env(LANES)] && $::env(LANES) ne ""} {
    lappend slang_options -G LANES=$::env(LANES)
}

read_slang {*}$slang_options {*}$rtl
hierarchy -check -top $level

# The partition's views have no parameters, but its instances keep the RTL's
# (and stray generate variables), which the netlist readers of the back end refuse.
if {$level eq "parana_rpd"} {
    set dump [tee -q -s result.string dump t:rpd_part]
    foreach {-> name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
        setparam -unset $name t:rpd_part
    }
}

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

synth -top $level -flatten -booth
opt -purge

# Register names
# Cells named after the register bits they drive let equivalence match them.
splitnets
yosys rename -wire t:*DFF*

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

# Delay-oriented mapping
# The stock flow's area script in fact maps for delay, with buffering and
# sizing, and gives faster logic on this kit than ABC's default script.
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel

set abc_script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
abc -script $abc_script -liberty $cell_lib {*}$dont_use -constr $constraint_file

splitnets
opt_clean -purge

# Ties and feedthroughs
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_2 A X

check -assert -mapped

# ------------------------------------------------------------------------------
# Netlist and reports
# ------------------------------------------------------------------------------

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

set stat_libs [list -liberty $cell_lib]
foreach lib $sram_libs {
    lappend stat_libs -liberty $lib
}
tee -q -o $out_dir/synth_stat.txt stat {*}$stat_libs
tee -q -o $out_dir/synth_stat.json stat -json {*}$stat_libs

# Cell classes from the cell list
set classes [dict create]
set channel [open $cells_dir/classes.tsv r]
foreach line [split [string trim [read $channel]] "\n"] {
    lassign [split $line "\t"] name class
    dict set classes $name $class
}
close $channel

# Counts by type
set channel [open $out_dir/synth_stat.json r]
set stat [read $channel]
close $channel
if {![regexp {"design":.*?"num_cells_by_type":\s*\{([^\}]*)\}} $stat -> by_type]} {
    error "no cell counts in $out_dir/synth_stat.json"
}
set counts [dict create]
foreach {-> type count} [regexp -all -inline {"([^"]+)":\s*(\d+)} $by_type] {
    dict set counts $type $count
}

set totals [dict create]
foreach group {cells buffers ties macros logic} {
    dict set totals $group [list 0 0.0]
}
proc add_to {group count area} {
    upvar totals totals
    lassign [dict get $totals $group] total_count total_area
    dict set totals $group [list [expr {$total_count + $count}] [expr {$total_area + $area}]]
}

set report [open $out_dir/cells.rpt w]
puts $report "Cells of $level after synthesis, slow corner areas"
puts $report ""
puts $report [format "%-34s %8s %14s" cell count area_um2]
foreach type [lsort [dict keys $counts]] {
    set count [dict get $counts $type]

    # A hardened block has no area before its own layout
    if {![rtlil::has_attr -mod $type area]} {
        puts $report [format "%-34s %8d %14s" $type $count "-"]
        add_to macros $count 0.0
        continue
    }
    set area [expr {$count * [rtlil::get_attr -mod -string $type area]}]
    puts $report [format "%-34s %8d %14.1f" $type $count $area]
    if {![dict exists $classes $type]} {
        add_to macros $count $area
        continue
    }
    add_to cells $count $area
    switch [dict get $classes $type] {
        buffer  { add_to buffers $count $area }
        tie     { add_to ties $count $area }
        default { add_to logic $count $area }
    }
}
puts $report ""
foreach {group label} {
    cells   "standard cells"
    buffers "buffers"
    ties    "tie cells"
    logic   "standard cells without buffers and ties"
    macros  "macros and blocks"
} {
    lassign [dict get $totals $group] count area
    puts $report [format "%-42s %8d %14.1f" $label $count $area]
}
close $report
