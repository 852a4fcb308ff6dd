# ------------------------------------------------------------------------------
# flat_session.tcl   Both levels linked flat for one corner and mode
# ------------------------------------------------------------------------------

# Sourced by the flat checks and the clock views in an sta session from the
# project's root. The defaults are the sign-off runs' exports of each level.
# LEVEL=rpd_part links the partition alone, with its own SDC.
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc require_file {path} {
    if {![file isfile $path]} {
        error "missing file $path"
    }
    return $path
}

set corner [setting CORNER slow]
set mode   [setting MODE func]
set level  [setting LEVEL parana_rpd]
if {$level ni {parana_rpd rpd_part}} {
    error "unknown level $level (parana_rpd or rpd_part)"
}

# Corners
# Slow with the maximum RC and fast with the minimum, as the sign-off
# extraction of each corner gives them.
set corner_suffixes {
    slow  {cells slow_1p08V_125C  sram slow_1p08V_125C  spef slow_1p08V_125C}
    fast  {cells fast_1p32V_m40C  sram fast_1p32V_m55C  spef fast_1p32V_m40C}
    typ   {cells typ_1p20V_25C    sram typ_1p20V_25C    spef typ_1p20V_25C}
}
if {![dict exists $corner_suffixes $corner]} {
    error "unknown corner $corner (slow, fast or typ)"
}
set suffix [dict get $corner_suffixes $corner]

# The cell views are those that the flow and the sign-off timing read, from
# the flow's platform, whose revision differs from the kit's own copy.
set cell_views [setting CELL_LIBERTY_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib]
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams      {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set parts      {u_part0 u_part1 u_part2 u_part3}

# Views
# Each level's netlist and the folder of its extractions by corner, or one
# corner's SPEF file named directly.
set top_netlist     [setting TOP_NETLIST     build/signoff/parana_rpd/layout/final.v]
set part_netlist    [setting PART_NETLIST    build/signoff/rpd_part/layout/final.v]
set top_parasitics  [setting TOP_PARASITICS  build/signoff/parana_rpd/parasitics]
set part_parasitics [setting PART_PARASITICS build/signoff/rpd_part/parasitics]
set top_spef        [setting TOP_SPEF        $top_parasitics/[dict get $suffix spef].spef]
set part_spef       [setting PART_SPEF       $part_parasitics/[dict get $suffix spef].spef]
set sdc_file        [setting SDC_FILE        constraints/parana_rpd.$mode.sdc]
set part_sdc_file   [setting PART_SDC_FILE   constraints/rpd_part.$mode.sdc]
set session_files [list $part_netlist $part_spef $part_sdc_file]
if {$level eq "parana_rpd"} {
    lappend session_files $top_netlist $top_spef $sdc_file
} else {
    set sdc_file $part_sdc_file
    set parts    {}
}
foreach path $session_files {
    require_file $path
}

# Libraries and netlists
read_liberty [require_file $cell_views/sg13g2_stdcell_[dict get $suffix cells].lib]
foreach sram $srams {
    read_liberty [require_file $sram_views/${sram}_[dict get $suffix sram].lib]
}
if {$level eq "parana_rpd"} {
    read_verilog $top_netlist
}
read_verilog $part_netlist
link_design $level

# Parasitics
# Each partition instance takes the partition's own extraction.
proc read_parasitics {} {
    global level top_spef part_spef parts
    set files [list [expr {$level eq "parana_rpd" ? $top_spef : $part_spef}] ""]
    foreach {file path} [concat $files [join [lmap part $parts {list $part_spef $part}]]] {
        sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
        if {$path eq ""} {
            read_spef $file
        } else {
            read_spef -path $path $file
        }
        sta::set_path_divider /
    }
}
read_parasitics

# Constraints
# The port budgets in the SDC measure the built tree, so the clocks are
# propagated before it is read. The parasitics are read again afterwards,
# because a net's reduced model kept from an arrival query does not see the
# SDC's loads.
#
# SDC commands named in held_commands are kept with their arguments and
# applied only by apply_held_commands. The clock views hold back
# set_driving_cell and set_timing_derate in this way, since neither can be
# undone once applied.
set ::clock_tree_built 1
set held_calls {}
if {![info exists held_commands]} {
    set held_commands {}
}
foreach command $held_commands {
    rename $command held_$command
    proc $command {args} "lappend ::held_calls $command \$args"
}
read_sdc $sdc_file
foreach command $held_commands {
    rename $command {}
    rename held_$command $command
}

proc apply_held_commands {} {
    foreach {command arguments} $::held_calls {
        $command {*}$arguments
    }
    set ::held_calls {}
}

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics
