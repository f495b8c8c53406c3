# zrtr_router, functional mode (times in ps, loads in fF)

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Queue SRAM derates
source [file join [file dirname [info script]] router_cells.tcl]

# Scan enable held low in functional mode, so the scan muxes pass
# functional data and the clock gates follow their own enables.
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs {direction == input}
set outputs {direction == output}

# Mesh link outputs hold for 15 ps after the mean clock edge, because the
# router at the far end of a link may be clocked up to that much later (the
# spread of the cluster's tree at the routers' clk pins). Its inputs keep a
# minimum of 0, so the two ends together cover that skew.

# North and south links: 650 ps at the cluster pin plus 30 ps for the
# strip buffer and wire, which leaves 320 ps inside. Inputs keep 20 ps
# more, because flat timing counts the cluster's budget from a mean clock
# about 30 ps later than the router's own. Outputs keep 20 ps more too,
# because the cluster times its pins from the mean clock of its own
# registers, which reach their clock about 70 ps before the routers' do.
set_input_delay {*}$outside -max 700 [get_ports -filter $inputs {n_* s_*}]
set_input_delay {*}$outside -min 0 [get_ports -filter $inputs {n_* s_*}]
set_output_delay {*}$outside -max 700 [get_ports -filter $outputs {n_* s_*}]
set_output_delay {*}$outside -min -15 [get_ports -filter $outputs {n_* s_*}]

# East and west links: 400 ps inside each router leaves 200 ps for the
# 12 um channel, or for the top's buffer behind a 400 ps cluster edge.
set_input_delay {*}$outside -max 600 [get_ports -filter $inputs {e_* w_*}]
set_input_delay {*}$outside -min 0 [get_ports -filter $inputs {e_* w_*}]
set_output_delay {*}$outside -max 600 [get_ports -filter $outputs {e_* w_*}]
set_output_delay {*}$outside -min -15 [get_ports -filter $outputs {e_* w_*}]

# Core ports: 450 ps at the cluster pin plus 170 ps for the top row's
# 100 um crossing on M7 from the south strip buffers.
set_input_delay {*}$outside -max 620 [get_ports -filter $inputs core_*]
set_input_delay {*}$outside -min 0 [get_ports -filter $inputs core_*]
set_output_delay {*}$outside -max 620 [get_ports -filter $outputs core_*]
set_output_delay {*}$outside -min 0 [get_ports -filter $outputs core_*]

# Configuration, from and to the pipeline registers in the channels
set_input_delay {*}$outside -max 500 [get_ports -filter $inputs cfg_*]
set_input_delay {*}$outside -min 0 [get_ports -filter $inputs cfg_*]
set_output_delay {*}$outside -max 500 [get_ports -filter $outputs cfg_*]
set_output_delay {*}$outside -min 0 [get_ports -filter $outputs cfg_*]

# Reset, already synchronous from the top's reset pipeline
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan: 450 ps at the cluster's west pins plus 300 ps for the top's route
# of about 430 um from the far routers
set_input_delay {*}$outside -max 450 [get_ports scan_en]
set_input_delay {*}$outside -max 750 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 750 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
