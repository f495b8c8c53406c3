# Port drivers and loads, shared by every level and mode

set_load 4 [all_outputs]

# Skip the input drivers when the flow writes a timing model (it sets
# writing_timing_model to 1), because write_timing_model would fold the
# driver's delay into every arc and the level above adds its own driver.
# The clock ports take their edge from the level's own SDC.
if {![info exists ::writing_timing_model] || !$::writing_timing_model} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
