# ------------------------------------------------------------------------------
# load.tcl   Session setup shared by every OpenROAD stage
# ------------------------------------------------------------------------------

# Level and folders
# BUILD_DIR and SDC_FILE may point a session elsewhere. A level's partitions
# are read from beside its own folder.
set level      $::env(LEVEL)
set build      build/$level
set sdc_file   constraints/$level.func.sdc
if {[info exists ::env(BUILD_DIR)]} {
    set build $::env(BUILD_DIR)
}
if {[info exists ::env(SDC_FILE)]} {
    set sdc_file $::env(SDC_FILE)
}
set build_root [file dirname $build]
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

source flow/$level.cfg.tcl
source build/cells/dont_use.tcl

# Scan twins
# Every flip-flop that the cell list leaves has a scan twin with the same
# function pins plus SCD (scan data) and SCE (scan enable).
set scan_twin {
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
}
set scan_masters [dict values $scan_twin]

# Corners
# Slow and fast by default. The abstract stage loads one corner a session,
# because a timing model written with several loaded gets the slow corner's
# clock-to-output at every corner.
set corners {slow fast}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    set corners $::env(CORNERS)
}
set corner_suffix {
    slow  {cells 1p08V_125C  sram 1p08V_125C}
    typ   {cells 1p20V_25C   sram 1p20V_25C}
    fast  {cells 1p32V_m40C  sram 1p32V_m55C}
}

define_corners {*}$corners
foreach corner $corners {
    set cells_suffix [dict get $corner_suffix $corner cells]
    set sram_suffix  [dict get $corner_suffix $corner sram]
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_${corner}_${cells_suffix}.lib
    foreach sram $srams {
        read_liberty -corner $corner $sram_kit/lib/${sram}_${corner}_${sram_suffix}.lib
    }
    foreach partition $partitions {
        read_liberty -corner $corner $build_root/$partition/abstract/${partition}_${corner}.lib
    }
}

# Constraints and parasitics
# The flow leaves test_mode and scan_en free, so that scan shift and the
# reset bypass are timed and repaired with the functional paths. Any warning
# while the SDC is read, such as a name that matches nothing, stops the stage.
proc read_constraints {} {
    global sdc_file platform dont_use_cells
    set ::free_test_ports 1
    utl::teeStringBegin
    read_sdc $sdc_file
    set messages [utl::teeStringEnd]
    if {[regexp -line {^\[(WARNING|ERROR) STA-\d+\].*$} $messages problem]} {
        error "$sdc_file: $problem"
    }
    source $platform/setRC.tcl
    set_dont_use $dont_use_cells
}

# Constraint coverage
# check_setup returns 1 when every register is clocked and no combinational
# loop exists. Its list of unconstrained endpoints also names pins that only
# a set_max_delay bounds, such as a partition's reset pins at the top, so an
# endpoint counts as unconstrained only when it has no finite slack.
proc check_constraints {} {
    utl::teeStringBegin
    set clean [check_setup -verbose -no_clock -loops]
    set messages [utl::teeStringEnd]
    if {!$clean} {
        error "check_setup: [lindex [split [string trim $messages] \n] 0]"
    }
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints
    set messages [utl::teeStringEnd]
    set unconstrained {}
    foreach line [split $messages \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set object [get_pins -quiet $name]
        if {$object eq ""} {
            set object [get_ports -quiet $name]
        }
        set slack [get_property $object slack_max]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
            lappend unconstrained $name
        }
    }
    if {[llength $unconstrained] > 0} {
        error "[llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]"
    }
}

# Stage reports
proc open_report {name} {
    global build
    file mkdir $build/reports
    return [open $build/reports/$name.rpt w]
}

proc report_line {channel args} {
    puts $channel [join $args]
    puts [join $args]
}
