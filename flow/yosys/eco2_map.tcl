# ------------------------------------------------------------------------------
# eco2_map.tcl   ECO 2's added logic on spare gate masters
# ------------------------------------------------------------------------------

yosys -import

set build    $::env(BUILD_DIR)
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Gate masters of a spare cluster
set spare_gates {
    sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_and2_1 sg13g2_or2_1
    sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_buf_2
}

# ABC may use no other cell of the library.
set channel [open $cell_lib r]
set liberty [read $channel]
close $channel
set dont_use {}
foreach {-> cell} [regexp -all -inline {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} $liberty] {
    if {$cell ni $spare_gates} {
        lappend dont_use -dont_use $cell
    }
}

read_liberty -lib $cell_lib
read_verilog $build/eco2_patch.v
hierarchy -check -top eco2_patch
synth -top eco2_patch -flatten
opt -full

# ABC's default script gave fewer gates here than its area mappings.
abc -liberty $cell_lib {*}$dont_use
opt_clean -purge
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/eco2_mapped.v
tee -q -o $build/reports/eco2_map.rpt stat -liberty $cell_lib
