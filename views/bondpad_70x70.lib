/* Timing view of the kit's 70 um bond pad: one pin, no delay, no load of its own */
library (bondpad_70x70) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 1.2;

  cell (bondpad_70x70) {
    area : 4900;
    dont_touch : true;
    dont_use : true;
    pin (pad) {
      direction : input;
      capacitance : 0;
    }
  }
}
