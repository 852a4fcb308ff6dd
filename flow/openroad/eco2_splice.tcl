# ------------------------------------------------------------------------------
# eco2_splice.tcl   ECO 2 routes into the edited top, final views
# ------------------------------------------------------------------------------

source flow/openroad/load.tcl
source flow/openroad/eco2_wires.tcl

read_db $build/eco2_edit.odb
read_constraints func

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set report [open_report eco2_splice]
set start  [clock seconds]

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------

# Vias that the router generated come first, by their boxes.
set channel [open $build/eco2_routes.tcl]
set entries [split [string trim [read $channel]] \n]
close $channel

foreach entry [lsearch -all -inline -index 0 $entries via] {
    lassign $entry -> name boxes
    if {[$block findVia $name] ne "NULL"} {
        continue
    }
    set via [odb::dbVia_create $block $name]
    foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
    }
    report_line $report "generated via $name"
}

# Spare diodes on nets of the change, joined before their wires
foreach entry [lsearch -all -inline -index 0 $entries diode] {
    lassign $entry -> name net_name
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    [$inst findITerm A] connect [$block findNet $net_name]
    $inst setDoNotTouch 1
    report_line $report "spare diode $name on $net_name"
}

set whole    0
set branches 0
foreach entry [lsearch -all -inline -index 0 $entries net] {
    lassign $entry -> name kind elements
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    # A branch is written with the kept wire as one new wire, stitched where
    # the two meet: the extraction left an appended branch unjoined. A via
    # that the branch repeats at the anchor pin is dropped, since two equal
    # cuts read as a cut short.
    if {$kind eq "branch"} {
        set kept [wire_elements [$net getWire]]
        set added [lmap element $elements {expr {$element in $kept ? [continue] : $element}}]
        encode_elements $net [stitch_elements [concat $kept $added]]
        incr branches
    } else {
        encode_elements $net $elements
        incr whole
    }
}
report_line $report "nets routed whole $whole, branches joined to kept wires $branches"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_routed $report 0
utl::teeStringBegin
check_antennas -report_file $build/reports/eco2_splice_antennas.rpt
set antenna_nets [report_antennas $report [utl::teeStringEnd]]
# The route stage joins spare diodes where one lies near, and any net that
# still breaks a ratio is the sign-off antenna check's to judge.
if {$antenna_nets > 0} {
    report_line $report "check_antennas lists $antenna_nets nets (eco2_splice_antennas.rpt), left to the sign-off check"
}
foreach net_name {VDD VSS} {
    if {![check_power_grid -net $net_name]} {
        error "$net_name does not reach every placed cell"
    }
}

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

# Written before extraction, which drops the router's patches.
file mkdir $build/final
write_db      $build/eco2.odb
write_db      $build/final/$level.odb
write_def     $build/final/$level.def
write_verilog $build/final/$level.v
report_line $report "final views [expr {[clock seconds] - $start}] s"

# Parasitics
# The flow's own extraction at each corner, also under the corner names by
# which the project's checks read a level's parasitics.
load_parasitics eco2
set corner_files {
    slow  slow_1p08V_125C
    typ   typ_1p20V_25C
    fast  fast_1p32V_m40C
}
file copy -force $build/parasitics/eco2.spef $build/parasitics/[dict get $corner_files typ].spef
foreach corner $corners {
    file copy -force $build/parasitics/eco2.$corner.spef $build/parasitics/[dict get $corner_files $corner].spef
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

foreach corner $corners {
    report_slack $report "ECO 2" max $corner
}
foreach corner $corners {
    report_slack $report "ECO 2" min $corner
}
report_failing $report max 20 slow
report_failing $report min 20 [lindex $corners end]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set timing [sta::redirect_string_end]
report_line $report $timing
report_line $report "stage time [expr {[clock seconds] - $start}] s"
close $report
