library (view_bad) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, pf);
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;

  lu_table_template (constraint_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0.1, 0.5");
    index_2 ("0.1, 0.5");
  }

  type (scan_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell (dunmore_rpt) {
    pin (scan_clk) {
      direction : input;
      clock : true;
      capacitance : 0.05;
      timing () {
        related_pin : "scan_clk";
        timing_type : min_pulse_width;
        rise_constraint (constraint_2x2) {
          values ("20.0, 20.0", "20.0, 20.0");
        }
        fall_constraint (constraint_2x2) {
          values ("20.0, 20.0", "20.0, 20.0");
        }
      }
    }
    pin (scan_en) {
      direction : input;
      capacitance : 0.01;
    }
    pin (test_mode) {
      direction : input;
      capacitance : 0.01;
    }
    bus (scan_in) {
      bus_type : scan_bus;
      direction : input;
      pin (scan_in[1]) {
        capacitance : 0.01;
      }
      pin (scan_in[0]) {
        capacitance : 0.01;
        timing () {
          related_pin : "scan_clk";
          timing_type : setup_rising;
          rise_constraint (constraint_2x2) {
            values ("-1.6, -1.6", "-1.6, -1.6");
          }
          fall_constraint (constraint_2x2) {
            values ("-1.6, -1.6", "-1.6, -1.6");
          }
        }
      }
    }
  }
}
