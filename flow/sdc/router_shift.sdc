# zrtr_router, scan shift (times in ps, loads in fF)

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Queue SRAM derates
source [file join [file dirname [info script]] router_cells.tcl]

# Scan enable held high while shifting, so every scan flop takes its
# scan input and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
source [file join [file dirname [info script]] port_drivers.tcl]

# The clock pin gets the same driver as the data pins, whose input edge of
# 20 ps covers the slowest edge that the cluster's tree delivers to a
# router at the slow corner (15.2 ps in flat timing). The driver makes the
# edge at the pin about 35 ps, so the router's own timing sees no sharper
# clock than it gets in the cluster. Left out while a timing model is
# written, like the data pins' drivers.
if {![info exists ::writing_timing_model] || !$::writing_timing_model} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y -input_transition_rise 20 -input_transition_fall 20 [get_ports clk]
}

# Port budgets, half the shift period on each side
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
