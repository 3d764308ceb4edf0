library (eco_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, pf);
  nom_process : 1;
  nom_temperature : 125;
  nom_voltage : 1.08;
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
  operating_conditions (eco_slow) {
    process : 1;
    temperature : 125;
    voltage : 1.08;
  }
  default_operating_conditions : eco_slow;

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
        cell_rise (delay_2x2) { values ("0.132, 1.188", "0.220, 1.276"); }
        cell_fall (delay_2x2) { values ("0.121, 1.100", "0.209, 1.188"); }
        rise_transition (delay_2x2) { values ("0.066, 1.980", "0.132, 2.024"); }
        fall_transition (delay_2x2) { values ("0.062, 1.870", "0.121, 1.914"); }
      }
    }
    pin (S) {
      direction : output;
      function : "A^B^CI";
      max_capacitance : 0.3;
      timing () {
        related_pin : "A B CI";
        timing_sense : non_unate;
        cell_rise (delay_2x2) { values ("0.198, 1.254", "0.286, 1.342"); }
        cell_fall (delay_2x2) { values ("0.187, 1.166", "0.275, 1.254"); }
        rise_transition (delay_2x2) { values ("0.066, 1.980", "0.132, 2.024"); }
        fall_transition (delay_2x2) { values ("0.062, 1.870", "0.121, 1.914"); }
      }
      timing () {
        related_pin : "CO";
        timing_sense : non_unate;
        cell_rise (delay_2x2) { values ("0.088, 1.144", "0.154, 1.210"); }
        cell_fall (delay_2x2) { values ("0.084, 1.078", "0.145, 1.144"); }
        rise_transition (delay_2x2) { values ("0.066, 1.980", "0.132, 2.024"); }
        fall_transition (delay_2x2) { values ("0.062, 1.870", "0.121, 1.914"); }
      }
    }
  }

  /* Hold on D is 1.00 ns here and 0.20 ns at the fast corner: five times, where a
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
        rise_constraint (scalar) { values ("0.330"); }
        fall_constraint (scalar) { values ("0.330"); }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("1.000"); }
        fall_constraint (scalar) { values ("1.000"); }
      }
    }
    pin (Q) {
      direction : output;
      max_capacitance : 0.3;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        cell_rise (delay_2x2) { values ("0.880, 1.760", "0.924, 1.804"); }
        cell_fall (delay_2x2) { values ("0.880, 1.760", "0.924, 1.804"); }
        rise_transition (delay_2x2) { values ("0.088, 1.980", "0.110, 2.002"); }
        fall_transition (delay_2x2) { values ("0.088, 1.980", "0.110, 2.002"); }
      }
    }
  }
}
