# ------------------------------------------------------------------------------
# boundary_slack.tcl   Worst boundary slack of each clock
# ------------------------------------------------------------------------------

# Sourced by the read-back, which times the top's boundary on its netlist
# and through its Liberty. The result maps {clock max|min} to the worst
# slack over the paths from the inputs and to the outputs, and {clock
# max|min port} to the worst slack at each output. A path that ends at no
# clock, such as a reset's bound to an antenna diode, is left out, because
# the Liberty has no such pin.
proc boundary_slack {} {
    set worst {}
    foreach side {max min} {
        foreach query [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]] {
            # The paths of one search are freed by the next, so each is read
            # within its own loop.
            foreach path [find_timing_paths {*}$query -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
                set clock [get_property $path endpoint_clock]
                if {$clock in {"" NULL}} {
                    continue
                }
                set keys [list [list [get_name $clock] $side]]
                if {[lindex $query 0] eq "-to"} {
                    lappend keys [list [get_name $clock] $side [get_full_name [get_property $path endpoint]]]
                }
                set slack [get_property $path slack]
                foreach key $keys {
                    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
                        dict set worst $key $slack
                    }
                }
            }
        }
    }
    return $worst
}
