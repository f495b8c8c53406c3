# zrtr_cluster, functional mode (times in ps, loads in fF)

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# APB clock
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [get_clocks apb_pclk]
set_clock_uncertainty -hold 10 [get_clocks apb_pclk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan enable held low in functional mode, so the scan muxes pass
# functional data and the clock gates follow their own enables.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set here [file dirname [info script]]
source [file join $here port_drivers.tcl]
if {![info exists ::writing_timing_model] || !$::writing_timing_model} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk apb_pclk}]
}

# Port budgets
source /opt/signoff/sdc.tcl
source [file join $here cluster_ports.tcl]
set clk_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

# North and south mesh links
set_input_delay {*}$clk_outside -max 650 [get_ports -filter $inputs {mesh_n* mesh_s*}]
set_input_delay {*}$clk_outside -min 0 [get_ports -filter $inputs {mesh_n* mesh_s*}]
set_output_delay {*}$clk_outside -max 650 [get_ports -filter $outputs {mesh_n* mesh_s*}]
set_output_delay {*}$clk_outside -min 0 [get_ports -filter $outputs {mesh_n* mesh_s*}]

# East and west mesh links
set_input_delay {*}$clk_outside -max 400 [get_ports -filter $inputs {mesh_e* mesh_w*}]
set_input_delay {*}$clk_outside -min 0 [get_ports -filter $inputs {mesh_e* mesh_w*}]
set_output_delay {*}$clk_outside -max 400 [get_ports -filter $outputs {mesh_e* mesh_w*}]
set_output_delay {*}$clk_outside -min 0 [get_ports -filter $outputs {mesh_e* mesh_w*}]

# Core ports
set_input_delay {*}$clk_outside -max 450 [get_ports -filter $inputs core*]
set_input_delay {*}$clk_outside -min 0 [get_ports -filter $inputs core*]
set_output_delay {*}$clk_outside -max 450 [get_ports -filter $outputs core*]
set_output_delay {*}$clk_outside -min 0 [get_ports -filter $outputs core*]

# APB
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan
set_input_delay {*}$clk_outside -max 450 $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max 450 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
set_input_delay {*}$apb_outside -max 450 $apb_scan_in
set_input_delay {*}$apb_outside -min 0 $apb_scan_in
set_output_delay {*}$apb_outside -max 450 $apb_scan_out
set_output_delay {*}$apb_outside -min 0 $apb_scan_out

# Resets and crossing
source [file join $here cluster_async.tcl]
