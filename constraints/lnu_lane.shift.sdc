# Lane partition, scan shift mode

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Every scan flop takes its scan input, and test mode is on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram macros have a typical view only. Scale them by the median
# slow-to-typical (1.387) and fast-to-typical (0.764) delay ratio of the kit's
# LVT cells with the 5% variation on top, in every corner.
set_timing_derate -early 0.72 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.46 -cell_delay [get_lib_cells */fakeram*]

# Tester ports at 40% of the shift period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
