/* Router timing model cut off inside its first pin, for selftest-handoff */
library (zrtr_router_ss) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : 1pW;
  pulling_resistance_unit : "1kohm";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.46");
    index_2("0.475,2.88,11.52,46.08,92.16");
  }
  cell ("zrtr_router") {
    area : 8215.42;
    pin("cfg_depth_error") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("355.22,370.82,505.34,658.52,700.10",\
