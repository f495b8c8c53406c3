# zrtr_router, scan shift (times in ps, loads in fF)

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The queue SRAM has a single timing view for every corner, so its
# delays get 10% each way instead of the 5% of the standard cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Scan enable held high while shifting, so every scan flop takes its
# scan input and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
source [file join [file dirname [info script]] port_drivers.tcl]

# Port budgets, half the shift period on each side
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
