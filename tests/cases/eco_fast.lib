library (eco_fast) {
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
  operating_conditions (eco_fast) {
    process : 1;
    temperature : -40;
    voltage : 1.32;
  }
  default_operating_conditions : eco_fast;

  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.02, 1.0");
    index_2 ("0.001, 0.2");
  }

  /* Two outputs; S is formed from CO, so S has an arc from CO as well. */
  cell (eco_fa_1) {
    area : 18.144;
    cell_footprint : "eco_fa";
    pin (A) {
      direction : input;
      capacitance : 0.003;
      max_transition : 2.5;
    }
    pin (B) {
      direction : input;
      capacitance : 0.003;
      max_transition : 2.5;
    }
    pin (CI) {
      direction : input;
      capacitance : 0.003;
      max_transition : 2.5;
    }
    pin (CO) {
      direction : output;
      function : "(A&B)|(CI&(A|B))";
      max_capacitance : 0.3;
      timing () {
        related_pin : "A B CI";
        timing_sense : positive_unate;
        cell_rise (delay_2x2) { values ("0.060, 0.540", "0.100, 0.580"); }
        cell_fall (delay_2x2) { values ("0.055, 0.500", "0.095, 0.540"); }
        rise_transition (delay_2x2) { values ("0.030, 0.900", "0.060, 0.920"); }
        fall_transition (delay_2x2) { values ("0.028, 0.850", "0.055, 0.870"); }
      }
    }
    pin (S) {
      direction : output;
      function : "A^B^CI";
      max_capacitance : 0.3;
      timing () {
        related_pin : "A B CI";
        timing_sense : non_unate;
        cell_rise (delay_2x2) { values ("0.090, 0.570", "0.130, 0.610"); }
        cell_fall (delay_2x2) { values ("0.085, 0.530", "0.125, 0.570"); }
        rise_transition (delay_2x2) { values ("0.030, 0.900", "0.060, 0.920"); }
        fall_transition (delay_2x2) { values ("0.028, 0.850", "0.055, 0.870"); }
      }
      timing () {
        related_pin : "CO";
        timing_sense : non_unate;
        cell_rise (delay_2x2) { values ("0.040, 0.520", "0.070, 0.550"); }
        cell_fall (delay_2x2) { values ("0.038, 0.490", "0.066, 0.520"); }
        rise_transition (delay_2x2) { values ("0.030, 0.900", "0.060, 0.920"); }
        fall_transition (delay_2x2) { values ("0.028, 0.850", "0.055, 0.870"); }
      }
    }
  }

  /* Hold on D is 0.20 ns here and 1.00 ns at the slow corner: five times, where a
     delay cell's delay grows about 2.3 times. */
  cell (eco_ram) {
    area : 653.184;
    interface_timing : true;
    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 0.010;
    }
    pin (D) {
      direction : input;
      capacitance : 0.005;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.150"); }
        fall_constraint (scalar) { values ("0.150"); }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.200"); }
        fall_constraint (scalar) { values ("0.200"); }
      }
    }
    pin (Q) {
      direction : output;
      max_capacitance : 0.3;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        cell_rise (delay_2x2) { values ("0.400, 0.800", "0.420, 0.820"); }
        cell_fall (delay_2x2) { values ("0.400, 0.800", "0.420, 0.820"); }
        rise_transition (delay_2x2) { values ("0.040, 0.900", "0.050, 0.910"); }
        fall_transition (delay_2x2) { values ("0.040, 0.900", "0.050, 0.910"); }
      }
    }
  }
}
