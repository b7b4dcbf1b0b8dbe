library (views_block_lib) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.7;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;

  cell (views_block) {
    area : 100;
    pin (a) {
      direction : input;
      capacitance : 1.0;
    }
    pin (y) {
      direction : output;
      function : "a";
      timing () {
        related_pin : "a";
        timing_sense : positive_unate;
        cell_rise (scalar) {
          values ("20");
        }
        cell_fall (scalar) {
          values ("20");
        }
        rise_transition (scalar) {
          values ("10");
        }
        fall_transition (scalar) {
          values ("10");
        }
      }
    }
  }
}
