# zrtr_cluster, scan shift (times in ps, loads in fF)

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [get_clocks apb_pclk]
set_clock_uncertainty -hold 10 [get_clocks apb_pclk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan enable held high while shifting, so every scan flop takes its
# scan input and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set here [file dirname [info script]]
source [file join $here port_drivers.tcl]
if {![info exists ::writing_timing_model] || !$::writing_timing_model} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk apb_pclk}]
}

# Port budgets, half the shift period on each side
source /opt/signoff/sdc.tcl
source [file join $here cluster_ports.tcl]
set clk_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]
set clk_inputs [concat [get_ports -filter $inputs {mesh_* core*}] $clk_scan_in]
set clk_outputs [concat [get_ports -filter $outputs {mesh_* core*}] $clk_scan_out]
set apb_inputs [concat $apb_inputs $apb_scan_in]
set apb_outputs [concat $apb_outputs $apb_scan_out]

# Core clock domain
set_input_delay {*}$clk_outside -max 5000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 5000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# APB clock domain
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Resets and crossing
source [file join $here cluster_async.tcl]
