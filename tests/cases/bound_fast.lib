library (bound_fast) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, pf);
  nom_process : 1;
  nom_temperature : -40;
  nom_voltage : 1.32;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1;
  default_max_transition : 2.5;
  default_max_capacitance : 0.3;
  default_fanout_load : 1;
  default_max_fanout : 8;
  operating_conditions (bound_fast) {
    process : 1;
    temperature : -40;
    voltage : 1.32;
  }
  default_operating_conditions : bound_fast;

  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.02, 0.22");
    index_2 ("0.002, 0.022");
  }

  /* The delay cells alone, for the hold term of the capture delay. */
  cell (bnd_dly_1) {
    area : 14.5152;
    cell_footprint : "bnd_dly1";
    pin (A) { direction : input; capacitance : 0.002; }
    pin (X) {
      direction : output;
      function : "A";
      max_capacitance : 0.1;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        cell_rise (delay_2x2) { index_1 ("0.02, 0.22"); index_2 ("0.002, 0.022"); values ("0.080, 0.080", "0.080, 0.080"); }
        cell_fall (delay_2x2) { index_1 ("0.02, 0.22"); index_2 ("0.002, 0.022"); values ("0.090, 0.090", "0.090, 0.090"); }
        rise_transition (delay_2x2) { index_1 ("0.02, 0.22"); index_2 ("0.002, 0.022"); values ("0.020, 0.020", "0.020, 0.020"); }
        fall_transition (delay_2x2) { index_1 ("0.02, 0.22"); index_2 ("0.002, 0.022"); values ("0.020, 0.020", "0.020, 0.020"); }
      }
    }
  }
  cell (bnd_dly_2) {
    area : 16.3296;
    cell_footprint : "bnd_dly2";
    pin (A) { direction : input; capacitance : 0.002; }
    pin (X) {
      direction : output;
      function : "A";
      max_capacitance : 0.1;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        cell_rise (delay_2x2) { index_1 ("0.02, 0.22"); index_2 ("0.002, 0.022"); values ("0.150, 0.150", "0.150, 0.150"); }
        cell_fall (delay_2x2) { index_1 ("0.02, 0.22"); index_2 ("0.002, 0.022"); values ("0.170, 0.170", "0.170, 0.170"); }
        rise_transition (delay_2x2) { index_1 ("0.02, 0.22"); index_2 ("0.002, 0.022"); values ("0.020, 0.020", "0.020, 0.020"); }
        fall_transition (delay_2x2) { index_1 ("0.02, 0.22"); index_2 ("0.002, 0.022"); values ("0.020, 0.020", "0.020, 0.020"); }
      }
    }
  }
}
