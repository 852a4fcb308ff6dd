# ------------------------------------------------------------------------------
# unit_cells.tcl   Hierarchical mapping for the cell count by unit
# ------------------------------------------------------------------------------

# The flat synthesis gives the level's total but loses the units, so this
# session maps the same RTL with the same cell list and ABC script while
# keeping the hierarchy. Totals come out a few percent off the flat run's,
# since no optimization crosses a unit's boundary here.

yosys -import

set level   $::env(LEVEL)
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set out     $::env(UNIT_REPORT)
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

read_liberty -lib $cell_lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty -lib $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
source build/cells/dont_use.tcl
set dont_use {}
foreach cell $dont_use_cells {
    lappend dont_use -dont_use $cell
}

read_slang --top $level --keep-hierarchy --ignore-assertions {*}[lsort [glob $rtl_dir/*.v]]
hierarchy -check -top $level

# Mapping as in synthesis, module by module
synth -top $level -booth
opt -purge
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero
set constraint_file [file rootname $out].constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel
abc -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c" \
    -liberty $cell_lib {*}$dont_use -constr $constraint_file
opt_clean -purge
tee -q -o $out stat -json -liberty $cell_lib
