# ------------------------------------------------------------------------------
# parana_rpd.func.sdc   Top level, functional mode
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period 8.333  [get_ports clk]
create_clock -name ring_clk -period 40.000 [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds the test controls low. The implementation flow sets
# ::free_test_ports to 1 before reading this file, so that scan shift and
# reset bypass paths are timed and repaired together with the functional ones.
if {![info exists ::free_test_ports] || !$::free_test_ports} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The kit's fanout limit, and a slew bound well inside its tables
set_max_fanout     8   [current_design]
set_max_transition 1.0 [current_design]

# Clock paths are held to 0.5 ns at every pin of the trees, so that a tree
# built for power keeps its edge rate (the specification's clocking section,
# clock slew).
set_max_transition 0.5 -clock_path [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# clk interfaces
# ------------------------------------------------------------------------------

set clk_arrival [at_mean_arrival clk]

# Disparity stream from the adjacent matcher
set_input_delay  {*}$clk_arrival -max 3.300 [get_ports {disp_valid disp_last disp_data[*]}]
set_input_delay  {*}$clk_arrival -min 0.000 [get_ports {disp_valid disp_last disp_data[*]}]
set_output_delay {*}$clk_arrival -max 3.300 [get_ports disp_ready]
set_output_delay {*}$clk_arrival -min 0.000 [get_ports disp_ready]

# Plane result to the interconnect bridge
set_input_delay  {*}$clk_arrival -max 4.200 [get_ports plane_ready]
set_input_delay  {*}$clk_arrival -min 0.000 [get_ports plane_ready]
set_output_delay {*}$clk_arrival -max 4.200 [get_ports {plane_valid plane_data[*]}]
set_output_delay {*}$clk_arrival -min 0.000 [get_ports {plane_valid plane_data[*]}]

# Test controls and the clk chains
set clk_scan_in  [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8]}]
set_input_delay  {*}$clk_arrival -max 3.300 [get_ports {test_mode scan_en}]
set_input_delay  {*}$clk_arrival -min 0.000 [get_ports {test_mode scan_en}]
set_input_delay  {*}$clk_arrival -max 3.300 $clk_scan_in
set_input_delay  {*}$clk_arrival -min 0.000 $clk_scan_in
set_output_delay {*}$clk_arrival -max 3.300 $clk_scan_out
set_output_delay {*}$clk_arrival -min 0.000 $clk_scan_out

# ------------------------------------------------------------------------------
# ring_clk interfaces
# ------------------------------------------------------------------------------

set ring_arrival [at_mean_arrival ring_clk]

# Register ring
set_input_delay  {*}$ring_arrival -max 18.000 [get_ports {ring_in_valid ring_in_sop ring_in_data[*]}]
set_input_delay  {*}$ring_arrival -min 0.000  [get_ports {ring_in_valid ring_in_sop ring_in_data[*]}]
set_output_delay {*}$ring_arrival -max 18.000 [get_ports {ring_out_valid ring_out_sop ring_out_data[*]}]
set_output_delay {*}$ring_arrival -min 0.000  [get_ports {ring_out_valid ring_out_sop ring_out_data[*]}]

# ring_clk chains
set ring_scan_in  [get_ports {scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[9]}]
set ring_scan_out [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[9]}]
set_input_delay  {*}$ring_arrival -max 3.300 $ring_scan_in
set_input_delay  {*}$ring_arrival -min 0.000 $ring_scan_in
set_output_delay {*}$ring_arrival -max 3.300 $ring_scan_out
set_output_delay {*}$ring_arrival -min 0.000 $ring_scan_out

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Both resets are asserted asynchronously and released through a reset
# synchronizer in each level, so only their way to the synchronizers here and
# to the partitions' reset pins is bounded, to one period of their own clock,
# and no hold or removal check applies.
set_max_delay 8.333  -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 40.000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# clk and ring_clk are asynchronous. Every crossing enters a two-flop
# synchronizer or is held data whose capture a synchronized handshake enables,
# so each is bounded to one clk period and has no hold check.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
