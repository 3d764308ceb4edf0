library (bound_slow) {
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
  operating_conditions (bound_slow) {
    process : 1;
    temperature : 125;
    voltage : 1.08;
  }
  default_operating_conditions : bound_slow;

  /* Two points on each axis, so that a lookup midway on both is the mean of the four values. */
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.02, 0.22");
    index_2 ("0.002, 0.022");
  }

  /* NAND2: the largest size is the fastest above a few fF. */
  cell (bnd_nand2_1) {
    area : 7.2576;
    cell_footprint : "bnd_nand2";
    pin (A) { direction : input; capacitance : 0.003; }
    pin (B) { direction : input; capacitance : 0.003; }
    pin (Y) {
      direction : output;
      function : "!(A&B)";
      max_capacitance : 0.1;
      timing () {
        related_pin : "A B";
        timing_sense : negative_unate;
        cell_rise (delay_2x2) { values ("0.060, 0.300", "0.100, 0.340"); }
        cell_fall (delay_2x2) { values ("0.040, 0.200", "0.080, 0.240"); }
        rise_transition (delay_2x2) { values ("0.040, 0.440", "0.080, 0.480"); }
        fall_transition (delay_2x2) { values ("0.030, 0.330", "0.070, 0.370"); }
      }
    }
  }
  cell (bnd_nand2_2) {
    area : 9.072;
    cell_footprint : "bnd_nand2";
    pin (A) { direction : input; capacitance : 0.005; }
    pin (B) { direction : input; capacitance : 0.005; }
    pin (Y) {
      direction : output;
      function : "!(A&B)";
      max_capacitance : 0.2;
      timing () {
        related_pin : "A B";
        timing_sense : negative_unate;
        cell_rise (delay_2x2) { values ("0.065, 0.185", "0.105, 0.225"); }
        cell_fall (delay_2x2) { values ("0.045, 0.125", "0.085, 0.165"); }
        rise_transition (delay_2x2) { values ("0.050, 0.250", "0.090, 0.290"); }
        fall_transition (delay_2x2) { values ("0.040, 0.200", "0.080, 0.240"); }
      }
    }
  }
  cell (bnd_nand2_4) {
    area : 14.5152;
    cell_footprint : "bnd_nand2";
    pin (A) { direction : input; capacitance : 0.009; }
    pin (B) { direction : input; capacitance : 0.009; }
    pin (Y) {
      direction : output;
      function : "!(A&B)";
      max_capacitance : 0.3;
      timing () {
        related_pin : "A B";
        timing_sense : negative_unate;
        cell_rise (delay_2x2) { values ("0.080, 0.140", "0.120, 0.180"); }
        cell_fall (delay_2x2) { values ("0.060, 0.100", "0.100, 0.140"); }
        rise_transition (delay_2x2) { values ("0.080, 0.160", "0.120, 0.200"); }
        fall_transition (delay_2x2) { values ("0.070, 0.130", "0.110, 0.170"); }
      }
    }
  }

  /* Buffers: at 2 fF the smallest size is the fastest. */
  cell (bnd_buf_1) {
    area : 5.4432;
    cell_footprint : "bnd_buf";
    pin (A) { direction : input; capacitance : 0.002; }
    pin (X) {
      direction : output;
      function : "A";
      max_capacitance : 0.1;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        cell_rise (delay_2x2) { values ("0.070, 0.330", "0.090, 0.350"); }
        cell_fall (delay_2x2) { values ("0.050, 0.250", "0.070, 0.270"); }
        rise_transition (delay_2x2) { values ("0.040, 0.400", "0.060, 0.420"); }
        fall_transition (delay_2x2) { values ("0.030, 0.330", "0.050, 0.350"); }
      }
    }
  }
  cell (bnd_buf_2) {
    area : 7.2576;
    cell_footprint : "bnd_buf";
    pin (A) { direction : input; capacitance : 0.003; }
    pin (X) {
      direction : output;
      function : "A";
      max_capacitance : 0.2;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        cell_rise (delay_2x2) { values ("0.080, 0.200", "0.100, 0.220"); }
        cell_fall (delay_2x2) { values ("0.060, 0.160", "0.080, 0.180"); }
        rise_transition (delay_2x2) { values ("0.040, 0.220", "0.060, 0.240"); }
        fall_transition (delay_2x2) { values ("0.030, 0.180", "0.050, 0.200"); }
      }
    }
  }
  cell (bnd_buf_4) {
    area : 10.8864;
    cell_footprint : "bnd_buf";
    pin (A) { direction : input; capacitance : 0.005; }
    pin (X) {
      direction : output;
      function : "A";
      max_capacitance : 0.3;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        cell_rise (delay_2x2) { values ("0.095, 0.155", "0.115, 0.175"); }
        cell_fall (delay_2x2) { values ("0.075, 0.125", "0.095, 0.145"); }
        rise_transition (delay_2x2) { values ("0.040, 0.110", "0.060, 0.130"); }
        fall_transition (delay_2x2) { values ("0.030, 0.090", "0.050, 0.110"); }
      }
    }
  }

  /* Delay cells, each a family of its own. */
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
        cell_rise (delay_2x2) { index_1 ("0.02, 0.22"); index_2 ("0.002, 0.022"); values ("0.200, 0.200", "0.200, 0.200"); }
        cell_fall (delay_2x2) { index_1 ("0.02, 0.22"); index_2 ("0.002, 0.022"); values ("0.220, 0.220", "0.220, 0.220"); }
        rise_transition (delay_2x2) { index_1 ("0.02, 0.22"); index_2 ("0.002, 0.022"); values ("0.050, 0.050", "0.050, 0.050"); }
        fall_transition (delay_2x2) { index_1 ("0.02, 0.22"); index_2 ("0.002, 0.022"); values ("0.050, 0.050", "0.050, 0.050"); }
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
        cell_rise (delay_2x2) { index_1 ("0.02, 0.22"); index_2 ("0.002, 0.022"); values ("0.340, 0.340", "0.340, 0.340"); }
        cell_fall (delay_2x2) { index_1 ("0.02, 0.22"); index_2 ("0.002, 0.022"); values ("0.380, 0.380", "0.380, 0.380"); }
        rise_transition (delay_2x2) { index_1 ("0.02, 0.22"); index_2 ("0.002, 0.022"); values ("0.050, 0.050", "0.050, 0.050"); }
        fall_transition (delay_2x2) { index_1 ("0.02, 0.22"); index_2 ("0.002, 0.022"); values ("0.050, 0.050", "0.050, 0.050"); }
      }
    }
  }

  /* Flip-flops: at 2 fF the smallest size is the fastest. */
  cell (bnd_dff_1) {
    area : 30.8448;
    cell_footprint : "bnd_dff";
    ff (IQ, IQN) {
      clocked_on : "CLK";
      next_state : "D";
    }
    pin (CLK) { direction : input; clock : true; capacitance : 0.002; }
    pin (D) {
      direction : input;
      capacitance : 0.002;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.100"); }
        fall_constraint (scalar) { values ("0.100"); }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.030"); }
        fall_constraint (scalar) { values ("0.030"); }
      }
    }
    pin (Q) {
      direction : output;
      function : "IQ";
      max_capacitance : 0.1;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        cell_rise (delay_2x2) { values ("0.200, 0.400", "0.220, 0.420"); }
        cell_fall (delay_2x2) { values ("0.180, 0.380", "0.200, 0.400"); }
        rise_transition (delay_2x2) { values ("0.030, 0.330", "0.050, 0.350"); }
        fall_transition (delay_2x2) { values ("0.030, 0.330", "0.050, 0.350"); }
      }
    }
  }
  cell (bnd_dff_2) {
    area : 34.4736;
    cell_footprint : "bnd_dff";
    ff (IQ, IQN) {
      clocked_on : "CLK";
      next_state : "D";
    }
    pin (CLK) { direction : input; clock : true; capacitance : 0.002; }
    pin (D) {
      direction : input;
      capacitance : 0.002;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.100"); }
        fall_constraint (scalar) { values ("0.100"); }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.030"); }
        fall_constraint (scalar) { values ("0.030"); }
      }
    }
    pin (Q) {
      direction : output;
      function : "IQ";
      max_capacitance : 0.2;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        cell_rise (delay_2x2) { values ("0.215, 0.315", "0.235, 0.335"); }
        cell_fall (delay_2x2) { values ("0.195, 0.295", "0.215, 0.315"); }
        rise_transition (delay_2x2) { values ("0.030, 0.180", "0.050, 0.200"); }
        fall_transition (delay_2x2) { values ("0.030, 0.180", "0.050, 0.200"); }
      }
    }
  }

  /* A transparent-high latch, which takes no capture delay. */
  cell (bnd_dlhq_1) {
    area : 23.5872;
    latch (IQ, IQN) {
      data_in : "D";
      enable : "GATE";
    }
    pin (GATE) { direction : input; clock : true; capacitance : 0.002; }
    pin (D) {
      direction : input;
      capacitance : 0.002;
      timing () {
        related_pin : "GATE";
        timing_type : setup_falling;
        rise_constraint (scalar) { values ("0.100"); }
        fall_constraint (scalar) { values ("0.100"); }
      }
    }
    pin (Q) {
      direction : output;
      function : "IQ";
      max_capacitance : 0.1;
      timing () {
        related_pin : "D";
        timing_sense : positive_unate;
        cell_rise (delay_2x2) { values ("0.150, 0.350", "0.170, 0.370"); }
        cell_fall (delay_2x2) { values ("0.140, 0.340", "0.160, 0.360"); }
        rise_transition (delay_2x2) { values ("0.030, 0.330", "0.050, 0.350"); }
        fall_transition (delay_2x2) { values ("0.030, 0.330", "0.050, 0.350"); }
      }
      timing () {
        related_pin : "GATE";
        timing_type : rising_edge;
        cell_rise (delay_2x2) { values ("0.160, 0.360", "0.180, 0.380"); }
        cell_fall (delay_2x2) { values ("0.150, 0.350", "0.170, 0.370"); }
        rise_transition (delay_2x2) { values ("0.030, 0.330", "0.050, 0.350"); }
        fall_transition (delay_2x2) { values ("0.030, 0.330", "0.050, 0.350"); }
      }
    }
  }

  /* A one-bit SRAM macro: read data 1.3 ns after the clock. */
  cell (bnd_sram) {
    area : 680.4;
    interface_timing : true;
    pin (CLK) { direction : input; clock : true; capacitance : 0.010; }
    pin (D) {
      direction : input;
      capacitance : 0.005;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.250"); }
        fall_constraint (scalar) { values ("0.250"); }
      }
    }
    pin (Q) {
      direction : output;
      max_capacitance : 0.3;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        cell_rise (delay_2x2) { values ("1.290, 1.390", "1.310, 1.410"); }
        cell_fall (delay_2x2) { values ("1.290, 1.390", "1.310, 1.410"); }
        rise_transition (delay_2x2) { values ("0.100, 0.300", "0.120, 0.320"); }
        fall_transition (delay_2x2) { values ("0.100, 0.300", "0.120, 0.320"); }
      }
    }
  }
}
