# ------------------------------------------------------------------------------
# rpd_part.func.sdc   Vote partition, functional mode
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

# Every port meets a register on both sides of the partition edge. The path
# outside, from a top-level register along the spine to the pin, gets 60% of
# its clock's period (5.0 ns of clk, 24.0 ns of ring_clk). The 40% left inside
# covers the wire and buffers between the pin and its port register.
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# clk interfaces
# ------------------------------------------------------------------------------

set clk_arrival [at_mean_arrival clk]

# Identity
# part_id is tied at the top. It also loads a ring_clk register, a path
# that the crossing bound below covers.
set_input_delay  {*}$clk_arrival -max 5.000 [get_ports {part_id[*]}]
set_input_delay  {*}$clk_arrival -min 0.000 [get_ports {part_id[*]}]

# Commands
set_input_delay  {*}$clk_arrival -max 5.000 [get_ports {cmd_valid cmd_op[*] cmd_data[*]}]
set_input_delay  {*}$clk_arrival -min 0.000 [get_ports {cmd_valid cmd_op[*] cmd_data[*]}]
set_output_delay {*}$clk_arrival -max 5.000 [get_ports cmd_credit]
set_output_delay {*}$clk_arrival -min 0.000 [get_ports cmd_credit]

# Responses
set_output_delay {*}$clk_arrival -max 5.000 [get_ports {rsp_valid rsp_kind[*] rsp_data[*]}]
set_output_delay {*}$clk_arrival -min 0.000 [get_ports {rsp_valid rsp_kind[*] rsp_data[*]}]

# Test controls and the clk chain
set_input_delay  {*}$clk_arrival -max 5.000 [get_ports {test_mode scan_en scan_in[0]}]
set_input_delay  {*}$clk_arrival -min 0.000 [get_ports {test_mode scan_en scan_in[0]}]
set_output_delay {*}$clk_arrival -max 5.000 [get_ports {scan_out[0]}]
set_output_delay {*}$clk_arrival -min 0.000 [get_ports {scan_out[0]}]

# ------------------------------------------------------------------------------
# ring_clk interfaces
# ------------------------------------------------------------------------------

set ring_arrival [at_mean_arrival ring_clk]

# Register ring
set_input_delay  {*}$ring_arrival -max 24.000 [get_ports {ring_in_valid ring_in_sop ring_in_data[*]}]
set_input_delay  {*}$ring_arrival -min 0.000  [get_ports {ring_in_valid ring_in_sop ring_in_data[*]}]
set_output_delay {*}$ring_arrival -max 24.000 [get_ports {ring_out_valid ring_out_sop ring_out_data[*]}]
set_output_delay {*}$ring_arrival -min 0.000  [get_ports {ring_out_valid ring_out_sop ring_out_data[*]}]

# ring_clk chain
set_input_delay  {*}$ring_arrival -max 24.000 [get_ports {scan_in[1]}]
set_input_delay  {*}$ring_arrival -min 0.000  [get_ports {scan_in[1]}]
set_output_delay {*}$ring_arrival -max 24.000 [get_ports {scan_out[1]}]
set_output_delay {*}$ring_arrival -min 0.000  [get_ports {scan_out[1]}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Both resets are asserted asynchronously and released through a reset
# synchronizer, so only their way to the synchronizers is bounded, to one
# period of their own clock, and no hold or removal check applies.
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
