# ------------------------------------------------------------------------------
# eco2_cone.tcl   ECO 2's edge flag mapped onto spare gates
# ------------------------------------------------------------------------------

yosys -import

set rtl_dir  $::env(RTL_DIR)
set out_dir  $::env(OUT_DIR)
set threads  [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

file mkdir $out_dir

# Gate masters of a spare cluster; flip-flops, diodes and ties left out
set spare_gates {
    sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_and2_1 sg13g2_or2_1
    sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_buf_2
}

# Every other cell of the library is kept from ABC.
set channel [open $cell_lib r]
set liberty [read $channel]
close $channel
set dont_use {}
foreach {-> cell} [regexp -all -inline {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} $liberty] {
    if {[lsearch -exact $spare_gates $cell] < 0} {
        lappend dont_use -dont_use $cell
    }
}

read_liberty -lib $cell_lib
foreach lib [glob $kit/sg13g2_sram/lib/RM_IHPSG13_2P_*x32_c2_bm_bist_slow_1p08V_125C.lib] {
    read_liberty -lib $lib
}

# ------------------------------------------------------------------------------
# Cone of the flag
# ------------------------------------------------------------------------------

read_slang --top parana_rpd -j $threads --ignore-assertions --blackboxed-module rpd_part {*}[lsort [glob $rtl_dir/*.v]]
hierarchy -check -top parana_rpd
synth -top parana_rpd -flatten

# Each flip-flop becomes an input (its output) and an output (its data), so
# the flag's cone ends at registers and ports as the base holds them.
# Enables go back into logic first, since expose leaves enabled ones alone.
dffunmap
expose -evert-dff
select -set cone w:edge_flag.d %ci*
if {[llength [tee -q -s result.string select -list @cone]] < 2} {
    error "no cone found behind edge_flag"
}
delete @cone %n
opt_clean -purge

abc -liberty $cell_lib {*}$dont_use
opt_clean -purge
check -assert -mapped

# ------------------------------------------------------------------------------
# Netlist and report
# ------------------------------------------------------------------------------

write_verilog -noattr $out_dir/edge_cone.v
tee -q -o $out_dir/edge_cone.stat stat -liberty $cell_lib

# Inputs from the everted flip-flops, with the bits that the gates read. A
# register of several fields (the merge's best bin) keeps all its bits as a
# port, so the bits are read from the netlist.
set channel [open $out_dir/edge_cone.v r]
set netlist [read $channel]
close $channel

set report [open $out_dir/edge_cone.rpt w]
puts $report "Next state of edge_flag, mapped onto spare gate masters alone"
puts $report ""
puts $report "Registers that feed it, with the bits read:"
foreach wire [lsort -dictionary [tee -q -s result.string select -list i:*]] {
    set name   [lindex [split $wire /] end]
    set quoted [string map {. \\.} $name]
    set used   {}
    foreach {-> bit} [regexp -all -inline "\\\\${quoted} \\\[(\\d+)\\\]" $netlist] {
        lappend used $bit
    }
    set register [string range $name 0 end-2]
    if {[llength $used] > 0} {
        puts $report "    $register\[[join [lsort -integer -unique $used] ,]\]"
    } elseif {[regexp "\\(\\\\${quoted} \\)" $netlist]} {
        puts $report "    $register"
    }
}
puts $report ""
puts $report [format "%-20s %6s" master count]
set total 0
foreach cell $spare_gates {
    set count [llength [tee -q -s result.string select -list t:$cell]]
    if {$count > 0} {
        puts $report [format "%-20s %6d" $cell $count]
        incr total $count
    }
}
puts $report [format "%-20s %6d" total $total]
close $report
