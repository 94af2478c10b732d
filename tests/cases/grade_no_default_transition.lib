library (grade_no_default_transition) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  capacitive_load_unit (1,ff);
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  cell (BUFx2_CASE) {
    area : 0.1;
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_transition : 320;
    }
  }
}
