# ------------------------------------------------------------------------------
# parana_rpd.func.sdc   Small top for the skew-loss check, functional mode
# ------------------------------------------------------------------------------

# Clocks
create_clock -name clk      -period 8.333  [get_ports clk]
create_clock -name ring_clk -period 40.000 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
set_clock_groups -asynchronous -group clk -group ring_clk

# Mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers, loads and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
